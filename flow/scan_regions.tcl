# Scan chains 0 to 15 stitched again, each inside one regional clock tree

set block [ord::get_db_block]
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Regional tree of a clock net: the clock gate above it, or the ungated tap
proc clock_region {net} {
    global clock_regions
    set name [$net getName]
    if {[info exists clock_regions($name)]} {
        return $clock_regions($name)
    }
    set region ""
    if {$name eq "clock_tap"} {
        set region clock_tap
    } elseif {[llength [$net getBTerms]]} {
        if {[[lindex [$net getBTerms] 0] getName] eq "core_clk"} {
            set region clock_tap
        }
    } elseif {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            regsub {\\?\[(\d+)\\?\]\..*} [$inst getName] {[\1]} region
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set region [clock_region [[$inst findITerm A] getNet]]
        }
    }
    set clock_regions($name) $region
    return $region
}

# A chain may not end on a synchronizer's first stage, nor on a flop whose
# output already reaches a port, here also through repair buffers.
proc fit_for_end {flop} {
    if {[string match *first_stage* [$flop getName]]} {
        return 0
    }
    set pending [list [[$flop findITerm QN] getNet]]
    if {[lindex $pending 0] eq "NULL"} {
        return 0
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match INV* $master])} {
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return 1
}

# Serpentine over the flops' own bounding box, west to east. The first column
# runs north and the last one south, so the order starts and ends at the
# south side, where the scan pins are.
proc region_serpentine {flops} {
    set xs [lmap flop $flops {lindex [$flop getLocation] 0}]
    set ys [lmap flop $flops {lindex [$flop getLocation] 1}]
    set west [tcl::mathfunc::min {*}$xs]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - $west, 1000)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1000)}]
    set columns [expr {max(1, round(sqrt([llength $flops] * double($width) / (3.0 * $height))))}]

    set column_flops [dict create]
    foreach flop $flops x $xs {
        dict lappend column_flops [expr {min($columns - 1, int(($x - $west) * double($columns) / $width))}] $flop
    }
    set filled [lmap column [lsort -integer [dict keys $column_flops]] {dict get $column_flops $column}]

    # An odd count of filled columns would end the order at the north side, so
    # the last column is split at its median x.
    if {[llength $filled] % 2} {
        set last [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [lindex $filled end]]
        set half [expr {[llength $last] / 2}]
        set filled [lreplace $filled end end]
        if {$half} {
            lappend filled [lrange $last 0 [expr {$half - 1}]]
        }
        lappend filled [lrange $last $half end]
    }

    set order {}
    set rank 0
    foreach column $filled {
        set keyed [lmap flop $column {list [lindex [$flop getLocation] 1] $flop}]
        set keyed [lsort -integer -index 0 [expr {$rank % 2 ? "-decreasing" : "-increasing"}] $keyed]
        lappend order {*}[lmap entry $keyed {lindex $entry 1}]
        incr rank
    }
    return $order
}

proc pin_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Core flops by region
array unset clock_regions
set region_flops [dict create]
foreach flop [$block getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]]} {
        continue
    }
    set region [clock_region [[$flop findITerm CLK] getNet]]
    if {$region ne ""} {
        dict lappend region_flops $region $flop
    }
}
set core_flops [concat {*}[dict values $region_flops]]
set average [expr {double([llength $core_flops]) / $core_chains}]
puts [format "Scan: %d core_clk flops in %d regions, %.1f a chain on average" \
    [llength $core_flops] [dict size $region_flops] $average]

# Chain heads
# A scan input keeps its port buffer, if it has one: the new first flop
# joins the buffer's output.
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    while {[llength [$net getITerms]] == 1} {
        set buffer [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^(input|port_buffer_)\d+$} [$buffer getName]]} {
            break
        }
        set net [[$buffer findITerm Y] getNet]
    }
    set head($chain) $net
}

# Old chains off
# The nets are kept by name, because the cleanup below removes some of them.
set old_nets {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {[$scan_out getNet] ne "NULL"} {
        lappend old_nets [[$scan_out getNet] getName]
        $scan_out disconnect
    }
}
foreach flop $core_flops {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
        lappend old_nets [[$scan_input getNet] getName]
        $scan_input disconnect
    }
}

