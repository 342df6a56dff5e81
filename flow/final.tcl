# Final stage: supply connections, database, DEF and netlist

set stage_database $::env(BUILD_DIR)/5_route.odb
source $::env(PROJECT_ROOT)/flow/setup.tcl

set block [ord::get_db_block]

# A net may not share its name with an instance in the written netlist.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
    }
}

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
