# Clock trunk, trees, and repair with propagated clocks

set stage_database $::env(BUILD_DIR)/4_place.odb
source $::env(PROJECT_ROOT)/flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

# Put a new cell on the row under (x, y), snapped to its site, and fix it there
proc place_fixed {inst x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            set site [[$row getSite] getWidth]
            $inst setOrient [$row getOrient]
            $inst setLocation [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}] [$box yMin]
            $inst setPlacementStatus FIRM
            return
        }
    }
    error "no row under [$inst getName]"
}

proc new_buffer {name master x y input output} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    place_fixed $inst $x $y
    return $inst
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Trunk geometry
# The core_clk pin sits on the south edge between the two middle bank pairs.
# The trunk rises from it to a hub in the middle of the central band, which
# feeds three branch buffers (west pair gates, east pair gates, port gates)
# and the tap of the ungated registers.
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] eq "fakeram_256x128"} {
        regexp {bank_slice\\?\[(\d+)} [$sram getName] -> bank
        set box($bank) [$sram getBBox]
    }
}
set band_middle [expr {([$box(4) yMax] + [$box(0) yMin]) / 2}]
set core_clk [$block findNet core_clk]
set pin_box [[lindex [[lindex [$core_clk getBTerms] 0] getBPins] 0] getBBox]
set trunk_x [$pin_box xMin]

# Regional gates
# Synthesis maps the wrapper to the smallest gate, which drives each region's
# tree root slowly; a stronger SLVT gate takes its place. The gates are fixed
# at their taps again, because the legalizer otherwise moved the larger gate
# up to 50 um away from its branch buffer (run R1).
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [$db findMaster ICGx5_ASAP7_75t_SL]
        $inst setPlacementStatus FIRM
        lappend gates $inst
    }
}

# Trunk buffers
# Every clock cell is SLVT. With LVT the pair trees reached 456 ps at SS after
# the tree stage against the 350 ps limit (run P4); the few hundred clock
# cells are far inside the 35% SLVT share.
set trunk_master BUFx16f_ASAP7_75t_SL
set branch_master BUFx12f_ASAP7_75t_SL
set spine [new_clock_net clock_spine]
set hub_net [new_clock_net clock_hub]
new_buffer clock_trunk_root $trunk_master $trunk_x [expr {[[$block getCoreArea] yMin] + [dbu 0.3]}] $core_clk $spine
new_buffer clock_trunk_hub $trunk_master $trunk_x $band_middle $spine $hub_net

set branch_nets {}
foreach branch {west east ports} {
    set net [new_clock_net clock_branch_$branch]
    set branch_net($branch) $net
    lappend branch_nets $net
}
set tap_net [new_clock_net clock_tap]

# Each branch buffer sits just off its gates' centre, on the band's middle row.
set west_x [expr {([$box(0) xMax] + [$box(1) xMin]) / 2 + [dbu 3.0]}]
set east_x [expr {([$box(2) xMax] + [$box(3) xMin]) / 2 + [dbu 3.0]}]
set ports_x [expr {[$box(7) xMax] - [dbu 4.0]}]
new_buffer clock_trunk_west $branch_master $west_x $band_middle $hub_net $branch_net(west)
new_buffer clock_trunk_east $branch_master $east_x $band_middle $hub_net $branch_net(east)
new_buffer clock_trunk_ports $branch_master $ports_x $band_middle $hub_net $branch_net(ports)
new_buffer clock_tap_core $branch_master [expr {$trunk_x + [dbu 3.0]}] $band_middle $hub_net $tap_net

# Gates onto their branches, every other core_clk load onto the tap
foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    if {[regexp {pair_region\\?\[(\d+)} [$gate getName] -> pair]} {
        set branch [expr {$pair % 2 ? "east" : "west"}]
    } else {
        set branch ports
    }
    $clock_pin disconnect
    $clock_pin connect $branch_net($branch)
}
foreach iterm [$core_clk getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq "clock_trunk_root"} {
        continue
    }
    $iterm disconnect
    $iterm connect $tap_net
}
global_connect

