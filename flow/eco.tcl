# ECO on the routed database with extracted parasitics, in two parts
#
# ECO_PART=clock (5_route.odb to 5_eco_clock.odb) repairs the clock slew at
# the registers: it resizes leaf buffers and splits scattered leaves. It is
# routed and extracted before the timing repair, because a changed leaf moves
# the clock arrival of its registers, and the timing repair must see the
# final tree. In R6 the leaf repair came after the timing repair in one
# session and left setup at -9.3 ps and hold at -13.0 ps at sign-off; a
# timing repair after the leaf repair in the same session stopped with
# GRT-0703 (R6 trials), even with the global route closed and opened again
# between the two.
# ECO_PART=clock2 (5_eco_clock.odb to 5_eco_clock2.odb) runs the same repair
# again, with the first pass's routed and extracted wires: the first pass
# judges the nets that it changes from placement, and in R7 one copy's group,
# estimated within 45 ps at SS, read 60.7 ps at SS and 58.4 ps at TT once
# routed. With nothing over the limit, the pass copies its input.
# ECO_PART=timing (5_eco_clock2.odb to 5_eco.odb) buffers output ports and
# repairs slew, setup and hold.

set part $::env(ECO_PART)
switch -- $part {
    clock {
        set input_stem 5_route
        set output_stem 5_eco_clock
    }
    clock2 {
        set input_stem 5_eco_clock
        set output_stem 5_eco_clock2
    }
    timing {
        set input_stem 5_eco_clock2
        set output_stem 5_eco
    }
    default {
        error "ECO_PART must be clock, clock2 or timing, not '$part'"
    }
}

set step_start [clock seconds]
proc elapsed {step} {
    set now [clock seconds]
    puts [format "ECO step %s: %d s" $step [expr {$now - $::step_start}]]
    set ::step_start $now
}

set ::clock_tree_built 1
set stage_database $::env(BUILD_DIR)/$input_stem.odb
source $::env(PROJECT_ROOT)/flow/setup.tcl
set block [ord::get_db_block]
elapsed load

# Incremental global route
# It starts ahead of the first change, so that the global router sees every
# net that the repair touches.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
elapsed "global route start"

# Net names
# A SPEF node is written as net:index, which reads as a pin where an instance
# has the net's name, so such nets are renamed now rather than in the final
# stage.
proc rename_nets {} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
        }
    }
}
rename_nets

# Extraction
# RCX rewrites every wire of the block in its own order, and the detailed
# router reads wires in that form as broken routes (R1's ECO route went from
# no markers to 3.6 million in its first iteration). Each database is
# therefore extracted by a separate openroad run, and this session keeps the
# wires as the router wrote them. The kit has one rule set, so the same SPEF
# is read for each corner.
proc extract {database spef} {
    set stem [file rootname $spef]_extract
    file delete -force $spef
    set script [open $stem.tcl w]
    puts $script "read_db $database"
    puts $script "proc rename_nets {} {[info body rename_nets]}"
    puts $script rename_nets
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script "extract_parasitics -ext_model_file $::platform/rcx_patterns.rules"
    puts $script "write_spef $spef"
    close $script
    exec openroad -no_init -threads [ord::thread_count] -exit $stem.tcl >& $stem.log
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc picoseconds {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

proc report_slack {label} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    puts "Timing $label:\
        setup at slow WNS [picoseconds [sta::worst_slack_scene $slow max]] TNS [picoseconds [sta::total_negative_slack_scene_cmd $slow max]],\
        hold at fast WNS [picoseconds [sta::worst_slack_scene $fast min]] TNS [picoseconds [sta::total_negative_slack_scene_cmd $fast min]],\
        hold at slow WNS [picoseconds [sta::worst_slack_scene $slow min]] TNS [picoseconds [sta::total_negative_slack_scene_cmd $slow min]],\
        setup endpoints [sta::endpoint_violation_count max], hold endpoints [sta::endpoint_violation_count min]"
}

extract $stage_database $build/$input_stem.spef
elapsed extraction

# Nets that the repair creates or changes are estimated from placement until
# the next extraction. Setting the source alone keeps the extracted
# parasitics of every other net, which estimate_parasitics would overwrite.
est::set_parasitics_src placement

# Timing before the repair
# The functional constraints hold scan_en low. With scan_en free the shift
# paths are timed as well, and they are the ones the hold repair must see.
report_slack "before, functional"
unset_case_analysis [get_ports scan_en]
report_slack "before, scan_en free"
elapsed "timing before"

# Cells and pins before the repair
# Filler and decap go first, to leave the free sites to new and larger cells.
remove_fillers
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        set pins_before([$net getName]) [net_pins $net]
        set wired_before([$net getName]) [expr {[$net getWire] ne "NULL"}]
    }
}
foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
}
set cells_before [llength [$block getInsts]]
elapsed "cell and pin lists"

