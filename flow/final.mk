# Final stage, GDS, hand-off views and the routed picture, included by the Makefile

VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_SPEFS := $(VIEW_CORNERS:%=$(VIEWS)/lemur_bha_%.spef)
VIEW_LIBS := $(VIEW_CORNERS:%=$(VIEWS)/lemur_bha_%.lib)

.PHONY: final gds views picture-route

# Content stamps
$(STAMPS)/final.stamp: $(STAMPS)/route.stamp FORCE
	@scripts/content_stamp.sh $@ $< $(STAGE_COMMON) flow/final.tcl

$(STAMPS)/gds.stamp: FORCE
	@scripts/content_stamp.sh $@ scripts/stream_gds.sh

$(STAMPS)/views_physical.stamp: FORCE
	@scripts/content_stamp.sh $@ flow/views_physical.tcl

$(STAMPS)/views_timing.stamp: FORCE
	@scripts/content_stamp.sh $@ flow/views_timing.tcl constraints/func.sdc

# Filler, decap and the final database
final: $(BUILD)/6_final.odb
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(STAMPS)/final.stamp $(BUILD)/5_route.odb
	$(RUN_STAGE) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log

# GDS
gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(STAMPS)/gds.stamp $(BUILD)/6_final.def
	mkdir -p $(LOGS)
	FLOW_HOME=$(FLOW_HOME) scripts/stream_gds.sh $(BUILD)/6_final.def $@ 2>&1 | tee $(LOGS)/6_gds.log

# Hand-off views
views: $(VIEWS)/lemur_bha.gds $(VIEWS)/lemur_bha.v $(VIEWS)/lemur_bha.lef $(VIEW_SPEFS) $(VIEW_LIBS) \
	$(VIEWS)/func.sdc $(VIEWS)/shift.sdc

$(VIEWS)/lemur_bha.gds: $(BUILD)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/lemur_bha.v: $(BUILD)/6_final.v
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/%.sdc: constraints/%.sdc
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/lemur_bha.lef $(VIEW_SPEFS) &: $(STAMPS)/views_physical.stamp $(BUILD)/6_final.odb
	$(RUN_STAGE) flow/views_physical.tcl 2>&1 | tee $(LOGS)/6_views_physical.log

# One session a corner
$(VIEWS)/lemur_bha_%.lib: $(VIEWS)/lemur_bha_%.spef $(STAMPS)/views_timing.stamp
	export VIEW_CORNER=$* && $(RUN_STAGE) flow/views_timing.tcl 2>&1 | tee $(LOGS)/6_views_$*.log

# Routed layout picture
# The picture script would draw filler and decap as logic, so they are left
# out of its copy of the DEF.
picture-route: runs/lemur_bha_route.png
runs/lemur_bha_route.png: $(BUILD)/6_final.def scripts/layout_picture.py
	grep -v -E '^ *- [^ ]+ (FILLER|DECAP)' $< > $(BUILD)/6_final_cells.def
	DEF=$(BUILD)/6_final_cells.def PNG=$@ FLOW_HOME=$(FLOW_HOME) klayout -zz -r scripts/layout_picture.py
