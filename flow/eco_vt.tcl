# Threshold-voltage ECO on the repaired and routed database (5_eco_slew.odb to
# 5_eco_vt.odb)
#
# The repair stage closes setup on its own extraction before its detailed
# route. When that route has to be redone for every net (after DRT-1231), the
# new wires can leave a few setup endpoints just short: R8's repair stage read
# -1.6 ps at SS on its final extraction, and sign-off -1.6 ps on 2 endpoints.
# A cell of another threshold voltage has the same footprint and pin shapes
# in this kit, so swapping cells on the failing paths to a faster one changes
# no placement and no wire. This stage does only that, with the repair
# stage's final extraction, and fails if any placement moved, any cell other
# than a threshold swap changed, any net lost its wire, or setup or hold is
# left short.

set ::clock_tree_built 1
set stage_database $::env(BUILD_DIR)/5_eco_slew.odb
source $::env(PROJECT_ROOT)/flow/setup.tcl
set block [ord::get_db_block]

# The global router follows every cell change of the database, and a swap
# with the router not started crashed in its callback (R8 trial), so it is
# started as in the repair stage. This session only chooses the swaps; the
# kit's threshold flavours of a cell have the same pin shapes, so the wires
# stay as they are when the swaps are applied below.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# The repair stage's extraction of 5_eco_slew.odb; one rule set serves both corners
read_spef -corner slow $build/5_eco_slew.spef
read_spef -corner fast $build/5_eco_slew.spef

proc picoseconds {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}
proc slacks {} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    return [list [picoseconds [sta::worst_slack_scene $slow max]] \
        [picoseconds [sta::worst_slack_scene $fast min]] \
        [picoseconds [sta::worst_slack_scene $slow min]]]
}

# Placement and masters before
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

lassign [slacks] setup hold_fast hold_slow
puts "Timing before: setup at slow WNS $setup, hold at fast WNS $hold_fast, hold at slow WNS $hold_slow"
unset_case_analysis [get_ports scan_en]
lassign [slacks] setup_shift hold_fast_shift hold_slow_shift
puts "Timing before, scan_en free: setup at slow WNS $setup_shift, hold at fast WNS $hold_fast_shift, hold at slow WNS $hold_slow_shift"
set_case_analysis 0 [get_ports scan_en]

# Threshold swaps on the failing setup paths
if {$setup < 0} {
    repair_timing -setup -setup_margin 3 -sequence vt_swap -match_cell_footprint -max_passes 20
}

# Every change must be a threshold swap in place
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
        error "cell $name was added"
    }
    lassign $before($name) master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        error "cell $name moved"
    }
    set now [[$inst getMaster] getName]
    if {$now eq $master} {
        continue
    }
    regsub {_ASAP7_75t_[A-Z]+$} $master "" stem_before
    regsub {_ASAP7_75t_[A-Z]+$} $now "" stem_now
    if {$stem_before ne $stem_now} {
        error "cell $name changed from $master to $now, which is not a threshold swap"
    }
    puts "ECO: $name $master -> $now"
    incr swapped
}
if {[llength [$block getInsts]] != [array size before]} {
    error "cells were removed"
}
puts "ECO: $swapped cells swapped to another threshold voltage"

lassign [slacks] setup hold_fast hold_slow
puts "Timing after: setup at slow WNS $setup, hold at fast WNS $hold_fast, hold at slow WNS $hold_slow"
unset_case_analysis [get_ports scan_en]
lassign [slacks] setup_shift hold_fast_shift hold_slow_shift
puts "Timing after, scan_en free: setup at slow WNS $setup_shift, hold at fast WNS $hold_fast_shift, hold at slow WNS $hold_slow_shift"
set_case_analysis 0 [get_ports scan_en]
foreach value [list $setup $hold_fast $hold_slow $setup_shift $hold_fast_shift $hold_slow_shift] {
    if {$value < 0} {
        error "timing still short after the threshold swaps"
    }
}

# The swaps go into the database in a session of their own (odb only), since
# in this one the global router's bookkeeping took the wires of the swapped
# cells' nets away, with the incremental route ended (R8: 11 nets open at
# sign-off) and without (R8 trial).
set swaps $build/reports/5_eco_vt_swaps.txt
set list_file [open $swaps w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
        puts $list_file "$name [[$inst getMaster] getName]"
    }
}
close $list_file
exec openroad -python -no_init $project/flow/eco_vt_apply.py $stage_database $swaps $build/5_eco_vt.odb >@ stdout 2>@ stderr