if {$part eq "timing"} {
    # Output port buffers
    # Every switching port must meet a buffer. A scan chain that ends beside its
    # pin drives the port straight from its last flop (R2: nine scan outputs).
    set port_buffers 0
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        buffer_output_port $port port_out_buffer_$port_buffers
        incr port_buffers
    }
    puts "ECO: $port_buffers output ports buffered"

    # Repair
    # The margins cover the difference between this stage's extraction and
    # sign-off's: on R2's routed database this stage read hold at the fast
    # corner 6.7 ps milder than sign-off (-11.4 ps against -18.1 ps) and setup at
    # the slow corner the same (-39.1 ps).
    repair_design
    elapsed repair_design
    # Without buffer removal: after the clock part, the setup repair's first
    # move, a buffer removal, stopped with GRT-0703 (R7). With removal left
    # out, a scratch session on that database took setup from -50.0 to
    # +3.6 ps by resizing 33 cells.
    repair_timing -setup -setup_margin 3 -repair_tns 100 -max_passes 20 -skip_buffer_removal
    elapsed "repair_timing -setup"
    repair_timing -hold -hold_margin 12 -max_buffer_percent 2
    elapsed "repair_timing -hold"

    # Slew again, with margin
    # Hold buffers are weak, and R3's sign-off found 3 pins over 320 ps at SS
    # (worst 337 ps, one a scan input) after this stage's repair of the routed
    # database, which had left none with its own extraction.
    repair_design -slew_margin 10 -cap_margin 10
    elapsed "repair_design, second pass"

    # Hold again
    # In R11 the second pass put a BUFx16f on the wire from beam_iq[404] to its
    # capture flop and left hold at FF at -18.4 ps once routed.
    repair_timing -hold -hold_margin 12 -max_buffer_percent 2
    elapsed "repair_timing -hold, second pass"

    # Clock slew at the registers after the clock part, as extracted
    set worst 0.0
    set over 0
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > 55.0} {
            incr over
        }
    }
    puts [format "Clock slew after the clock part: worst %.1f ps at SS, %d pins over 55 ps" $worst $over]
} else {
    # Clock slew at the registers
    # A leaf sized and clustered on estimated wires can fall short of the
    # routed ones (R2: 36 register clock pins over the 60 ps limit at TT, none
    # on the tree database; R3: up to 83 ps at SS on two leaves of the ungated
    # tree, whose registers are spread over the central band). While a clock
    # pin is over 55 ps at the slow corner, its leaf is repaired. A leaf whose
    # sinks spread over more than 30 um (half perimeter) is split into compact
    # groups by repeated two-way clustering; the group nearest the buffer
    # stays on it, and each other group gets a copy of the buffer beside it,
    # fed from the same net. A compact leaf steps its buffer up one drive
    # strength, and one already at the largest is halved by location.
    # A net that this part changed is estimated from placement, which read
    # 54.3 ps at SS where R6's sign-off found 64.9 ps at TT on the routed
    # wire, so such nets are held to 45 ps.
    # R6 split at the median into two halves and put the copy at the centre
    # of its half; a half of a leaf spread over 30 um in each direction kept
    # both far corners (a 92 um wire at 64.9 ps at TT). Copies at the centres
    # of their groups also lengthened the net above the leaf: in R7's first
    # clock part the latest register of the ungated taps came 18 ps later at
    # FF (230.3 to 248.3 ps) and the skew at FF reached 80.8 ps. A copy beside
    # the leaf's buffer leaves that net as it was, and each group is reached
    # by a wire of its own; estimated on R3's routed database, the latest
    # register at FF moved from 223.2 to 223.7 ps.
    set clock_slew_limit 55.0
    set copy_prefix [expr {$part eq "clock" ? "clock_eco_leaf" : "clock_eco2_leaf"}]
    set estimated_slew_limit 45.0
    set leaf_spread_limit [expr {30 * [$block getDbUnitsPerMicron]}]
    set buffer_sizes {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
    proc larger_buffer {master} {
        if {![regexp {^BUFx([0-9]+f?)_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
            return ""
        }
        set index [lsearch -exact $::buffer_sizes $size]
        foreach next [lrange $::buffer_sizes [expr {$index + 1}] end] {
            set name BUFx${next}_ASAP7_75t_$vt
            if {[[ord::get_db] findMaster $name] ne "NULL"} {
                return $name
            }
        }
        return ""
    }

    # Sinks are lists {iterm x y}
    proc spread {sinks} {
        set xs [lmap sink $sinks {lindex $sink 1}]
        set ys [lmap sink $sinks {lindex $sink 2}]
        return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
            [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    }
    proc centre {sinks} {
        set count [llength $sinks]
        set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]]] / $count)}]
        set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]]] / $count)}]
        return [list $x $y]
    }
    # Halves at the median along the wider extent
    proc halves {sinks} {
        lassign [spread $sinks] width height
        set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
        set half [expr {[llength $sorted] / 2}]
        return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    }
    # Two-way clustering, repeated until every group spreads over at most limit
    proc compact_groups {sinks limit} {
        lassign [spread $sinks] width height
        if {[llength $sinks] < 2 || $width + $height <= $limit} {
            return [list $sinks]
        }
        # Seeds at the two ends of the wider extent, then ten rounds of nearest
        # centre
        set index [expr {$width >= $height ? 1 : 2}]
        set sorted [lsort -integer -index $index $sinks]
        set centres [list [lrange [lindex $sorted 0] 1 2] [lrange [lindex $sorted end] 1 2]]
        for {set round 0} {$round < 10} {incr round} {
            set groups [list {} {}]
            foreach sink $sinks {
                lassign $sink iterm x y
                set distances [lmap c $centres {expr {abs($x - [lindex $c 0]) + abs($y - [lindex $c 1])}}]
                set nearest [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
                lset groups $nearest [concat [lindex $groups $nearest] [list $sink]]
            }
            if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} {
                set groups [halves $sinks]
                break
            }
            set centres [list [centre [lindex $groups 0]] [centre [lindex $groups 1]]]
        }
        return [concat [compact_groups [lindex $groups 0] $limit] [compact_groups [lindex $groups 1] $limit]]
    }

    # A copy's size follows its group, and is never larger than the leaf's
    # buffer. Each copy loads the net above the leaf, which delays every leaf
    # on it: in R6, with copies as large as the leaf (BUFx16f and BUFx24), the
    # latest register of the ungated taps came 15 ps later at FF and their
    # skew rose from 64.0 to 78.4 ps. A copy that falls short of the slew
    # limit steps up in the next round.
    proc copy_master {master sinks} {
        set leaf [$master getName]
        if {![regexp {^BUFx([0-9]+f?)_ASAP7_75t_([A-Z]+)$} $leaf -> leaf_size vt]} {
            return $master
        }
        set size [expr {$sinks <= 4 ? "4f" : $sinks <= 8 ? "6f" : $sinks <= 12 ? "8" : "12f"}]
        if {[lsearch -exact $::buffer_sizes $size] >= [lsearch -exact $::buffer_sizes $leaf_size]} {
            return $master
        }
        set copy [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$vt]
        return [expr {$copy eq "NULL" ? $master : $copy}]
    }

    # A copy of a clock buffer beside it, fed from the same net, takes over
    # the given sinks on a net of its own
    proc copy_beside {driver master name net_name sinks} {
        set block [ord::get_db_block]
        set copy [odb::dbInst_create $block $master $name]
        set copy_net [odb::dbNet_create $block $net_name]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        $copy setLocation {*}[$driver getLocation]
        $copy setPlacementStatus PLACED
        foreach sink $sinks {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        return $copy_net
    }

    # Late registers
    # A tree buffer that feeds leaves spread far apart reaches the far ones
    # with a slow edge. In R12 one net of the ungated tree fed 14 leaf buffers
    # over 110 um, the far leaf's input saw 258 ps of slew, and its registers
    # came 365 ps after the trunk at SS (limit 350) and 48 ps after the mean
    # of the port registers. A buffer on the clock path of a register later
    # than the target, whose input slew is over 100 ps, moves to a copy of its
    # driver placed beside the driver and fed from the same net. Where every
    # load of a net is such a buffer, the farther half moves. The target
    # leaves room for the 3.4 ps that R12's later passes added.
    set late_target 335.0
    set late_input_slew 100.0
    set late_prefix [expr {$part eq "clock" ? "clock_eco_late" : "clock_eco2_late"}]
    source $::env(PROJECT_ROOT)/flow/clock_pins.tcl
    proc core_arrival {pin} {
        sta::redirect_string_begin
        report_arrival -scene slow $pin
        set text [sta::redirect_string_end]
        if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> value]} {
            return ""
        }
        return $value
    }
    set trunk_arrival [core_arrival [get_pins clock_trunk_root/A]]
    if {$trunk_arrival eq ""} {
        error "no core_clk arrival at clock_trunk_root/A"
    }
    set late_loads [dict create]
    set late_registers 0
    set latest 0.0
    foreach inst [$block getInsts] {
        set clock_pin [register_clock_pin $inst]
        if {$clock_pin eq "NULL"} {
            continue
        }
        set arrival [core_arrival [get_pins [$inst getName]/[[$clock_pin getMTerm] getName]]]
        if {$arrival eq ""} {
            continue
        }
        set arrival [expr {$arrival - $trunk_arrival}]
        set latest [expr {max($latest, $arrival)}]
        if {$arrival <= $late_target} {
            continue
        }
        incr late_registers
        set net [$clock_pin getNet]
        while {1} {
            set buffer [$net getFirstDriverInst]
            if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
                break
            }
            set above [[$buffer findITerm A] getNet]
            set driver [$above getFirstDriverInst]
            if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]
                    || [$driver getPlacementStatus] ne "PLACED"} {
                break
            }
            if {[get_property [get_pins [$buffer getName]/A] slew_max] > $late_input_slew} {
                dict set late_loads [$above getName] [$buffer getName] 1
            }
            set net $above
        }
    }
    puts [format "Late registers: %d over %.1f ps after the trunk at SS, latest %.1f ps, %d nets to relieve" \
        $late_registers $late_target $latest [dict size $late_loads]]
    set late_copies 0
    dict for {name loads} $late_loads {
        set net [$block findNet $name]
        set driver [$net getFirstDriverInst]
        set sinks {}
        set moved {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
            if {[dict exists $loads [[$iterm getInst] getName]]} {
                lappend moved [list $iterm $x $y]
            }
        }
        lassign [$driver getLocation] driver_x driver_y
        if {[llength $moved] == [llength $sinks]} {
            if {[llength $sinks] < 2} {
                continue
            }
            set farther {}
            foreach half [halves $sinks] {
                lassign [centre $half] x y
                set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
                if {$farther eq "" || $distance > $farther_distance} {
                    set farther $half
                    set farther_distance $distance
                }
            }
            set moved $farther
        }
        copy_beside $driver [$driver getMaster] ${late_prefix}_$late_copies ${late_prefix}_net_$late_copies $moved
        puts "  net $name: [llength $moved] of [llength $sinks] loads to ${late_prefix}_$late_copies"
        incr late_copies
    }

    set clock_resized 0
    set clock_split 0
    set clock_copies 0
    set estimated_nets [dict create]
    set changed_slew [dict create]
    for {set round 0} {$round < 6} {incr round} {
        set slow_drivers [dict create]
        set driver_slew [dict create]
        set worst 0.0
        foreach pin [get_pins -hierarchical */CLK] {
            set slew [get_property $pin slew_max]
            set worst [expr {max($worst, $slew)}]
            set limit [expr {[dict exists $estimated_nets [get_full_name [get_nets -of_objects $pin]]] \
                ? $estimated_slew_limit : $clock_slew_limit}]
            if {$slew <= $limit} {
                continue
            }
            foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                set cell [get_cells -of_objects $driver]
                set name [get_full_name $cell]
                dict set slow_drivers $name $cell
                if {![dict exists $driver_slew $name] || $slew > [dict get $driver_slew $name]} {
                    dict set driver_slew $name $slew
                }
            }
        }
        puts [format "Clock slew round %d: worst %.1f ps at SS, %d drivers over %.1f ps (%.1f ps on changed nets)" \
            $round $worst [dict size $slow_drivers] $clock_slew_limit $estimated_slew_limit]
        set changes 0
        dict for {name cell} $slow_drivers {
            # A leaf that its last change made no faster, and that is already
            # within the routed limit, is left for the routed timing to judge.
            # In R12 the second clock part stepped a copy from BUFx8 to BUFx24,
            # one size a round, with the worst pin at 54.6 ps throughout, until
            # the rounds ran out.
            set slew [dict get $driver_slew $name]
            if {[dict exists $changed_slew $name] && $slew <= $clock_slew_limit
                    && $slew > [dict get $changed_slew $name] - 1.0} {
                puts [format "  leaf of %s: %.1f ps at SS after its last change (%.1f ps before it), left as it is" \
                    $name $slew [dict get $changed_slew $name]]
                continue
            }
            dict set changed_slew $name $slew
            set master [get_property $cell ref_name]
            if {![string match BUF* $master]} {
                continue
            }
            set driver [$block findInst [get_full_name $cell]]
            if {$driver eq "NULL"} {
                error "clock buffer [get_full_name $cell] not found in the database"
            }
            set net [[$driver findITerm Y] getNet]
            set sinks {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    lassign [[$iterm getInst] getLocation] x y
                    lappend sinks [list $iterm $x $y]
                }
            }
            # A leaf of the largest buffer with four sinks or fewer is not slow from
            # its load. In R12 a ring_clk leaf split from 40 sinks down to 2 kept
            # its pins over the estimated limit with 27 ps at its own output,
            # because its input came at 114.5 ps from one buffer across 15 leaves.
            # Such a leaf is left to the routed second clock part.
            set larger [larger_buffer $master]
            if {$larger eq "" && [llength $sinks] <= 4} {
                puts [format "  leaf %s: %d sinks, %.1f ps at SS, left as it is" [$net getName] [llength $sinks] \
                    [dict get $driver_slew $name]]
                continue
            }
            set groups [compact_groups $sinks $leaf_spread_limit]
            if {[llength $groups] == 1} {
                if {$larger ne ""} {
                    puts "  leaf [$net getName]: $master to $larger, [llength $sinks] sinks"
                    replace_cell $cell $larger
                    dict set estimated_nets [$net getName] 1
                    incr clock_resized
                    incr changes
                    continue
                }
                if {[llength $sinks] < 2} {
                    continue
                }
                set groups [halves $sinks]
            }
            # The group nearest the buffer stays on it
            lassign [$driver getLocation] driver_x driver_y
            set nearest ""
            foreach group $groups {
                lassign [centre $group] x y
                set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest $group
                    set nearest_distance $distance
                }
            }
            foreach group $groups {
                if {$group eq $nearest} {
                    continue
                }
                set copy_net [copy_beside $driver [copy_master [$driver getMaster] [llength $group]] \
                    ${copy_prefix}_$clock_copies ${copy_prefix}_net_$clock_copies $group]
                dict set estimated_nets [$copy_net getName] 1
                dict set estimated_nets [$net getName] 1
                incr clock_copies
            }
            puts "  leaf [$net getName]: $master, [llength $sinks] sinks in [llength $groups] groups"
            incr clock_split
            incr changes
        }
        if {!$changes} {
            break
        }
    }
    if {$changes} {
        error "clock slew repair still changing leaves after $round rounds"
    }
    puts "ECO: $clock_resized clock buffer steps, $clock_split leaves split into $clock_copies more groups"

    # Loads of the nets above split leaves
    # Each copy adds its input to the net above its leaf, which delays every
    # leaf on that net. The tree stage balanced such nets with dummy loads
    # (clkload*, inverters with a floating output), so these give way first:
    # a dummy no larger than what the copies added goes, and a larger one
    # steps down to the inverter nearest its remainder. Where the copies add
    # more than the dummies held, the net's buffer steps up one drive
    # strength. In R7's first clock part the net above the latest leaf of
    # the ungated taps took 8 copies (about 11 fF) beside a 7.8 fF dummy,
    # and the skew at FF rose from 64.0 to 80.8 ps.
    proc input_capacitance {master} {
        set pin [lindex [get_lib_pins */$master/A] 0]
        if {$pin eq ""} {
            error "no input pin A of $master in the libraries"
        }
        return [get_property $pin capacitance]
    }
    set inverter_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[regexp {^(INVx[0-9]+|CKINVDCx[0-9p]+)_ASAP7_75t_[A-Z]+$} $name]} {
                lappend inverter_masters $name
            }
        }
    }
    set added_load [dict create]
    foreach inst [$block getInsts] {
        if {[string match ${copy_prefix}_* [$inst getName]] || [string match ${late_prefix}_* [$inst getName]]} {
            set parent [[$inst findITerm A] getNet]
            if {![dict exists $added_load [$parent getName]]} {
                dict set added_load [$parent getName] 0.0
            }
            dict set added_load [$parent getName] [expr {[dict get $added_load [$parent getName]] \
                + [input_capacitance [[$inst getMaster] getName]]}]
        }
    }
    set dummies_removed 0
    set dummies_reduced 0
    set parents_stepped 0
    dict for {name added} $added_load {
        set parent [$block findNet $name]
        set dummies {}
        foreach iterm [$parent getITerms] {
            set inst [$iterm getInst]
            if {[string match clkload* [$inst getName]] && ![$iterm isOutputSignal]} {
                lappend dummies $inst
            }
        }
        set left $added
        foreach dummy $dummies {
            if {$left <= 0} {
                break
            }
            set master [[$dummy getMaster] getName]
            set capacitance [input_capacitance $master]
            if {$capacitance <= $left} {
                set left [expr {$left - $capacitance}]
                odb::dbInst_destroy $dummy
                incr dummies_removed
                continue
            }
            regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt
            set target [expr {$capacitance - $left}]
            set best ""
            foreach candidate $inverter_masters {
                if {![string match *_$vt $candidate]} {
                    continue
                }
                set difference [expr {abs([input_capacitance $candidate] - $target)}]
                if {$best eq "" || $difference < $best_difference} {
                    set best $candidate
                    set best_difference $difference
                }
            }
            if {$best ne "" && $best ne $master} {
                replace_cell [get_cells [$dummy getName]] $best
                incr dummies_reduced
            }
            set left 0
        }
        if {$left > 0} {
            set driver [[$parent getFirstOutput] getInst]
            set larger [larger_buffer [[$driver getMaster] getName]]
            if {$larger ne ""} {
                replace_cell [get_cells [$driver getName]] $larger
                incr parents_stepped
            }
        }
        puts [format "Clock net %s: copies added %.1f fF, %d dummies on it" $name $added [llength $dummies]]
    }
    puts "ECO: $dummies_removed dummy clock loads removed, $dummies_reduced reduced, $parents_stepped buffers above split leaves stepped up"
}