# Trunk wires at double spacing
# At double width the trunk's jogs and bends broke the kit's rules in R1
# (M4.AUX.3, M4.W.3, M5.AUX.3, M6.W.3, M7.AUX.3 and Rect_Only on M4 to M6), so the wires keep
# the default width and only their spacing is doubled.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net [concat [list $core_clk $spine $hub_net] $branch_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Macro clock pins
# The tree builder would give the SRAMs and plan RAMs a tree of their own,
# clocked well ahead of the registers. Their pins are taken off the clock nets
# here and hung on the nearest leaf of the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend macro_clock_pins [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}

# Regional trees in two parts
# A region's registers often lie in two groups far apart: a pair's bank read
# registers sit by the output ports and its beam inputs in the west band. One
# H-tree then reaches the far group through a branch point near the other and
# back (P4: 150 um of detour, the latest sinks at 357 ps at SS). Each group
# gets a tree of its own below a buffer at the gate output. The groups come
# from a two-means split of the register locations.
proc split_groups {sinks} {
    set xs [lsort -integer -index 1 $sinks]
    set ys [lsort -integer -index 2 $sinks]
    set x_extent [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
    set y_extent [expr {[lindex $ys end 2] - [lindex $ys 0 2]}]
    set ends [expr {$x_extent >= $y_extent ? $xs : $ys}]
    set centres [list [lrange [lindex $ends 0] 1 2] [lrange [lindex $ends end] 1 2]]
    for {set round 0} {$round < 20} {incr round} {
        set groups {{} {}}
        foreach sink $sinks {
            lassign $sink iterm x y
            set distances {}
            foreach centre $centres {
                lassign $centre cx cy
                lappend distances [expr {abs($x - $cx) + abs($y - $cy)}]
            }
            set group [expr {[lindex $distances 1] < [lindex $distances 0]}]
            lset groups $group [concat [lindex $groups $group] [list $sink]]
        }
        set centres {}
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach sink $group {
                incr sum_x [lindex $sink 1]
                incr sum_y [lindex $sink 2]
            }
            set count [expr {max(1, [llength $group])}]
            lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
    return [list $groups $centres]
}

# Beside the port gates a part buffer can land on a tap cell (R3), and the
# legalizer leaves a fixed part where it is, so the part moves east past any
# fixed cell in its row. Left to the legalizer, the tree builder moved the
# parts to their groups' centres instead, 40 ps later at SS.
proc clear_of_fixed_cells {inst} {
    set box [$inst getBBox]
    set moved 1
    while {$moved} {
        set moved 0
        foreach other [[ord::get_db_block] getInsts] {
            if {$other eq $inst || [$other getPlacementStatus] ni {FIRM FIXED LOCKED}} {
                continue
            }
            set other_box [$other getBBox]
            if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]
                && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
                $inst setPlacementStatus PLACED
                $inst setLocation [$other_box xMax] [$box yMin]
                $inst setPlacementStatus FIRM
                set box [$inst getBBox]
                set moved 1
            }
        }
    }
    return [$box xMax]
}

proc split_tree {net driver label} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    lassign [split_groups $sinks] groups centres
    lassign $centres first second
    set apart [expr {(abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])) / 1000.0}]
    set sizes [lmap group $groups {llength $group}]
    puts [format "%s: groups of %d and %d registers, %.0f um apart" [$net getName] {*}$sizes $apart]
    if {$apart < 50 || [tcl::mathfunc::min {*}$sizes] < 30} {
        return [list [$net getName]]
    }
    set x [expr {[[$driver getBBox] xMax] + [dbu 0.216]}]
    set y [[$driver getBBox] yMin]
    set parts {}
    foreach group $groups part {0 1} {
        set part_net [new_clock_net ${label}_part$part]
        new_buffer ${label}_part$part BUFx16f_ASAP7_75t_SL $x $y $net $part_net
        set x [expr {[clear_of_fixed_cells [[ord::get_db_block] findInst ${label}_part$part]] + [dbu 0.216]}]
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $part_net
        }
        lappend parts [$part_net getName]
    }
    return $parts
}

