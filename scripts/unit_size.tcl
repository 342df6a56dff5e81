# Synthesis as in flow/synth.tcl, but with the hierarchy kept, for cell counts by unit

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Generic synthesis
set synth_args [concat [env_var_or_empty SYNTH_ARGS] -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) {*}$synth_args
chformal -remove
delete t:\$print

# Register names
splitnets
renames -wire t:\$_*DFF*
opt -purge

# Flops and latches
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic, mapped module by module
# ABC's area script without its buffering step, as in flow/synth.tcl
if {[lindex $abc_args 0] ne "-script"} {
    error "the flow's ABC arguments no longer start with -script"
}
set abc_args [lreplace $abc_args 1 1 [file dirname [file normalize [info script]]]/../flow/abc_area.script]
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Counts per module
check -assert -mapped
tee -o $::env(REPORTS_DIR)/unit_size_stat.txt stat {*}$lib_args
tee -q -o $::env(REPORTS_DIR)/unit_size_stat.json stat -json {*}$lib_args
