# core_clk trunk record at one corner: arrivals at the trunk taps and gate outputs,
# insertion, skew, gate output spread and gated share, against the specification's limits.
# Usage: DATABASE=5_cts.odb CORNER=SS|TT|FF [SPEF=file] REPORT=file openroad -no_init -exit scripts/clock_record.tcl

set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
if {$corner ni {SS TT FF}} {
    error "CORNER must be SS, TT or FF"
}

# Views of the one corner
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# Limits of the specification, in ps and percent
set insertion_limit 350.0
set skew_limit 80.0
set spread_limit 25.0
set share_limit 75.0

proc late_arrival {pin} {
    sta::redirect_string_begin
    report_arrival $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> value]} {
        error "no core_clk arrival at [get_full_name $pin]"
    }
    return $value
}

proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Trunk and taps
set source [late_arrival [get_pins clock_trunk_root/A]]
set report [open $::env(REPORT) w]
puts $report "core_clk trunk at $corner, [file tail $::env(DATABASE)]"
puts $report "arrivals in ps after the trunk's input pin ([format %.1f $source] ps after the port)"
puts $report ""
puts $report [format "%-44s %8s" point arrival]
foreach name {clock_trunk_root clock_trunk_hub clock_trunk_west clock_trunk_east clock_trunk_ports clock_tap_core} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "trunk buffer $name is missing"
    }
    puts $report [format "%-44s %8.1f" $name/Y [expr {[late_arrival [pin_of [$inst findITerm Y]]] - $source}]]
}
set gate_arrivals {}
set gates [dict create]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set gates [$inst getName] $inst
    }
}
foreach name [lsort [dict keys $gates]] {
    set inst [dict get $gates $name]
    set arrival [expr {[late_arrival [pin_of [$inst findITerm GCLK]]] - $source}]
    lappend gate_arrivals $arrival
    puts $report [format "%-44s %8.1f" [$inst getName]/GCLK $arrival]
}
if {[llength $gate_arrivals] != 8} {
    error "expected 8 regional gates, found [llength $gate_arrivals]"
}

# Whether a clock net lies below a regional gate, through buffers
proc behind_gate {net} {
    global behind
    set name [$net getName]
    if {![info exists behind($name)]} {
        set behind($name) 0
        set inst [$net getFirstDriverInst]
        if {$inst ne "NULL"} {
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set behind($name) 1
            } elseif {[string match BUF* $master]} {
                set behind($name) [behind_gate [[$inst findITerm A] getNet]]
            }
        }
    }
    return $behind($name)
}

# Region of a clock net: the regional gate above it, or the ungated tap
proc region_of {net} {
    global region
    set name [$net getName]
    if {![info exists region($name)]} {
        set region($name) "ungated taps"
        set inst [$net getFirstDriverInst]
        if {$inst ne "NULL"} {
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set region($name) [string map {\\ {}} [lindex [split [$inst getName] .] 0]]
            } elseif {[string match BUF* $master]} {
                set region($name) [region_of [[$inst findITerm A] getNet]]
            }
        }
    }
    return $region($name)
}

# Register clock pins of core_clk, macros included
source $::env(PROJECT_ROOT)/flow/clock_pins.tcl
set arrivals {}
array set region_arrivals {}
set flops 0
set gated 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set clock_pin [register_clock_pin $inst]
    if {$clock_pin eq "NULL"} {
        continue
    }
    set pin [pin_of $clock_pin]
    if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        continue
    }
    set arrival [expr {[late_arrival $pin] - $source}]
    lappend arrivals $arrival
    lappend region_arrivals([region_of [$clock_pin getNet]]) $arrival
    if {[string match SDF* $master] || [string match DFF* $master]} {
        incr flops
        incr gated [behind_gate [$clock_pin getNet]]
    }
}
if {$flops == 0} {
    error "no core_clk registers found"
}
set arrivals [lsort -real $arrivals]
set insertion [lindex $arrivals end]
set skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
set gate_arrivals [lsort -real $gate_arrivals]
set spread [expr {[lindex $gate_arrivals end] - [lindex $gate_arrivals 0]}]
set share [expr {100.0 * $gated / $flops}]

puts $report ""
puts $report [format "%-24s %8s %10s %8s %8s" region pins insertion earliest skew]
foreach name [lsort [array names region_arrivals]] {
    set sorted [lsort -real $region_arrivals($name)]
    puts $report [format "%-24s %8d %10.1f %8.1f %8.1f" $name [llength $sorted] [lindex $sorted end] [lindex $sorted 0] \
        [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
puts $report ""
puts $report "[llength $arrivals] core_clk register clock pins, $flops of them flops"
set failed 0
foreach {figure value limit sense unit} [list \
        insertion $insertion $insertion_limit max ps \
        skew $skew $skew_limit max ps \
        gate_spread $spread $spread_limit max ps \
        gated_share $share $share_limit min %] {
    set pass [expr {$sense eq "max" ? $value <= $limit : $value >= $limit}]
    set verdict [expr {$pass ? "PASS" : "FAIL"}]
    if {!$pass} {
        incr failed
    }
    set line [format "CLOCK %s %s %s: %.1f %s (limit %s %.0f %s)" $corner [string toupper $figure] $verdict $value $unit $sense $limit $unit]
    puts $report $line
    puts $line
}
close $report
if {$failed} {
    exit 1
}
