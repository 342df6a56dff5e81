# Final stage: supply connections, database, DEF and netlist

set stage_database $::env(BUILD_DIR)/5_eco_vt.odb
source $::env(PROJECT_ROOT)/flow/setup.tcl

set block [ord::get_db_block]

# A net may not share its name with an instance or a port in the written
# netlist. Repair buffers on the first scan chain ends kept the names of the
# scan output nets after the chains were stitched again, and a netlist reader
# joins such a net to the port (R2: nine scan outputs with two drivers).
foreach net [$block getNets] {
    set name [$net getName]
    set port [$block findBTerm $name]
    if {[$block findInst $name] ne "NULL" || ($port ne "NULL" && [$port getNet] ne $net)} {
        $net rename "${name}_net"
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