set core_tree_nets [split_tree $tap_net [$block findInst clock_tap_core] clock_tap]
foreach gate $gates {
    regexp {^(pair|port)_region\\?\[(\d+)} [$gate getName] -> kind index
    set core_tree_nets [concat $core_tree_nets [split_tree [[$gate findITerm GCLK] getNet] $gate clock_${kind}_$index]]
}

# Trees below the parts and the two slow clocks
# Clusters of 40 registers within 60 um gave the earliest latest register in
# trials on P4's placement (318 ps at SS, against 341 ps at 30 and 40 um).
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [join [concat $core_tree_nets tod_clk ring_clk] " "] \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -sink_clustering_size 40 \
    -sink_clustering_max_diameter 60 \
    -balance_levels \
    -apply_ndr none

# Leaf of a tree nearest to a point: a clock buffer whose output drives registers
proc nearest_leaf {root x y} {
    set best ""
    set best_distance 0
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[string match SDF* $master] || [string match DFF* $master]} {
                set drives_register 1
            }
        }
        if {$drives_register} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lassign [[$iterm getInst] getLocation] bx by
                    set distance [expr {abs($bx - $x) + abs($by - $y)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $net
                        set best_distance $distance
                    }
                }
            }
        }
    }
    if {$best eq ""} {
        error "no register leaf below [$root getName]"
    }
    return $best
}

# Each macro clock pin gets a copy of the nearest leaf buffer beside it, fed
# from the leaf buffer's own input. Hung on the leaf itself, an SRAM clock pin
# at the end of a long wire came 35 ps after the latest register.
set macro_leaves 0
foreach entry $macro_clock_pins {
    lassign $entry iterm root_name
    set pin_box [$iterm getBBox]
    set x [$pin_box xCenter]
    set y [$pin_box yCenter]
    set leaf [nearest_leaf [$block findNet $root_name] $x $y]
    set driver [$leaf getFirstDriverInst]
    set net [new_clock_net clock_macro_$macro_leaves]
    set copy [odb::dbInst_create $block [$driver getMaster] clock_macro_$macro_leaves]
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $net
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    $iterm connect $net
    incr macro_leaves
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on a copy of [$driver getName]"
}

# Clock slew
# Leaves of 40 registers spread over 60 um carry so much wire that their clock
# slew reaches 110 ps at TT against the 60 ps limit (P4 trials). A leaf with a
# register over the limit is split in two by location, and the far group gets
# a copy of the leaf buffer, fed from the same net, so no stage is added.
# Slew at SS is held to 55 ps, which covers TT on the estimated wires. The
# routed leaves carry more (R2: 36 register clock pins over 60 ps at TT), and
# the repair stage steps up their drivers with extracted parasitics. A tighter
# limit here does not converge, because each copy loads the net above: R3's
# first tree stage at 42 ps split 29, 18, 28, 43 and 70 leaves in its five
# rounds and left registers up to 368 ps at SS, against 350.
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
estimate_parasitics -placement
set slew_limit 55.0
set clones 0
for {set round 0} {$round < 3} {incr round} {
    set slow_leaves {}
    set pending {}
    foreach root [concat $core_tree_nets tod_clk ring_clk] {
        lappend pending [$block findNet $root]
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set slow 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max] > $slew_limit} {
                set slow 1
            }
        }
        set driver [$net getFirstDriverInst]
        if {$slow && $driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
            lappend slow_leaves $net
        }
    }
    if {![llength $slow_leaves]} {
        break
    }
    foreach net $slow_leaves {
        set driver [$net getFirstDriverInst]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend sinks [list $iterm $x $y]
            }
        }
        if {[llength $sinks] < 2} {
            continue
        }
        lassign [split_groups $sinks] groups centres
        if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} {
            continue
        }
        set clone_net [new_clock_net clock_leaf_$clones]
        set clone [odb::dbInst_create $block [$driver getMaster] clock_leaf_$clones]
        [$clone findITerm A] connect [[$driver findITerm A] getNet]
        [$clone findITerm Y] connect $clone_net
        lassign [lindex $centres 1] x y
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        lassign [lindex $centres 0] x y
        $driver setLocation $x $y
        foreach sink [lindex $groups 1] {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $clone_net
        }
        if {[$net getName] in $core_tree_nets} {
            lappend core_tree_nets [$clone_net getName]
        }
        incr clones
    }
    estimate_parasitics -placement
    puts "Clock slew: round $round, [llength $slow_leaves] leaves over $slew_limit ps at SS split"
}
set over 0
set worst 0.0
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} {
        incr over
    }
    set worst [expr {max($worst, $slew)}]
}
puts "Clock slew: $over register clock pins over $slew_limit ps at SS, worst [format %.1f $worst] ps"

