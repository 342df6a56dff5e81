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

# Scan output tie-offs
# Synthesis tied every scan output low through a buffer of its own. The chain
# ends now drive the ports, but the buffers still drive nets named after the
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
# tree root slowly; a stronger LVT gate takes its place. The gates are fixed
# at their taps again, because the legalizer otherwise moved the larger gate
# up to 50 um away from its branch buffer (run R1).
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [$db findMaster ICGx5_ASAP7_75t_L]
        $inst setPlacementStatus FIRM
        lappend gates $inst
    }
}

# Trunk buffers, LVT
set trunk_master BUFx16f_ASAP7_75t_L
set branch_master BUFx12f_ASAP7_75t_L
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

# Trees below the gates, the tap and the two slow clocks
set tree_nets [list clock_tap tod_clk ring_clk]
foreach gate $gates {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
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

foreach entry $macro_clock_pins {
    lassign $entry iterm root_name
    set pin_box [$iterm getBBox]
    set x [$pin_box xCenter]
    set y [$pin_box yCenter]
    set leaf [nearest_leaf [$block findNet $root_name] $x $y]
    $iterm connect $leaf
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName]"
}

# Propagated clocks
# The port budgets follow the tree, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
estimate_parasitics -placement

# Balance of the core_clk trees
# Each tree below a gate or the tap is built on its own, so the small port
# trees arrive early. Delay buffers go in at the roots of the early trees until
# each tree's mean leaf arrival is within 10 ps of the latest.
proc late_arrival {pin} {
    sta::redirect_string_begin
    report_arrival -scene slow $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> value]} {
        error "no core_clk arrival at [get_full_name $pin]"
    }
    return $value
}

proc tree_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } else {
                incr sinks
            }
        }
        if {$sinks && $driver ne ""} {
            lappend leaves [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        }
    }
    return $leaves
}

proc tree_mean {root} {
    set total 0.0
    set leaves [tree_leaves [[ord::get_db_block] findNet $root]]
    foreach pin $leaves {
        set total [expr {$total + [late_arrival $pin]}]
    }
    return [expr {$total / [llength $leaves]}]
}

set core_roots [lsearch -all -inline -not [lrange $tree_nets 0 end] {*_clk}]
set latest 0.0
foreach root $core_roots {
    set mean($root) [tree_mean $root]
    set latest [expr {max($latest, $mean($root))}]
}
set delay_count 0
foreach root $core_roots {
    set driver [[$block findNet $root] getFirstDriverInst]
    lassign [$driver getLocation] x y
    while {$mean($root) < $latest - 10.0} {
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets $root] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clock_delay_$delay_count
        incr delay_count
        set mean($root) [tree_mean $root]
    }
    puts [format "Tree %s: mean leaf arrival %.1f ps" $root $mean($root)]
}
puts "Balance: $delay_count delay buffers, latest tree at [format %.1f $latest] ps"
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
