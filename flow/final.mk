# Final stage, GDS, hand-off views and the routed picture, included by the Makefile

VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_SPEFS := $(VIEW_CORNERS:%=$(VIEWS)/lemur_bha_%.spef)
VIEW_LIBS := $(VIEW_CORNERS:%=$(VIEWS)/lemur_bha_%.lib)

.PHONY: final gds views check-views check-views-bad picture-route

# Content stamps
$(STAMPS)/final.stamp: $(STAMPS)/eco_vt.stamp FORCE
	@scripts/content_stamp.sh $@ $< $(STAGE_COMMON) flow/final.tcl

$(STAMPS)/gds.stamp: FORCE
	@scripts/content_stamp.sh $@ scripts/stream_gds.sh

$(STAMPS)/views_physical.stamp: FORCE
	@scripts/content_stamp.sh $@ flow/views_physical.tcl

$(STAMPS)/views_timing.stamp: FORCE
	@scripts/content_stamp.sh $@ flow/views_timing.tcl constraints/func.sdc

# Filler, decap and the final database
final: $(BUILD)/6_final.odb
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(STAMPS)/final.stamp $(BUILD)/5_eco_vt.odb
	$(RUN_STAGE) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log

# GDS
gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(STAMPS)/gds.stamp $(BUILD)/6_final.def
	mkdir -p $(LOGS)
	FLOW_HOME=$(FLOW_HOME) scripts/stream_gds.sh $(BUILD)/6_final.def $@ 2>&1 | tee $(LOGS)/6_gds.log

# Hand-off views
views: $(VIEWS)/lemur_bha.gds $(VIEWS)/lemur_bha.v $(VIEWS)/lemur_bha.lef $(VIEW_SPEFS) $(VIEW_LIBS) \
	$(VIEWS)/func.sdc $(VIEWS)/shift.sdc
	$(MAKE) --no-print-directory check-views VIEWS_FOLDER=$(VIEWS)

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

# Every view present and not empty, every timing model with the block's cell
# and its arcs, and the abstract obstructed over the whole outline on each
# metal layer that it obstructs
VIEWS_FOLDER ?= $(VIEWS)
VIEW_FILES := lemur_bha.gds lemur_bha.v lemur_bha.lef $(VIEW_CORNERS:%=lemur_bha_%.spef) \
	$(VIEW_CORNERS:%=lemur_bha_%.lib) func.sdc shift.sdc
check-views:
	status=0; \
	for view in $(VIEW_FILES); do \
		[ -s $(VIEWS_FOLDER)/$$view ] || { echo "missing or empty: $(VIEWS_FOLDER)/$$view"; status=1; }; \
	done; \
	for corner in $(VIEW_CORNERS); do \
		model=$(VIEWS_FOLDER)/lemur_bha_$$corner.lib; \
		[ -s $$model ] || continue; \
		grep -Eq '^\s*cell\s*\(\s*"?lemur_bha"?\s*\)' $$model || { echo "no cell lemur_bha in $$model"; status=1; }; \
		grep -Eq '^\s*timing\s*\(' $$model || { echo "no timing arcs in $$model"; status=1; }; \
	done; \
	lef=$(VIEWS_FOLDER)/lemur_bha.lef; \
	if [ -s $$lef ]; then \
		awk '$$1 == "SIZE" { width = $$2 + 0; height = $$4 + 0 } \
			$$1 == "OBS" { inside = 1 } \
			inside && $$1 == "LAYER" { layer = ($$2 ~ /^M[0-9]$$/) ? $$2 : ""; if (layer != "" && !(layer in full)) full[layer] = 0 } \
			inside && $$1 == "RECT" && layer != "" && $$2 + 0 == 0 && $$3 + 0 == 0 && $$4 + 0 == width && $$5 + 0 == height { full[layer] = 1 } \
			END { count = 0; for (layer in full) { count++; if (!full[layer]) { print "obstruction short of the outline on " layer " in " FILENAME; bad = 1 } } \
				if (count == 0) { print "no metal obstruction in " FILENAME; bad = 1 } exit bad }' $$lef || status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "VIEWS PASS: $(words $(VIEW_FILES)) views in $(VIEWS_FOLDER)"; \
	else echo "VIEWS FAIL: $(VIEWS_FOLDER)"; fi; \
	exit $$status

# The check must fail on a folder of empty views whose TT model has the cell
# but no arcs and whose abstract leaves a strip of M2 open
check-views-bad:
	rm -rf $(BUILD)/bad_views && mkdir -p $(BUILD)/bad_views $(LOGS)
	cd $(BUILD)/bad_views && touch $(VIEW_FILES)
	printf 'library (lemur_bha_TT) {\n  cell (lemur_bha) {\n    area : 1.0;\n  }\n}\n' > $(BUILD)/bad_views/lemur_bha_TT.lib
	printf 'MACRO lemur_bha\n  SIZE 218.97 BY 208.44 ;\n  OBS\n    LAYER M1 ;\n     RECT  0 0 218.97 208.44 ;\n    LAYER M2 ;\n     RECT  0 0 218.97 207.959 ;\n  END\nEND lemur_bha\n' > $(BUILD)/bad_views/lemur_bha.lef
	! $(MAKE) --no-print-directory check-views VIEWS_FOLDER=$(BUILD)/bad_views > $(LOGS)/bad_views.log 2>&1
	grep -q "missing or empty: .*/lemur_bha.gds" $(LOGS)/bad_views.log
	grep -q "no timing arcs in .*/lemur_bha_TT.lib" $(LOGS)/bad_views.log
	grep -q "obstruction short of the outline on M2 in .*/lemur_bha.lef" $(LOGS)/bad_views.log
	! grep -q "obstruction short of the outline on M1" $(LOGS)/bad_views.log
	grep -q "VIEWS FAIL" $(LOGS)/bad_views.log

# Routed layout picture
# The picture script would draw filler and decap as logic, so they are left
# out of its copy of the DEF.
picture-route: runs/lemur_bha_route.png
runs/lemur_bha_route.png: $(BUILD)/6_final.def scripts/layout_picture.py
	grep -v -E '^ *- [^ ]+ (FILLER|DECAP)' $< > $(BUILD)/6_final_cells.def
	DEF=$(BUILD)/6_final_cells.def PNG=$@ FLOW_HOME=$(FLOW_HOME) klayout -zz -r scripts/layout_picture.py
