# Liberty view of the block at one corner, from the final database and its parasitics

set build $::env(BUILD_DIR)
set views $build/views
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# One corner a session
# With several corners loaded, the fast view takes the slow corner's clock
# to output. The macros have only a typical view, which serves every corner.
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_db $build/6_final.odb

# Constraints without input drivers
# The model would count the clock port's driving cell into every arc, which
# makes hold at the top look better than flat timing shows. The functional
# constraints are read without their set_driving_cell.
set source [open $::env(PROJECT_ROOT)/constraints/func.sdc]
set constraints [read $source]
close $source
if {[regsub -all -line {^\s*set_driving_cell\M.*$} $constraints "" constraints] == 0} {
    error "constraints/func.sdc has no set_driving_cell to leave out"
}
set model_sdc $build/views_model_$corner.sdc
set target [open $model_sdc w]
puts $target $constraints
close $target

set ::clock_tree_built 1
read_sdc $model_sdc

# Parasitics after the constraints, because a load set after read_spef is
# timed wrongly until the file is read again.
read_spef $views/lemur_bha_$corner.spef
report_parasitic_annotation

# The model would otherwise carry the source latency in every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name lemur_bha_$corner -cell_name lemur_bha $views/lemur_bha_$corner.lib