set_case_analysis 0 [get_ports scan_en]

# Changed cells
set added 0
set resized 0
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_before($name)]} {
        incr added
    } elseif {$master_before($name) ne [[$inst getMaster] getName]} {
        incr resized
    } else {
        lappend unchanged $inst
    }
}
set removed [expr {$cells_before + $added - [llength [$block getInsts]]}]
puts "ECO cells: $added added, $resized resized, $removed removed"

# Nothing to repair
# The routed database then goes on unchanged, with its own filler and wires.
if {$added + $resized + $removed == 0} {
    file copy -force $stage_database $build/$output_stem.odb
    file copy -force $build/$input_stem.spef $build/$output_stem.spef
    puts "ECO: nothing to repair, $output_stem.odb is a copy of $input_stem.odb"
    elapsed copy
    exit
}

# Legalize new and resized cells only
set locked {}
foreach inst $unchanged {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
elapsed legalization

global_route -end_incremental -congestion_report_file $build/reports/${output_stem}_congestion.rpt
elapsed "global route"

# Old wires of every net whose pins changed or moved
# The global router has already removed the wires of the nets that it routed
# again, a few of them with unchanged pins.
set changed {}
set global_only {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set wire [$net getWire]
    if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} {
        if {$wire eq "NULL" && $wired_before($name)} {
            lappend global_only $name
        }
        continue
    }
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend changed $name
}

