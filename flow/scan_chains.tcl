# Scan chains, stitched by location after global placement
# Chains 0 to 15 share the core_clk flops, chain 16 holds the tod_clk flops
# and chain 17 the ring_clk flops, so no chain crosses a clock. Every SDFH has
# only QN, so each chain inverts at every stage.

set block [ord::get_db_block]

# The clock root of a net, through clock gates and buffers
proc clock_root {net} {
    global clock_roots
    set name [$net getName]
    if {[info exists clock_roots($name)]} {
        return $clock_roots($name)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
            set root [clock_root [[$driver findITerm $input] getNet]]
        }
    }
    set clock_roots($name) $root
    return $root
}

# Serpentine order over narrow columns: up one column, down the next.
proc serpentine {flops columns} {
    set core [[ord::get_db_block] getCoreArea]
    set width [expr {double([$core dx]) / $columns}]
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set column [expr {int(($x - [$core xMin]) / $width)}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# A chain may not end on a synchronizer's first stage, whose output would
# then reach a port. Nor may it end on a flop that already drives a port.
proc fit_for_end {flop} {
    if {[string match *first_stage* [$flop getName]]} {
        return 0
    }
    set net [[$flop findITerm QN] getNet]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] == 0}]
}

proc stitch {chain flops} {
    set block [ord::get_db_block]
    set end [expr {[llength $flops] - 1}]
    while {![fit_for_end [lindex $flops $end]]} {
        incr end -1
    }
    set flops [concat [lrange $flops 0 [expr {$end - 1}]] [lrange $flops [expr {$end + 1}] end] [list [lindex $flops $end]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    $scan_out disconnect
    $scan_out connect $net
    return [llength $flops]
}

# Flops by clock domain
array unset clock_roots
set domain_flops [dict create core_clk {} tod_clk {} ring_clk {}]
foreach flop [$block getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$flop findITerm CLK] getNet]]
    if {![dict exists $domain_flops $root]} {
        error "flop [$flop getName] is clocked from $root, which no chain serves"
    }
    dict lappend domain_flops $root $flop
}

# Nets that tied the scan outputs low in the netlist lose them.
for {set chain 0} {$chain < $core_chains + 2} {incr chain} {
    [$block findBTerm "scan_out\[$chain\]"] disconnect
}

# Chains 0 to 15: one serpentine through every core_clk flop, cut in equal parts
set core_order [serpentine [dict get $domain_flops core_clk] 64]
set length [expr {int(ceil(double([llength $core_order]) / $core_chains))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set flops [lrange $core_order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    puts "Scan chain $chain: [stitch $chain $flops] core_clk flops"
}

# Chains 16 and 17
puts "Scan chain $tod_chain: [stitch $tod_chain [serpentine [dict get $domain_flops tod_clk] 8]] tod_clk flops"
puts "Scan chain $ring_chain: [stitch $ring_chain [serpentine [dict get $domain_flops ring_clk] 8]] ring_clk flops"

# Scan output tie-offs
# Synthesis tied every scan output low through a buffer of its own. The chain
# ends drive the ports now, but the buffers still drive nets named after the
# ports, which a written netlist would short to them. Buffers whose net has no
# load go, and then any tie cell left without a load.
foreach net [$block getNets] {
    if {![string match scan_out* [$net getName]] || [llength [$net getBTerms]]} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        set input [[$driver findITerm A] getNet]
        puts "Removing [$driver getName], which drove the unused net [$net getName]"
        odb::dbInst_destroy $driver
        if {$input ne "NULL" && [llength [$input getITerms]] == 1} {
            set tie [[lindex [$input getITerms] 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                puts "Removing [$tie getName], which drove nothing else"
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $input
            }
        }
    }
    odb::dbNet_destroy $net
}

# Drivers that only tied the scan outputs low are gone now.
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            puts "Removing [$inst getName], which drove nothing but the scan outputs"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}
