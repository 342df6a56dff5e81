# Final stage: filler and decap, supply connections, database, DEF and netlist

set stage_database $::env(BUILD_DIR)/5_route.odb
source $::env(PROJECT_ROOT)/flow/setup.tcl

# Filler and decap
# The platform's list for both thresholds in use, placed after detailed
# routing as in the stock flow. Decap has M1 shapes that the router never
# saw, so the routing check must read this database, not 5_route.odb.
set fill_masters {}
foreach vt $thresholds {
    set tag [string map {VT ""} $vt]
    foreach stem {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_masters ${stem}_ASAP7_75t_$tag
    }
}
filler_placement $fill_masters
check_placement -verbose

global_connect
report_design_area

write_db $build/6_final.odb
write_def $build/6_final.def

# Netlist without physical-only cells
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build/6_final.v
