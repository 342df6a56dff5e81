# Lemur-BHA build: synthesis, then the flow's own stages

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3

BUILD := build/lemur_bha
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
ORFS_RESULTS := $(BUILD)/results/asap7/lemur_bha/base

# Synthesis through OpenROAD-flow-scripts
# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin, which leaves the flops on DFFHQN.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD) \
	PROJECT_ROOT=$(CURDIR) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

# The flow's own stages
STAGE_ENV := PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(CURDIR)/$(BUILD) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES)
RUN_STAGE = mkdir -p $(LOGS) $(BUILD)/reports && $(STAGE_ENV) $(OPENROAD) -no_init -threads $(NUM_CORES) -exit

RTL := $(sort $(wildcard rtl/*.sv))
STAGE_COMMON := flow/setup.tcl flow/settings.tcl constraints/func.sdc

.PHONY: all synth floorplan pdn gpl place cts grt route eco-clock eco-clock2 eco eco-hold eco-slew eco-vt check-eco-vt-bad clock-record check-clock-record-bad signoff own-checks check-floorplan check-floorplan-bad picture clean FORCE ci check-gated-share check-vt-share check-own-bad
all: place

# Content stamps
# A stage runs again only when the content of its inputs changes, because the
# build folder outlives checkouts whose files all carry new dates.
$(STAMPS)/synth.stamp: FORCE
	@scripts/content_stamp.sh $@ flow/config.mk flow/synth.tcl flow/abc_area.script constraints/func.sdc $(RTL) "$(DONT_USE_CELLS)"

$(STAMPS)/floorplan.stamp: $(STAMPS)/synth.stamp FORCE
	@scripts/content_stamp.sh $@ $< $(STAGE_COMMON) flow/floorplan.tcl

$(STAMPS)/pdn.stamp: $(STAMPS)/floorplan.stamp FORCE
	@scripts/content_stamp.sh $@ $< $(STAGE_COMMON) flow/pdn.tcl

$(STAMPS)/gpl.stamp: $(STAMPS)/pdn.stamp FORCE
	@scripts/content_stamp.sh $@ $< $(STAGE_COMMON) flow/global_place.tcl flow/scan_chains.tcl

$(STAMPS)/place.stamp: $(STAMPS)/gpl.stamp FORCE
	@scripts/content_stamp.sh $@ $< $(STAGE_COMMON) flow/place.tcl flow/report_paths.tcl

$(STAMPS)/cts.stamp: $(STAMPS)/place.stamp FORCE
	@scripts/content_stamp.sh $@ $< $(STAGE_COMMON) flow/cts.tcl flow/scan_regions.tcl flow/report_paths.tcl

$(STAMPS)/grt.stamp: $(STAMPS)/cts.stamp FORCE
	@scripts/content_stamp.sh $@ $< $(STAGE_COMMON) flow/route.tcl flow/report_paths.tcl

$(STAMPS)/route.stamp: $(STAMPS)/grt.stamp FORCE
	@scripts/content_stamp.sh $@ $< $(STAGE_COMMON) flow/detail_route.tcl

$(STAMPS)/eco_clock.stamp: $(STAMPS)/route.stamp FORCE
	@scripts/content_stamp.sh $@ $< $(STAGE_COMMON) flow/eco.tcl flow/clock_pins.tcl

$(STAMPS)/eco_clock2.stamp: $(STAMPS)/eco_clock.stamp FORCE
	@scripts/content_stamp.sh $@ $< $(STAGE_COMMON) flow/eco.tcl flow/clock_pins.tcl

$(STAMPS)/eco.stamp: $(STAMPS)/eco_clock2.stamp FORCE
	@scripts/content_stamp.sh $@ $< $(STAGE_COMMON) flow/eco.tcl flow/clock_pins.tcl

# Synthesis
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(STAMPS)/synth.stamp
	$(ORFS) clean_synth
	$(ORFS) $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Floorplan, power grid, placement
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.stamp $(BUILD)/1_synth.v
	$(RUN_STAGE) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

pdn: $(BUILD)/3_pdn.odb
$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.stamp $(BUILD)/2_floorplan.odb
	$(RUN_STAGE) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

gpl: $(BUILD)/4_gpl.odb
$(BUILD)/4_gpl.odb: $(STAMPS)/gpl.stamp $(BUILD)/3_pdn.odb
	$(RUN_STAGE) flow/global_place.tcl 2>&1 | tee $(LOGS)/4_gpl.log

place: $(BUILD)/4_place.odb
$(BUILD)/4_place.odb: $(STAMPS)/place.stamp $(BUILD)/4_gpl.odb
	$(RUN_STAGE) flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log

# Clock tree, global route, detailed route
cts: $(BUILD)/5_cts.odb
$(BUILD)/5_cts.odb: $(STAMPS)/cts.stamp $(BUILD)/4_place.odb
	$(RUN_STAGE) flow/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log

grt: $(BUILD)/5_grt.odb
$(BUILD)/5_grt.odb: $(STAMPS)/grt.stamp $(BUILD)/5_cts.odb
	$(RUN_STAGE) flow/route.tcl 2>&1 | tee $(LOGS)/5_grt.log

route: $(BUILD)/5_route.odb
$(BUILD)/5_route.odb: $(STAMPS)/route.stamp $(BUILD)/5_grt.odb
	$(RUN_STAGE) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_route.log

# ECO on the routed database, with extracted parasitics: first the clock
# leaves, routed, twice, then ports, slew, setup and hold
# A run that the router stops on pins without access point lists their nets,
# and the second run routes them again with the changed nets.
# $(1): part, $(2): output stem
define ECO_RUN
export ECO_PART=$(1); \
rm -f $(BUILD)/reports/$(2)_access_nets.txt; \
for attempt in 1 2; do \
	$(RUN_STAGE) flow/eco.tcl 2>&1 | tee $(LOGS)/$(2)_$$attempt.log && { cp $(LOGS)/$(2)_$$attempt.log $(LOGS)/$(2).log; exit 0; }; \
	[ -s $(BUILD)/reports/$(2)_access_nets.txt ] || exit 1; \
done; exit 1
endef

eco-clock: $(BUILD)/5_eco_clock.odb
$(BUILD)/5_eco_clock.odb: $(STAMPS)/eco_clock.stamp $(BUILD)/5_route.odb
	$(call ECO_RUN,clock,5_eco_clock)

eco-clock2: $(BUILD)/5_eco_clock2.odb
$(BUILD)/5_eco_clock2.odb: $(STAMPS)/eco_clock2.stamp $(BUILD)/5_eco_clock.odb
	$(call ECO_RUN,clock2,5_eco_clock2)

eco: $(BUILD)/5_eco.odb
$(BUILD)/5_eco.odb: $(STAMPS)/eco.stamp $(BUILD)/5_eco_clock2.odb
	$(call ECO_RUN,timing,5_eco)

# Passes after the timing part: flow/eco.tcl's timing part again, in a folder
# of its own where the previous database stands as the part's input, by a
# script that cuts parts of it out. A run that the router stops on pins
# without access point is repeated as in ECO_RUN.
# $(1): pass (hold or slew), $(2): input stem
define ECO_PASS
rm -rf $(BUILD)/eco_$(1) && mkdir -p $(BUILD)/eco_$(1)/reports $(LOGS)
cp $(BUILD)/$(2).odb $(BUILD)/eco_$(1)/5_eco_clock2.odb
for attempt in 1 2; do \
	PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(CURDIR)/$(BUILD)/eco_$(1) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
		$(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/eco_$(1).tcl 2>&1 | tee $(LOGS)/5_eco_$(1)_$$attempt.log \
		&& { cp $(LOGS)/5_eco_$(1)_$$attempt.log $(LOGS)/5_eco_$(1).log; exit 0; }; \
	[ -s $(BUILD)/eco_$(1)/reports/5_eco_access_nets.txt ] || exit 1; \
done; exit 1
cp $(BUILD)/eco_$(1)/5_eco.spef $(BUILD)/5_eco_$(1).spef
cp $(BUILD)/eco_$(1)/5_eco.odb $(BUILD)/5_eco_$(1).odb
endef

# Hold pass: hold on the routed wires, without the second slew and hold repair
$(STAMPS)/eco_hold.stamp: $(STAMPS)/eco.stamp FORCE
	@scripts/content_stamp.sh $@ $< $(STAGE_COMMON) flow/eco.tcl flow/clock_pins.tcl flow/eco_hold.tcl

eco-hold: $(BUILD)/5_eco_hold.odb
$(BUILD)/5_eco_hold.odb: $(STAMPS)/eco_hold.stamp $(BUILD)/5_eco.odb
	$(call ECO_PASS,hold,5_eco)

# Slew pass: the second slew and hold repair alone, with the pins still slow
# as extracted buffered at their drivers
$(STAMPS)/eco_slew.stamp: $(STAMPS)/eco_hold.stamp FORCE
	@scripts/content_stamp.sh $@ $< $(STAGE_COMMON) flow/eco.tcl flow/clock_pins.tcl flow/eco_slew.tcl

eco-slew: $(BUILD)/5_eco_slew.odb
$(BUILD)/5_eco_slew.odb: $(STAMPS)/eco_slew.stamp $(BUILD)/5_eco_hold.odb
	$(call ECO_PASS,slew,5_eco_hold)

# Threshold swaps in place on the failing setup paths of the repaired and
# routed database, with the repair stage's final extraction
$(STAMPS)/eco_vt.stamp: $(STAMPS)/eco_slew.stamp FORCE
	@scripts/content_stamp.sh $@ $< $(STAGE_COMMON) flow/eco_vt.tcl flow/eco_vt_apply.py

eco-vt: $(BUILD)/5_eco_vt.odb
$(BUILD)/5_eco_vt.odb: $(STAMPS)/eco_vt.stamp $(BUILD)/5_eco_slew.odb
	$(RUN_STAGE) flow/eco_vt.tcl 2>&1 | tee $(LOGS)/5_eco_vt.log

# The apply script must fail on a swap that loses a wire and on a swap that is
# not a threshold swap (tests/cases/eco_vt_apply), on the stage's own inputs.
# It needs a routed build and fails without one, or with an empty swap list.
ECO_VT_SWAPS := $(BUILD)/reports/5_eco_vt_swaps.txt
check-eco-vt-bad:
	@for file in $(BUILD)/5_eco.odb $(ECO_VT_SWAPS); do \
		[ -s $$file ] || { echo "ECO VT BAD FAIL: missing or empty $$file"; exit 1; }; \
	done
	mkdir -p $(LOGS) $(BUILD)/bad_eco_vt && rm -f $(BUILD)/bad_eco_vt/*
	! PROJECT_ROOT=$(CURDIR) $(OPENROAD) -python -no_init tests/cases/eco_vt_apply/lose_wire.py \
		$(BUILD)/5_eco.odb $(ECO_VT_SWAPS) $(BUILD)/bad_eco_vt/lost.odb > $(LOGS)/bad_eco_vt_lost.log 2>&1
	grep -q "nets lost their wires" $(LOGS)/bad_eco_vt_lost.log
	head -1 $(ECO_VT_SWAPS) | awk '{ print $$1, "BUFx2_ASAP7_75t_SL" }' > $(BUILD)/bad_eco_vt/kind.txt
	! $(OPENROAD) -python -no_init flow/eco_vt_apply.py \
		$(BUILD)/5_eco.odb $(BUILD)/bad_eco_vt/kind.txt $(BUILD)/bad_eco_vt/kind.odb > $(LOGS)/bad_eco_vt_kind.log 2>&1
	grep -q "is not a threshold swap" $(LOGS)/bad_eco_vt_kind.log
	! ls $(BUILD)/bad_eco_vt/*.odb 2>/dev/null
	@echo "ECO VT BAD PASS: the apply script stopped on a lost wire and on a swap of another cell"

# Floorplan and scan targets, on the placed design or another of the flow
FLOORPLAN_DATABASE ?= $(BUILD)/4_place.odb
check-floorplan: $(FLOORPLAN_DATABASE)
	$(PYTHON) scripts/check_floorplan.py $<

# The check must fail on a copy of the placed design with floorplan faults,
# and name each fault that tests/cases/bad_floorplan/expected.txt lists
check-floorplan-bad: $(FLOORPLAN_DATABASE)
	DATABASE=$< $(STAGE_ENV) $(OPENROAD) -no_init -exit tests/cases/bad_floorplan/break.tcl > $(LOGS)/bad_floorplan.log 2>&1
	! $(PYTHON) scripts/check_floorplan.py $(BUILD)/bad_floorplan.odb > $(LOGS)/bad_floorplan_check.log
	while read -r fault; do \
		grep -F -q -- "$$fault" $(LOGS)/bad_floorplan_check.log || { echo "not reported: $$fault"; exit 1; }; \
	done < tests/cases/bad_floorplan/expected.txt

# Layout picture of the placed design
picture: runs/lemur_bha_place.png
runs/lemur_bha_place.png: $(BUILD)/4_place.odb scripts/layout_picture.py
	DEF=$(BUILD)/4_place.def PNG=$@ FLOW_HOME=$(FLOW_HOME) klayout -zz -r scripts/layout_picture.py

# Own checks of targets that signoff does not measure
CHECK_DATABASE ?= $(BUILD)/4_place.odb
check-gated-share: $(CHECK_DATABASE)
	DATABASE=$< $(OPENROAD) -no_init -exit scripts/gated_share.tcl

check-vt-share: $(CHECK_DATABASE)
	DATABASE=$< $(OPENROAD) -no_init -exit scripts/vt_share.tcl

# Each own check must fail on its bad input
check-own-bad:
	! NETLIST=tests/cases/gated_share/mostly_ungated.v TOP=mostly_ungated FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) -no_init -exit scripts/gated_share.tcl > $(LOGS)/gated_share_bad.log 2>&1
	grep -q "GATED SHARE FAIL" $(LOGS)/gated_share_bad.log
	! NETLIST=tests/cases/vt_share/mostly_slvt.v TOP=mostly_slvt FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) -no_init -exit scripts/vt_share.tcl > $(LOGS)/vt_share_bad.log 2>&1
	grep -q "SLVT SHARE FAIL" $(LOGS)/vt_share_bad.log

# core_clk trunk record at each corner, on the routed database once it exists
# With CLOCK_SPEF_DIR set (sign-off's parasitics folder), each corner reads its SPEF.
CLOCK_DATABASE ?= $(BUILD)/5_route.odb
CLOCK_SPEF_DIR ?=
clock-record:
	mkdir -p $(BUILD)/reports
	status=0; for corner in SS TT FF; do \
		$(if $(CLOCK_SPEF_DIR),SPEF=$(CLOCK_SPEF_DIR)/$$corner.spef) \
		DATABASE=$(CLOCK_DATABASE) CORNER=$$corner PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
		REPORT=$(BUILD)/reports/clock_$$corner.txt $(OPENROAD) -no_init -exit scripts/clock_record.tcl \
		> $(LOGS)/clock_$$corner.log 2>&1 || status=1; \
		grep "^CLOCK" $(LOGS)/clock_$$corner.log || { echo "clock record at $$corner did not finish"; status=1; }; \
	done; exit $$status

# Sign-off of the block: the flow to GDS, the command, and the own checks of
# what it does not measure. Every part runs even when an earlier one fails.
signoff: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	status=0; \
	signoff run signoff/lemur_bha.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/lemur_bha || status=1; \
	$(MAKE) -k own-checks CHECK_DATABASE=$(BUILD)/6_final.odb CLOCK_DATABASE=$(BUILD)/6_final.odb \
		CLOCK_SPEF_DIR=build/signoff/lemur_bha/parasitics || status=1; \
	exit $$status

own-checks: check-floorplan check-gated-share check-vt-share clock-record check-scan-shift check-four-state

# The record must fail on a tree whose port gate 0 output is eight buffers late
check-clock-record-bad:
	mkdir -p $(LOGS) $(BUILD)/reports
	DATABASE=$(BUILD)/5_cts.odb OUTPUT=$(BUILD)/bad_clock.odb FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) -no_init -exit tests/cases/clock_record/break.tcl > $(LOGS)/clock_bad_break.log 2>&1
	! DATABASE=$(BUILD)/bad_clock.odb CORNER=FF PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
		REPORT=$(BUILD)/reports/clock_bad.txt $(OPENROAD) -no_init -exit scripts/clock_record.tcl \
		> $(LOGS)/clock_bad.log 2>&1
	grep "^CLOCK FF GATE_SPREAD FAIL" $(LOGS)/clock_bad.log

# Continuous integration: the README's test command
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
# The function checks run beside synthesis and global placement, on
# CI_FUNCTION_JOBS processes, since placement leaves cores idle in its serial
# parts. Their output follows once both have ended; either failing fails CI.
CI_FUNCTION_JOBS ?= 3
ci:
	mkdir -p $(LOGS)
	$(PYTHON) -m pytest -q model
	$(MAKE) check-four-state check-four-state-bad
	status=0; \
	signoff run signoff/lemur_bha.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) \
		--out build/signoff/ci_function > $(LOGS)/ci_function.log 2>&1 & function=$$!; \
	$(MAKE) gpl || status=1; \
	wait $$function || { echo "function checks failed"; status=1; }; \
	cat $(LOGS)/ci_function.log; \
	exit $$status
	$(MAKE) check-floorplan check-floorplan-bad check-gated-share check-vt-share check-own-bad \
		FLOORPLAN_DATABASE=$(BUILD)/4_gpl.odb CHECK_DATABASE=$(BUILD)/4_gpl.odb
	signoff run signoff/lemur_bha.toml --early $(BUILD)/4_gpl.odb -j $(SIGNOFF_JOBS) --out build/signoff/ci_early

clean:
	rm -rf $(BUILD)

include scripts/own_sims.mk
include flow/final.mk