# Neighbours of every new and resized cell
# A cell placed or grown beside another takes away some of that one's pin
# access points. The router then stops with DRT-1231 on a pin of a net that
# the repair left alone (R2 trials: a flop's scan enable, in iteration 2).
# Every signal net of a cell that abuts a changed cell in its row, or overlaps
# it from the row above or below, is routed again with the changed nets.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set reach [expr {[$block getDbUnitsPerMicron] / 2}]
set by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend by_row [expr {[$box yMin] / $row_height}] $inst
}
set neighbour_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} {
        continue
    }
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    set rows_spanned [expr {([$box yMax] - [$box yMin] + $row_height - 1) / $row_height}]
    for {set r [expr {$row - 1}]} {$r <= $row + $rows_spanned} {incr r} {
        if {![dict exists $by_row $r]} {
            continue
        }
        foreach other [dict get $by_row $r] {
            if {$other eq $inst} {
                continue
            }
            set other_box [$other getBBox]
            if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} {
                continue
            }
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set neighbour_nets [$net getName] 1
                }
            }
        }
    }
}
set neighbours {}
foreach name [dict keys $neighbour_nets] {
    if {$name in $changed} {
        continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        lappend neighbours $name
    }
}

# Pins that reach a sliver past a global-route cell edge
# The detailed router's workers are made of whole global-route cells. A
# worker that holds less than a site of an M2 pin holds none of its access
# points, and when it rips up that pin's routed net, which runs on through
# the worker, to clear a marker, it stops with DRT-1231. That was the stop of
# R4 to R9: the SE pin of bank_slice[0].bank.tag_valid[1][5] ends on M2 5 nm
# past the cell edge at x = 17.100 um, and the repair routes the flop's clock
# leaf again beside it. On every cell with a net routed again, the net of
# such a pin is routed again too, where its global route runs on into the
# cell beyond the edge.
set edges [[$block getGCellGrid] getGridX]
set cell_width [expr {[lindex $edges 1] - [lindex $edges 0]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rerouted [dict create]
foreach name [concat $changed $neighbours] {
    dict set rerouted $name 1
}
set touched [dict create]
foreach name [dict keys $rerouted] {
    foreach iterm [[$block findNet $name] getITerms] {
        dict set touched [$iterm getInst] 1
    }
}
proc runs_into {net low high pin_low pin_high} {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMin] < $high && [$box xMax] > $low && [$box yMin] <= $pin_low && [$box yMax] >= $pin_high} {
            return 1
        }
    }
    return 0
}
set sliver_nets {}
foreach inst [dict keys $touched] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]]} {
            continue
        }
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if {[$layer getName] ne "M2"} {
                continue
            }
            set low [$rect xMin]
            set high [$rect xMax]
            set last [lindex $edges [lsearch -sorted -integer -bisect $edges [expr {$high - 1}]]]
            set first [lindex $edges [expr {[lsearch -sorted -integer -bisect $edges $low] + 1}]]
            set sliver 0
            if {$last > $low && $high - $last < $site_width} {
                set sliver [runs_into $net $last [expr {$last + $cell_width}] [$rect yMin] [$rect yMax]]
            }
            if {!$sliver && $first ne "" && $first < $high && $first - $low < $site_width} {
                set sliver [runs_into $net [expr {$first - $cell_width}] $first [$rect yMin] [$rect yMax]]
            }
            if {$sliver} {
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
                dict set rerouted [$net getName] 1
                lappend sliver_nets [$net getName]
                break
            }
        }
    }
}

