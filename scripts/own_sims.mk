# Scan shift and four-state simulations, included by the Makefile

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
DFT_BUILD := build/dft
NETLIST ?= build/lemur_bha/6_final.v

.PHONY: check-scan-shift check-scan-shift-bad check-four-state check-four-state-bad

# Shift through every chain of a netlist
check-scan-shift:
	mkdir -p $(DFT_BUILD)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_shift.py $(NETLIST) --work $(DFT_BUILD)/scan_shift

# Netlist of the placed design, until the final one exists
$(DFT_BUILD)/4_place.v: build/lemur_bha/4_place.odb
	mkdir -p $(DFT_BUILD)
	DATABASE=$< NETLIST=$@ $(OPENROAD) -no_init -threads 1 -exit scripts/scan_shift_netlist.tcl > $(DFT_BUILD)/4_place_netlist.log

# The check must fail on two faulty copies of NETLIST, whose chains must trace
# cleanly: a flop mid-chain whose SE is tied low (found by the simulation),
# and two stages of one chain that trade scan inputs (found by the trace).
check-scan-shift-bad:
	mkdir -p $(DFT_BUILD)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/cases/scan_shift/break_chain.py enable_low $(NETLIST) $(DFT_BUILD)/bad_enable_low.v
	! FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_shift.py $(DFT_BUILD)/bad_enable_low.v \
		--work $(DFT_BUILD)/scan_shift_enable_low > $(DFT_BUILD)/bad_enable_low.log
	grep -E "^ +5 +[0-9]+ +(odd|even) +core_clk +[0-9]+ +[0-9]+ +[0-9]+ +FAIL" $(DFT_BUILD)/bad_enable_low.log
	grep -E "^SCAN SHIFT FAIL: 1 of [0-9]+ chains failed in shift, 0 not simulated, 0 problems" $(DFT_BUILD)/bad_enable_low.log
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/cases/scan_shift/break_chain.py swap $(NETLIST) $(DFT_BUILD)/bad_swap.v
	! FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_shift.py $(DFT_BUILD)/bad_swap.v \
		--work $(DFT_BUILD)/scan_shift_swap > $(DFT_BUILD)/bad_swap.log
	grep -E "^Problem: 100 flops or latches on no chain" $(DFT_BUILD)/bad_swap.log
	grep -E "^SCAN SHIFT FAIL" $(DFT_BUILD)/bad_swap.log

# No control output unknown after reset, on the RTL
check-four-state:
	scripts/four_state.sh rtl/lemur_bha.sv $(DFT_BUILD)/four_state

# The check must fail on a copy of the top whose hop_valid[0] follows an unreset register
check-four-state-bad:
	$(PYTHON) tests/cases/four_state/unreset_valid.py $(DFT_BUILD)/four_state_bad/lemur_bha.sv
	! scripts/four_state.sh $(DFT_BUILD)/four_state_bad/lemur_bha.sv $(DFT_BUILD)/four_state_bad \
		> $(DFT_BUILD)/four_state_bad.log
	grep -E "^hop_valid +4 +control +[0-9]+ +[0-9]+ +[1-9][0-9]* " $(DFT_BUILD)/four_state_bad.log
	grep -E "^FOUR STATE FAIL: 1 control outputs unknown" $(DFT_BUILD)/four_state_bad.log
