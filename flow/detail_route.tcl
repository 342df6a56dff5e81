# Detailed route

set stage_database $::env(BUILD_DIR)/5_grt.odb
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/setup.tcl

# Filler and decap
# They go in before routing, because decap has M1 shapes that wires routed
# without them would break spacing to.
place_fill

set_routing_layers -signal $signal_layers -clock $clock_layers
# The router's own default is 64 iterations; a run that has to stop early
# (the turned plan RAMs of R1 held 780 markers from the fifth on) sets fewer.
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
detailed_route \
    -output_drc $build/reports/5_route_drc.rpt \
    -droute_end_iter $iterations \
    -drc_report_iter_step 5 -verbose 1

# Antennas left after routing are repaired and routed once more.
if {[check_antennas -report_file $build/reports/5_route_antennas.txt]} {
    repair_antennas
    detailed_route \
        -output_drc $build/reports/5_route_drc.rpt \
        -droute_end_iter $iterations -verbose 1
    check_antennas -report_file $build/reports/5_route_antennas.txt
}

write_db $build/5_route.odb
