# Yosys synthesis under OpenROAD-flow-scripts, with named registers

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Generic synthesis
set synth_args [concat [env_var_or_empty SYNTH_ARGS] -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
    --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# Register names
# Yosys names a flop after its output wire only when it drives that whole
# wire, so the buses are split first. Registers then keep their RTL names,
# which the scan stitching and the equivalence proof rely on.
splitnets
# renames is Yosys's rename, imported under that name beside the Tcl command.
renames -wire t:\$_*DFF*
opt -purge

# Flops and latches
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic
# ABC's area script without its buffering step, which gave 5,987 fanout
# buffers (436 um2) for a netlist without wires. Placement buffers every
# net again from the placed loads.
if {[lindex $abc_args 0] ne "-script"} {
    error "the flow's ABC arguments no longer start with -script"
}
set abc_args [lreplace $abc_args 1 1 $::env(PROJECT_ROOT)/flow/abc_area.script]
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