# Regions too small for a chain
# A region with fewer flops than an average chain shares chains with the
# region whose centroid is nearest, so the shared chain crosses between the
# two trees exactly once.
set groups [dict create]
dict for {region flops} $region_flops {
    set x 0.0
    set y 0.0
    foreach flop $flops {
        lassign [$flop getLocation] flop_x flop_y
        set x [expr {$x + $flop_x}]
        set y [expr {$y + $flop_y}]
    }
    dict set groups $region [list [llength $flops] [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}] [list $region]]
}
while {[dict size $groups] > 1} {
    set smallest [lindex [lsort -real -index {1 0} -stride 2 [dict get $groups]] 0]
    lassign [dict get $groups $smallest] count x y members
    if {$count >= $average} {
        break
    }
    set nearest ""
    dict for {group entry} $groups {
        set gap [distance [list $x $y] [lrange $entry 1 2]]
        if {$group ne $smallest && ($nearest eq "" || $gap < $nearest_gap)} {
            set nearest $group
            set nearest_gap $gap
        }
    }
    lassign [dict get $groups $nearest] other_count other_x other_y other_members
    set total [expr {$count + $other_count}]
    puts [format "Scan: %s (%d flops) shares chains with %s (%d flops)" \
        [join $members " and "] $count [join $other_members " and "] $other_count]
    dict set groups $nearest [list $total \
        [expr {($x * $count + $other_x * $other_count) / $total}] \
        [expr {($y * $count + $other_y * $other_count) / $total}] \
        [concat $other_members $members]]
    dict unset groups $smallest
}

# Chains per group, largest remainder
set given 0
set remainders {}
dict for {group entry} $groups {
    set quota [expr {$core_chains * double([lindex $entry 0]) / [llength $core_flops]}]
    set group_chains($group) [expr {int($quota)}]
    incr given $group_chains($group)
    lappend remainders [list [expr {$quota - int($quota)}] $group]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $remainders] 0 [expr {$core_chains - $given - 1}]] {
    incr group_chains([lindex $entry 1])
}

# Chain orders
# Each chain of a group ends on one of the group's flops nearest to the scan
# outputs, so that the long wire is a hop inside the chain, which has a full
# cycle, and not the path to the port. The other flops are cut into equal
# strips from south to north, one strip a chain. Within a strip each region
# gets its own serpentine, west region first and the end flop's region last,
# so every hop but the one between regions stays on one tree.
set scan_out_x 0.0
set scan_out_y 0.0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lassign [pin_location [$block findBTerm "scan_out\[$chain\]"]] x y
    set scan_out_x [expr {$scan_out_x + double($x) / $core_chains}]
    set scan_out_y [expr {$scan_out_y + double($y) / $core_chains}]
}

set orders {}
dict for {group entry} $groups {
    set strips $group_chains($group)
    set flops {}
    set candidates {}
    foreach region [lindex $entry 3] {
        foreach flop [dict get $region_flops $region] {
            lassign [$flop getLocation] x y
            lappend flops [list $y $region $flop]
            if {[fit_for_end $flop]} {
                lappend candidates [list [distance [list $x $y] [list $scan_out_x $scan_out_y]] $y $region $flop]
            }
        }
    }
    set ends [lsort -integer -index 1 [lrange [lsort -real -index 0 $candidates] 0 [expr {$strips - 1}]]]
    set end_flops [lmap end $ends {lindex $end 3}]
    set flops [lsort -integer -index 0 [lmap flop $flops {expr {[lindex $flop 2] in $end_flops ? [continue] : $flop}}]]

    set count [llength $flops]
    for {set strip 0} {$strip < $strips} {incr strip} {
        lassign [lrange [lindex $ends $strip] 2 3] end_region end_flop
        set first [expr {$strip * $count / $strips}]
        set last [expr {($strip + 1) * $count / $strips - 1}]
        set parts [dict create $end_region {}]
        foreach flop [lrange $flops $first $last] {
            dict lappend parts [lindex $flop 1] [lindex $flop 2]
        }
        set keyed {}
        dict for {region part} $parts {
            if {$region ne $end_region && [llength $part]} {
                set x [tcl::mathop::+ {*}[lmap flop $part {lindex [$flop getLocation] 0}]]
                lappend keyed [list [expr {double($x) / [llength $part]}] $region $part]
            }
        }
        set keyed [lsort -real -index 0 $keyed]
        lappend keyed [list 0 $end_region [dict get $parts $end_region]]
        set order {}
        foreach part $keyed {
            if {[llength [lindex $part 2]]} {
                lappend order {*}[region_serpentine [lindex $part 2]]
            }
        }
        lappend order $end_flop
        lappend orders [list $order [lmap part $keyed {lindex $part 1}]]
    }
}

