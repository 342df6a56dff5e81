# Synthesis settings for OpenROAD-flow-scripts

export DESIGN_NAME = lemur_bha
export DESIGN_NICKNAME = lemur_bha
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Libraries
# The first threshold named gives the flops, ties and tie-off buffers, so the
# flops stay RVT while the mapper may take LVT logic where it is faster.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# Mapping for delay
# No adder map and no early generic ABC pass; ABC's area script is the one
# that buffers and sizes the mapped netlist for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# Own synthesis script, which keeps the register names
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
