# Hand-off views from the final database: abstract LEF and parasitics

set build $::env(BUILD_DIR)
set views $build/views
file mkdir $views
read_db $build/6_final.odb

# Abstract
# The abstract's obstructions span the bounding box of the block's shapes,
# which ends 0.48 um short of the die's north edge. An obstruction over the
# whole die, held only while the abstract is written, makes them cover the
# outline.
set block [ord::get_db_block]
set die [$block getDieArea]
set outline [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M1] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
write_abstract_lef -bloat_occupied_layers $views/lemur_bha.lef
odb::dbObstruction_destroy $outline

# Parasitics
# The kit has one set of extraction rules, so the three corners share one
# extraction and differ only in their cells.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# write_spef only prints a note when nothing was extracted, so a missing file
# fails the stage here.
foreach corner {SS TT FF} {
    set spef $views/lemur_bha_$corner.spef
    file delete $spef
    write_spef $spef
    if {![file exists $spef]} {
        error "no parasitics extracted for $spef"
    }
}
