# Share of SLVT cells among the standard cells, on any database of the flow.
# Usage: DATABASE=build/lemur_bha/4_place.odb openroad -no_init -exit scripts/vt_share.tcl
# or NETLIST=file.v TOP=name. The limit (at most 35%) is the specification's.

if {[info exists ::env(DATABASE)]} {
    read_db $::env(DATABASE)
} else {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}
set block [ord::get_db_block]

# Count by flavor
# Fill, tap and decap cells are left out: they switch nothing.
array set count {R 0 L 0 SL 0}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
        error "cell $name has no threshold flavor"
    }
    incr count($flavor)
}
set total [expr {$count(R) + $count(L) + $count(SL)}]
if {$total == 0} {
    error "no standard cell found"
}
set share [expr {100.0 * $count(SL) / $total}]
puts [format "standard cells: %d, RVT %d, LVT %d, SLVT %d (%.1f%%)" $total $count(R) $count(L) $count(SL) $share]
if {$share > 35.0} {
    puts "SLVT SHARE FAIL: above the specification's 35%"
    exit 1
}
puts "SLVT SHARE PASS"