detailed_placement
estimate_parasitics -placement

# Scan chains inside the regional trees
# Chains stitched by location hopped between regional trees 1,524 times in
# P4, and each hop took the skew between two trees into its hold check.
source $project/flow/scan_regions.tcl

estimate_parasitics -placement

write_db $build/5_cts_tree.odb

# Balance of the core_clk trees
# Skew is closed by delaying early subtrees, never the latest, so that the
# insertion stays that of the latest register. From each part buffer down, a
# subtree whose earliest register is more than the window ahead of the
# block's latest gets SLVT delay buffers at its input, as long as its own
# latest register stays behind the block's; otherwise its branches are
# treated alike. The window leaves room for the skew that routing adds
# (15 ps in R1) within the 80 ps limit.
set balance_window 50.0
proc late_arrival {pin} {
    sta::redirect_string_begin
    report_arrival -scene slow $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> value]} {
        error "no core_clk arrival at [get_full_name $pin]"
    }
    return $value
}

proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [string match SDF* [$master getName]] || [string match DFF* [$master getName]]}]
}

proc driver_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [late_arrival [pin_of $iterm]]
        }
    }
    error "clock net [$net getName] has no driver"
}

# Earliest and latest register below a net. A net's registers are kept as
# offsets from its driver's output, which a delay buffer further up leaves
# unchanged.
proc subtree_range {net} {
    global leaf_offset
    set early 1e9
    set late -1e9
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set name [$net getName]
        if {![info exists leaf_offset($name)]} {
            set arrivals {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal] && [is_register [$iterm getInst]]} {
                    lappend arrivals [late_arrival [pin_of $iterm]]
                }
            }
            set leaf_offset($name) {}
            if {[llength $arrivals]} {
                set base [driver_arrival $net]
                set leaf_offset($name) [list [expr {[tcl::mathfunc::min {*}$arrivals] - $base}] [expr {[tcl::mathfunc::max {*}$arrivals] - $base}]]
            }
        }
        if {[llength $leaf_offset($name)]} {
            set base [driver_arrival $net]
            set early [expr {min($early, $base + [lindex $leaf_offset($name) 0])}]
            set late [expr {max($late, $base + [lindex $leaf_offset($name) 1])}]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return [list $early $late]
}

proc pad_subtree {buffer} {
    global latest balance_window pad_count
    set net [[$buffer findITerm Y] getNet]
    lassign [subtree_range $net] early late
    if {$early > $late} {
        return
    }
    set step 25.0
    lassign [$buffer getLocation] x y
    while {$early < $latest - $balance_window && $late + 1.2 * $step <= $latest} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins [$buffer getName]/A] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clock_pad_$pad_count -net_name clock_pad_net_$pad_count
        incr pad_count
        lassign [subtree_range $net] new_early late
        set step [expr {max(1.0, $new_early - $early)}]
        set early $new_early
    }
    if {$early < $latest - $balance_window} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]
                && [[$inst findITerm Y] getNet] ne "NULL"} {
                pad_subtree $inst
            }
        }
    }
}

# The tops of the trees are found before any delay buffer goes in.
set tops {}
foreach root $core_tree_nets {
    set net [$block findNet $root]
    set driver [$net getFirstDriverInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
        lappend tops $driver
    } else {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend tops $inst
            }
        }
    }
}
proc block_range {tops} {
    set latest -1e9
    set earliest 1e9
    foreach top $tops {
        lassign [subtree_range [[$top findITerm Y] getNet]] early late
        set latest [expr {max($latest, $late)}]
        set earliest [expr {min($earliest, $early)}]
    }
    return [list $earliest $latest]
}
lassign [block_range $tops] earliest latest
puts [format "Before balance: registers from %.1f to %.1f ps at SS" $earliest $latest]
set pad_count 0
foreach top $tops {
    pad_subtree $top
}
lassign [block_range $tops] earliest latest
puts [format "Balance: %d delay buffers, registers from %.1f to %.1f ps at SS" $pad_count $earliest $latest]
detailed_placement
estimate_parasitics -placement
report_clock_latency

# Repair
# The scan enable is freed so that the shift paths and the gates' test enable
# get their hold repair too.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
set report_stage 5_cts
source $project/flow/report_paths.tcl

write_db $build/5_cts.odb