# Nets with a pin that the router found without access point
# A net that an earlier run of this stage named in the list below is routed
# again as well. After such a stop every other signal net is routed again
# too, from its global route: in R7 the second run, with the first run's net
# unwired, stopped on DRT-1231 at another pin that the repair had not
# touched (beam_input[14].beam_in.sample_iq[4] D), and in R4 to R7 the first
# run always stopped at the same SE pin. The initial detailed route, from
# global routes alone, never stopped so.
set access_list $build/reports/${output_stem}_access_nets.txt
set access_nets {}
proc unwire {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        return 0
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    return 1
}
if {[file exists $access_list]} {
    set list_file [open $access_list]
    foreach name [split [read $list_file] \n] {
        if {$name eq "" || $name in $changed || $name in $access_nets} {
            continue
        }
        if {[unwire $name]} {
            lappend access_nets $name
        }
    }
    close $list_file
}
set rerouted_all 0
if {[llength $access_nets]} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL" && [llength [$net getGuides]] > 0} {
            odb::dbWire_destroy $wire
            incr rerouted_all
        }
    }
    puts "ECO: after DRT-1231 in the previous run, $rerouted_all more signal nets are routed again from their global routes"
}

set list_file [open $build/reports/${output_stem}_nets.txt w]
puts $list_file [join [concat $changed $global_only $neighbours $sliver_nets $access_nets] \n]
close $list_file
puts "ECO nets to route: [llength $changed] with changed pins,\
    [llength $global_only] more unwired by the global router,\
    [llength $neighbours] beside changed cells,\
    [llength $sliver_nets] with a pin sliver past a cell edge,\
    [llength $access_nets] for pin access"

