# Placement repair: port buffers, design and setup repair, legalization

set stage_database $::env(BUILD_DIR)/4_gpl.odb
source $::env(PROJECT_ROOT)/flow/setup.tcl

set block [ord::get_db_block]
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Port buffers
# buffer_ports skips the inputs that case analysis holds (scan_en, test_mode),
# so any input still reaching logic other than a buffer gets one of its own.
estimate_parasitics -placement
buffer_ports -inputs -buffer_cell BUFx4f_ASAP7_75t_R
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {core_clk tod_clk ring_clk}} {
        continue
    }
    set unbuffered 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set unbuffered 1
        }
    }
    if {!$unbuffered} {
        continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4f_ASAP7_75t_R \
        -location [list [um [$pin xCenter]] [um [$pin yCenter]]] \
        -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    incr port_buffers
}
puts "Port buffers inserted by hand: $port_buffers"

# Repair and legalize
# The repair leaves a net alone while case analysis holds it, so scan_en,
# which reaches every flop, is freed for the repair and held again after.
# The fanout cap also splits the crossbar's steering nets.
unset_case_analysis [get_ports scan_en]
set_max_fanout 32 [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup repair
# Every failing endpoint gets a few passes here; the rest is left to the
# repair after the clock tree.
repair_timing -setup -repair_tns 100 -max_passes 10
foreach gate [$block getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]]} {
        $gate setPlacementStatus PLACED
    }
}
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
set report_stage 4_place
source $project/flow/report_paths.tcl

# Constraint check
# The reset pins' synchronizer inputs are bounded by set_max_delay only, so
# the timer lists them and the reset pins among the unconstrained; nothing
# else may be listed.
check_setup -verbose > $build/reports/4_place_check_setup.txt
set report [open $build/reports/4_place_check_setup.txt]
set unexpected {}
foreach line [split [read $report] "\n"] {
    set name [string trim $line]
    if {[string match "  *" $line] && $name ni {core_rst_n tod_rst_n ring_rst_n}
        && ![string match *reset_sync.first_stage* $name]} {
        lappend unexpected $name
    }
}
close $report
if {[llength $unexpected]} {
    error "[llength $unexpected] unconstrained items, among them [lrange $unexpected 0 4]"
}

write_db $build/4_place.odb
write_def $build/4_place.def
