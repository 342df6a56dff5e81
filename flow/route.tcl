# Global route, repair on routed parasitics, antennas

set stage_database $::env(BUILD_DIR)/5_cts.odb
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/setup.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Layers
# Signals stay on M2 to M7 and clocks on M4 to M7; the supply mesh owns M8
# and M9. The same reduction on every layer leaves room for pin access.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25

pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build/reports/5_route_congestion.rpt

# Repair with routed parasitics
# The scan enable is freed as in the tree stage, so shift paths keep their
# hold repair.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
unset_case_analysis [get_ports scan_en]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_route_congestion_timing.rpt

# Antennas
repair_antennas -iterations 5
check_placement -verbose

# Reports
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
set report_stage 5_grt
source $project/flow/report_paths.tcl

write_db $build/5_grt.odb