# Filler and decap
# They go back before the route, as in the detailed route stage, because the
# decap's M1 shapes must be seen by the router.
place_fill
elapsed "wires and filler"

# Detailed route of the changed nets
proc marker_count {report} {
    if {![file exists $report]} {
        return "unknown, no report"
    }
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type*" $line]} {
            incr count
        }
    }
    close $file
    return $count
}

# The nets of the pins that a DRT-1231 line of the route log names
proc access_failures {route_log} {
    set block [ord::get_db_block]
    set log_file [open $route_log]
    set nets {}
    while {[gets $log_file line] >= 0} {
        if {![string match "*DRT-1231*" $line]} {
            continue
        }
        set found 0
        set previous ""
        foreach token [split $line " "] {
            set token [string trim $token ".,:;()'\""]
            set candidates [list $token [string map {\\ ""} $token] $previous/$token]
            set previous $token
            foreach candidate $candidates {
                set iterm [$block findITerm $candidate]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    lappend nets [[$iterm getNet] getName]
                    set found 1
                    break
                }
            }
        }
        if {!$found} {
            error "no pin found in the router's line: $line"
        }
    }
    close $log_file
    return [lsort -unique $nets]
}

set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
set route_log $build/reports/${output_stem}_route.log
utl::teeFileBegin $route_log
set route_failed [catch {
    detailed_route \
        -output_drc $build/reports/${output_stem}_drc.rpt \
        -droute_end_iter $iterations \
        -drc_report_iter_step 5 -verbose 1
} route_error]
utl::teeFileEnd