# Chain numbers
# Each order takes the free chain whose scan pins are nearest to its ends,
# the worst-placed order choosing first.
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set scan_in_at($chain) [pin_location [$block findBTerm "scan_in\[$chain\]"]]
    set scan_out_at($chain) [pin_location [$block findBTerm "scan_out\[$chain\]"]]
}
set costs {}
foreach entry $orders {
    set order [lindex $entry 0]
    set start [[lindex $order 0] getLocation]
    set end [[lindex $order end] getLocation]
    set row {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        lappend row [expr {[distance $scan_in_at($chain) $start] + [distance $end $scan_out_at($chain)]}]
    }
    lappend costs [list [tcl::mathfunc::min {*}$row] $row $entry]
}
set free {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend free $chain
}
foreach entry [lsort -integer -decreasing -index 0 $costs] {
    lassign [lrange $entry 1 2] row chain_entry
    set best [lindex $free 0]
    foreach chain $free {
        if {[lindex $row $chain] < [lindex $row $best]} {
            set best $chain
        }
    }
    set free [lsearch -all -inline -not -exact $free $best]
    set chain_order($best) $chain_entry
}

# Stitch
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lassign $chain_order($chain) flops regions
    set net $head($chain)
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $net
        }
    }
    [$block findBTerm "scan_out\[$chain\]"] connect $net
    set start [[lindex $flops 0] getLocation]
    set end [[lindex $flops end] getLocation]
    puts [format "Scan chain %2d: %4d flops in %-34s scan_in %6.1f um to the first, last %6.1f um to scan_out" \
        $chain [llength $flops] [join $regions " and "] \
        [um [distance $scan_in_at($chain) $start]] [um [distance $end $scan_out_at($chain)]]]
}

# Buffers that served only the old chains
# Hold and wire buffers on old scan paths are left without a load. Each goes
# with its net, and so does its driver in turn while that too is a buffer
# without a load.
set removed 0
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            break
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
}
puts "Scan: $removed buffers of the old chains removed"

# Every core flop on exactly one chain, every scan input and old net whole
set stitched {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend stitched {*}[lmap flop [lindex $chain_order($chain) 0] {$flop getName}]
}
if {[llength [lsort -unique $stitched]] != [llength $core_flops] || [llength $stitched] != [llength $core_flops]} {
    error "scan: [llength $stitched] places on the chains for [llength $core_flops] core_clk flops"
}
set floating 0
foreach flop [$block getInsts] {
    if {[string match SDFH* [[$flop getMaster] getName]]} {
        set net [[$flop findITerm SI] getNet]
        if {$net eq "NULL" || ([$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0)} {
            incr floating
        }
    }
}
set dangling 0
foreach name [lsort -unique [concat $old_nets [lmap chain [array names head] {$head($chain) getName}]]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set drivers 0
    set loads 0
    foreach bterm [$net getBTerms] {
        incr [expr {[$bterm getIoType] eq "INPUT" ? "drivers" : "loads"}]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers == 0 || $loads == 0} {
        incr dangling
    }
}
if {$floating || $dangling} {
    error "scan: $floating scan inputs without a driver, $dangling nets left dangling"
}

# Scan output buffers
# A chain that ends beside its pin drives the port with no repair buffer
# between, and every switching port must meet a buffer (R2: nine scan
# outputs without one).
set port_buffers 0
for {set chain 0} {$chain < $core_chains + 2} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    buffer_output_port $port scan_out_buffer_$chain
    incr port_buffers
}
puts "Scan: $port_buffers scan outputs buffered"
