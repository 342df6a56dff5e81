# Floorplan: scan flops, outline, macros, keep-outs, taps and pins

source $::env(PROJECT_ROOT)/flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}
proc port_names {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# Scan flops
# Every flop is mapped to DFFHQN, whose scan twin SDFH has the same drive and
# output. The twin has more pins, so each flop is replaced under its own name.
# Scan enable joins now; the scan inputs are stitched after placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach flop [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive flavor]} {
        continue
    }
    set name [$flop getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan flops: $swapped"

# Outline
# The outline is fixed at RTL freeze (settings.tcl). The two SRAM rows, the
# central band and their halos set the height, which the script checks; the
# width came from the freeze synthesis at the starting utilization. The
# utilization that this netlist starts at is recorded, not used.
set row_height 0.27
set site_width 0.054
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set sram_master [$db findMaster fakeram_256x128]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set pair_width [expr {2 * $sram_width + $pair_channel}]
set plan_width [um [[$db findMaster fakeregfile_128x64] getWidth]]

# Bank pairs
# Pair 0 and 1 (banks 0 to 3) form the north row, pairs 2 and 3 the south
# row, west to east. In a pair the two SRAMs face each other across the
# channel, and the north row is flipped so that every SRAM has its address
# and control pins at the central band.
# Plan RAMs
# Both copies stand upright in the gap between the north pairs, level with
# the SRAM row, and face each other across a channel as wide as a pair's.
# Turned on their side, they left the detailed router no access point on the
# pins that meet the ends of their M4 supply stripes.
proc place_macros {} {
    global block core_left core_bottom core_right core_top west_band east_band macro_halo
    global sram_width sram_height pair_width pair_channel plan_width
    set west_pair_x [expr {$core_left + $west_band + $macro_halo}]
    set east_pair_x [expr {$core_right - $east_band - $macro_halo - $pair_width}]
    set gap_middle [expr {($west_pair_x + $pair_width + $east_pair_x) / 2}]
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] isBlock]} {
            $macro setPlacementStatus UNPLACED
        }
    }
    foreach macro [$block getInsts] {
        set master [[$macro getMaster] getName]
        if {$master eq "fakeram_256x128"} {
            regexp {bank_slice\\?\[(\d+)} [$macro getName] -> bank
            set pair [expr {$bank / 2}]
            set x [expr {$pair % 2 == 0 ? $west_pair_x : $east_pair_x}]
            if {$bank % 2 == 1} {
                set x [expr {$x + $sram_width + $pair_channel}]
            }
            if {$pair < 2} {
                set y [expr {$core_top - $sram_height}]
                set orientation [expr {$bank % 2 == 0 ? "R180" : "MX"}]
            } else {
                set y $core_bottom
                set orientation [expr {$bank % 2 == 0 ? "MY" : "R0"}]
            }
        } elseif {$master eq "fakeregfile_128x64"} {
            regexp {plan_copy\\?\[(\d+)} [$macro getName] -> copy
            set y [expr {$core_top - $sram_height}]
            if {$copy == 0} {
                set x [expr {$gap_middle - $pair_channel / 2 - $plan_width}]
                set orientation MY
            } else {
                set x [expr {$gap_middle + $pair_channel / 2}]
                set orientation R0
            }
        } else {
            continue
        }
        place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation
        put_pins_on_tracks $macro
        $macro setPlacementStatus FIRM
    }
}

# The macros' pins are small squares on M4. Each macro moves by less than a
# pitch so that its pin centres fall on the M4 and M5 tracks, which share
# pitch and offset.
proc put_pins_on_tracks {macro} {
    set pitch [ord::microns_to_dbu 0.048]
    set offset [ord::microns_to_dbu 0.012]
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin [$iterm getBBox]
            break
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    lassign [$macro getLocation] x y
    set dx [expr {(([$pin xMin] + [$pin xMax]) / 2 - $offset) % $pitch}]
    set dy [expr {(([$pin yMin] + [$pin yMax]) / 2 - $offset) % $pitch}]
    if {$x - $dx < [$core xMin]} {
        set dx [expr {$dx - $pitch}]
    }
    if {$y - $dy < [$core yMin]} {
        set dy [expr {$dy - $pitch}]
    }
    $macro setPlacementStatus PLACED
    $macro setLocation [expr {$x - $dx}] [expr {$y - $dy}]
}

set rows_height [expr {2 * $sram_height + $central_band + 2 * $macro_halo}]
set rows_height [expr {ceil($rows_height / $row_height - 1e-6) * $row_height}]
if {abs($rows_height - $core_height) > 1e-6} {
    error [format "the SRAM rows and the band need a core %.2f um high, not the frozen %.2f" $rows_height $core_height]
}
if {abs($die_width - $core_width - 2 * $core_margin) > 1e-6 || abs($die_height - $core_height - 2 * $core_margin) > 1e-6} {
    error "the frozen die is not the frozen core with its margins"
}
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
place_macros

# Taps: the rows are cut a halo's width around every macro.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

set tap_area 0.0
foreach tap [$block getInsts] {
    set master [$tap getMaster]
    if {[$master getName] eq "TAPCELL_ASAP7_75t_R"} {
        set tap_area [expr {$tap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}

set aspect [expr {max($die_height / $die_width, $die_width / $die_height)}]
set utilization [expr {($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Outline: cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $tap_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "Utilization %.1f%%, aspect %.3f" [expr {100 * $utilization}] $aspect]
odb::dbDoubleProperty_create $block start_utilization $utilization
if {$aspect > $max_aspect} {
    error [format "die aspect %.3f is over %.2f" $aspect $max_aspect]
}

set trunk_gap [expr {$core_width - $west_band - $east_band - 2 * $pair_width - 4 * $macro_halo}]
if {$trunk_gap < 4 * $macro_halo} {
    error [format "the gap between the bank pairs is %.2f um, too narrow for the clock trunk" $trunk_gap]
}
if {$trunk_gap < 2 * $plan_width + $pair_channel} {
    error [format "the gap between the north pairs is %.2f um, too narrow for the plan RAMs" $trunk_gap]
}

# Pins
# Beam inputs on the west edge and hop ports on the east, each in its own
# slice with beam 0 and port 0 at the north; clocks, resets, tod, ring and
# scan on the south edge, with core_clk under the trunk gap.
set beam_slice [expr {$core_height / 16}]
for {set beam 0} {$beam < 16} {incr beam} {
    set names [list beam_valid\[$beam\] beam_slot_start\[$beam\] beam_ready\[$beam\]]
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend names beam_iq\[[expr {32 * $beam + $bit}]\]
    }
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend names beam_seq\[[expr {16 * $beam + $bit}]\]
    }
    set top [expr {$core_top - $beam * $beam_slice}]
    set_io_pin_constraint -pin_names $names -region [format "left:%.3f-%.3f" [expr {$top - $beam_slice}] $top]
}

set port_slice [expr {$core_height / 4}]
for {set port 0} {$port < 4} {incr port} {
    set names [list hop_valid\[$port\] hop_slot_start\[$port\]]
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend names hop_iq\[[expr {32 * $port + $bit}]\]
    }
    set top [expr {$core_top - $port * $port_slice}]
    set_io_pin_constraint -pin_names $names -region [format "right:%.3f-%.3f" [expr {$top - $port_slice}] $top]
}

set trunk_x [expr {$core_left + $west_band + 2 * $macro_halo + $pair_width + $trunk_gap / 2}]
place_pin -pin_name core_clk -layer M7 -location [list $trunk_x 0] -pin_size {0.032 0.2} -force_to_die_boundary

set gap_left [expr {$trunk_x - $trunk_gap / 2 - $sram_width}]
set gap_right [expr {$trunk_x + $trunk_gap / 2 + $sram_width}]
set_io_pin_constraint -pin_names [port_names tod_* ring_in_* core_rst_n ring_clk ring_rst_n] \
    -region [format "bottom:%.3f-%.3f" $gap_left $trunk_x]
set_io_pin_constraint -pin_names [port_names ring_out_*] \
    -region [format "bottom:%.3f-%.3f" $trunk_x $gap_right]
set_io_pin_constraint -pin_names [port_names scan_en scan_in*] \
    -region [format "bottom:%.3f-%.3f" $core_left [expr {$core_left + $west_band}]]
set_io_pin_constraint -pin_names [port_names scan_out*] \
    -region [format "bottom:%.3f-%.3f" [expr {$core_right - $east_band}] $core_right]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

write_db $build/2_floorplan.odb