# A second detailed route in the same session after DRT-1231 did not route:
# in R4 it held 722 violations through all 64 iterations. The nets go to the
# list instead, and the make target runs the stage again, which routes them
# with the changed nets.
if {$route_failed} {
    set list_file [open $access_list a]
    foreach name [access_failures $route_log] {
        puts $list_file $name
        puts "ECO: $name has a pin without access point, listed for the next run"
    }
    close $list_file
    error "detailed route stopped ($route_error)"
}
set markers [marker_count $build/reports/${output_stem}_drc.rpt]
if {$markers ne "0"} {
    error "detailed route left $markers router markers"
}
puts "Router markers: $markers"
elapsed "detailed route"

# Antennas
set antenna_nets [check_antennas -report_file $build/reports/${output_stem}_antennas.txt]
if {$antenna_nets} {
    repair_antennas
    detailed_route \
        -output_drc $build/reports/${output_stem}_drc.rpt \
        -droute_end_iter $iterations -verbose 1
    puts "Router markers: [marker_count $build/reports/${output_stem}_drc.rpt]"
    set antenna_nets [check_antennas -report_file $build/reports/${output_stem}_antennas.txt]
}
puts "Antenna nets: $antenna_nets"
elapsed antennas

# Names of the new nets
rename_nets
global_connect
write_db $build/$output_stem.odb
elapsed write

# Timing after the repair, from a fresh extraction
extract $build/$output_stem.odb $build/$output_stem.spef
report_slack "after, functional"
unset_case_analysis [get_ports scan_en]
report_slack "after, scan_en free"
set_case_analysis 0 [get_ports scan_en]
report_design_area
elapsed "timing after"
