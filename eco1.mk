# ECO 1 on release 1.0: patched sources, the ECO layouts of both levels, their views and checks

ECO1_DIR = $(BUILD)/eco1
ECO1_SOURCE_DIR = $(ECO1_DIR)/src
ECO1_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch eco/cases.patch
ECO1_RELEASED = rtl tb tests model
TILE_ECO1_JSON = designs/cpr_tile_eco1.json
TOP_ECO1_JSON = designs/cpr_top_eco1.json
TILE_ECO1_DIR = $(BUILD)/cpr_tile_eco1
TOP_ECO1_DIR = $(BUILD)/cpr_top_eco1

.PHONY: eco1-sources synth-tile-eco1 synth-top-eco1 final-tile-eco1 final-top-eco1 views-tile-eco1 eco1-layouts

# Copy the released sources and apply the patches, whenever a patch or a released source changes
$(ECO1_DIR)/sources.sum: FORCE
	$(call digest,$(ECO1_PATCHES) $(shell git ls-files $(ECO1_RELEASED) 2>/dev/null),)

$(ECO1_DIR)/applied: $(ECO1_DIR)/sources.sum
	@echo "eco1: applying $(ECO1_PATCHES) to a copy of $(ECO1_RELEASED)"
	rm -rf $(ECO1_SOURCE_DIR) && mkdir -p $(ECO1_SOURCE_DIR)
	rsync -a --exclude __pycache__ --exclude .pytest_cache $(ECO1_RELEASED) $(ECO1_SOURCE_DIR)/
	for patch in $(ECO1_PATCHES); do \
	  grep -q '^--- ' $$patch || { echo "eco1: $$patch holds no change"; exit 1; }; \
	  patch -d $(ECO1_SOURCE_DIR) -p1 --forward --quiet --no-backup-if-mismatch < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	touch $@

eco1-sources: $(ECO1_DIR)/applied

# Synthesis of the patched RTL, which the ECO netlists are proved equal to
$(TILE_ECO1_DIR)/synth.sum: $(ECO1_DIR)/applied FORCE
	$(call digest,$(ECO1_DIR)/sources.sum $(TILE_ECO1_JSON) $(SYNTH_SCRIPT) tools/tools.mk flow/kit.mk constraints/cpr_tile.func.sdc,$(VT) $(DONT_USE_CELLS))

$(TILE_ECO1_DIR)/synth.v: $(TILE_ECO1_DIR)/synth.sum
	SYNTH_TOP=cpr_tile SYNTH_NETLIST=$@ SYNTH_FILES="$(call design_files,$(TILE_ECO1_JSON))" SYNTH_INCLUDES= \
	SYNTH_SDC=constraints/cpr_tile.func.sdc SYNTH_BLACKBOXES= MACRO_LIB_FILES= SYNTH_RESETS=rst_n SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH_RUN) > $(TILE_ECO1_DIR)/synth.log 2>&1 || { tail -20 $(TILE_ECO1_DIR)/synth.log; exit 1; }
	@grep -h "$(SYNTH_SUMMARY)" $(TILE_ECO1_DIR)/synth.log || true

$(TOP_ECO1_DIR)/synth.sum: $(ECO1_DIR)/applied FORCE
	$(call digest,$(ECO1_DIR)/sources.sum $(TOP_ECO1_JSON) $(SYNTH_SCRIPT) tools/tools.mk flow/kit.mk constraints/cpr_top.func.sdc $(SRAM_LIB),$(VT) $(DONT_USE_CELLS))

$(TOP_ECO1_DIR)/synth.v: $(TOP_ECO1_DIR)/synth.sum
	SYNTH_TOP=cpr_top SYNTH_NETLIST=$@ SYNTH_FILES="$(call design_files,$(TOP_ECO1_JSON))" SYNTH_INCLUDES= \
	SYNTH_SDC=constraints/cpr_top.func.sdc SYNTH_BLACKBOXES=cpr_tile MACRO_LIB_FILES="$(SRAM_LIB)" SYNTH_RESETS= \
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_RUN) > $(TOP_ECO1_DIR)/synth.log 2>&1 || { tail -20 $(TOP_ECO1_DIR)/synth.log; exit 1; }
	@grep -h "$(SYNTH_SUMMARY)" $(TOP_ECO1_DIR)/synth.log || true

synth-tile-eco1: $(TILE_ECO1_DIR)/synth.v
synth-top-eco1: $(TOP_ECO1_DIR)/synth.v

# One ECO layout stage: level, stage, folder, start, macro LEFs, macro Liberty
define eco1_stage
	@echo "layout: $(1) $(2)"
	LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(3) FINAL_FROM=eco1 ECO_START=$(4) ECO_START_DEF=$(basename $(4)).def SRAM_NAME=$(SRAM) \
	SDC_FILE=constraints/$(subst _eco1,,$(1)).func.sdc MACRO_LEF_FILES="$(5)" MACRO_LIB_FILES="$(6)" \
	$(PNR_RUN) flow/lib/stage.tcl 2>&1 | tee $(3)/$(2).log | grep --line-buffered "^stage:" || { tail -30 $(3)/$(2).log; exit 1; }
endef

# Tile: the ECO on the released routed tile, its final database, GDS and views
$(TILE_ECO1_DIR)/eco1.sum: $(cpr_tile_DIR)/final.sum FORCE
	$(call digest,$< flow/eco/eco.tcl flow/cpr_tile/setup.tcl flow/cpr_tile_eco1/setup.tcl flow/cpr_tile_eco1/eco1.tcl constraints/cpr_tile.func.sdc)
$(TILE_ECO1_DIR)/final.sum: $(TILE_ECO1_DIR)/eco1.sum FORCE
	$(call digest,$< flow/cpr_tile/final.tcl flow/cpr_tile_eco1/final.tcl)

$(TILE_ECO1_DIR)/eco1.odb: $(TILE_ECO1_DIR)/eco1.sum | $(cpr_tile_DIR)/final.odb
	@mkdir -p $(TILE_ECO1_DIR)/reports
	$(call eco1_stage,cpr_tile_eco1,eco1,$(TILE_ECO1_DIR),$(cpr_tile_DIR)/final.odb,,)
$(TILE_ECO1_DIR)/final.odb: $(TILE_ECO1_DIR)/final.sum | $(TILE_ECO1_DIR)/eco1.odb
	$(call eco1_stage,cpr_tile_eco1,final,$(TILE_ECO1_DIR),$(cpr_tile_DIR)/final.odb,,)

$(TILE_ECO1_DIR)/final.gds: $(TILE_ECO1_DIR)/final.odb scripts/merge_gds.py
	$(GDS_MERGE) $(TILE_ECO1_DIR)/final.def --tech $(KLAYOUT_TECH) --lef $(LEF_FILES) --cells $(CELL_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' -o $@

TILE_ECO1_VIEWS = $(TILE_ECO1_DIR)/views/cpr_tile.lef
TILE_ECO1_LIBS = $(TILE_ECO1_DIR)/views/cpr_tile_ss.lib $(TILE_ECO1_DIR)/views/cpr_tile_ff.lib
TILE_ECO1_TYPICAL_LIB = $(TILE_ECO1_DIR)/views/cpr_tile_tt.lib

$(TILE_ECO1_VIEWS) $(TILE_ECO1_LIBS) $(TILE_ECO1_TYPICAL_LIB) &: $(TILE_ECO1_DIR)/final.odb flow/cpr_tile/views.tcl flow/cpr_tile_eco1/views.tcl
	for corner in slow fast typical; do \
	  LEVEL=cpr_tile_eco1 STAGE=views VIEW_STAGE=final VIEW_CORNER=$$corner VIEW_TARGET=views-tile-eco1 BUILD_DIR=$(TILE_ECO1_DIR) \
	  SDC_FILE=constraints/cpr_tile.func.sdc MACRO_LEF_FILES= MACRO_LIB_FILES= \
	  $(PNR_RUN) flow/lib/stage.tcl 2>&1 | tee $(TILE_ECO1_DIR)/views_$$corner.log | grep --line-buffered "^stage:" || exit 1; \
	done

final-tile-eco1: $(TILE_ECO1_DIR)/final.gds
views-tile-eco1: $(TILE_ECO1_VIEWS) $(TILE_ECO1_LIBS) $(TILE_ECO1_TYPICAL_LIB)

# Top: the released top's routing guides, which its DEF lacks, then the ECO on that DEF with the ECO tile
TOP_ECO1_MACRO_LEFS = $(SRAM_LEF) $(TILE_ECO1_VIEWS)
TOP_ECO1_MACRO_LIBS = $(SRAM_LIB) $(TILE_ECO1_LIBS)

$(TOP_ECO1_DIR)/guides.sum: $(cpr_top_DIR)/final.sum FORCE
	$(call digest,$< flow/cpr_top_eco1/guides.tcl)
$(TOP_ECO1_DIR)/eco1.sum: $(TOP_ECO1_DIR)/guides.sum $(TILE_ECO1_DIR)/final.sum FORCE
	$(call digest,$(filter-out FORCE,$^) flow/eco/eco.tcl flow/cpr_top/setup.tcl flow/cpr_top_eco1/setup.tcl flow/cpr_top_eco1/eco1.tcl \
	  constraints/cpr_top.func.sdc)
$(TOP_ECO1_DIR)/final.sum: $(TOP_ECO1_DIR)/eco1.sum FORCE
	$(call digest,$< flow/cpr_top/final.tcl flow/cpr_top_eco1/final.tcl)

$(TOP_ECO1_DIR)/start.guide: $(TOP_ECO1_DIR)/guides.sum | $(cpr_top_DIR)/final.odb
	@mkdir -p $(TOP_ECO1_DIR)/reports
	$(call eco1_stage,cpr_top_eco1,guides,$(TOP_ECO1_DIR),$(cpr_top_DIR)/final.odb,$(SRAM_LEF) $(TILE_VIEWS),$(SRAM_LIB) $(TILE_LIBS))
$(TOP_ECO1_DIR)/eco1.odb: $(TOP_ECO1_DIR)/eco1.sum $(TOP_ECO1_DIR)/start.guide | $(TILE_ECO1_VIEWS) $(TILE_ECO1_LIBS)
	$(call eco1_stage,cpr_top_eco1,eco1,$(TOP_ECO1_DIR),$(cpr_top_DIR)/final.odb,$(TOP_ECO1_MACRO_LEFS),$(TOP_ECO1_MACRO_LIBS))
$(TOP_ECO1_DIR)/final.odb: $(TOP_ECO1_DIR)/final.sum | $(TOP_ECO1_DIR)/eco1.odb
	$(call eco1_stage,cpr_top_eco1,final,$(TOP_ECO1_DIR),$(cpr_top_DIR)/final.odb,$(TOP_ECO1_MACRO_LEFS),$(TOP_ECO1_MACRO_LIBS))

$(TOP_ECO1_DIR)/final.gds: $(TOP_ECO1_DIR)/final.odb scripts/merge_gds.py $(TILE_ECO1_DIR)/final.gds
	$(GDS_MERGE) $(TOP_ECO1_DIR)/final.def --tech $(KLAYOUT_TECH) --lef $(LEF_FILES) $(TOP_ECO1_MACRO_LEFS) \
	  --cells $(CELL_GDS) --blocks $(TILE_ECO1_DIR)/final.gds --allow-empty '$(GDS_ALLOW_EMPTY)' -o $@

final-top-eco1: $(TOP_ECO1_DIR)/final.gds
eco1-layouts: final-tile-eco1 views-tile-eco1 final-top-eco1

# The project's checks on the ECO layouts, with the patched sources' own tests, netlists and records
ECO1_VERIF_DIR = $(BUILD)/verif_eco1
ECO1_TESTS = $(ECO1_SOURCE_DIR)/tests
ECO1_ROUTED = VERIF_DIR=$(ECO1_VERIF_DIR) TILE_ROUTED=$(TILE_ECO1_DIR)/final.odb TOP_ROUTED=$(TOP_ECO1_DIR)/final.odb
ECO1_TILE_NETLIST = $(ECO1_VERIF_DIR)/cpr_tile/final.v
ECO1_TOP_NETLIST = $(ECO1_VERIF_DIR)/cpr_top/final.v

.PHONY: eco1-netlists scan-tile-eco1 scan-top-eco1 fourstate-eco1 sram-enables-eco1 sram-enables-netlist-eco1 \
        flat-timing-eco1 stage-table-eco1 clone-record-eco1 checks-tile-eco1 checks-top-eco1 handoff-eco1

eco1-netlists: $(ECO1_DIR)/applied
	$(MAKE) --no-print-directory netlist-tile netlist-top $(ECO1_ROUTED)

scan-tile-eco1: eco1-netlists
	python3 $(ECO1_TESTS)/scan/scan_shift.py $(ECO1_TILE_NETLIST) --top cpr_tile --chains 4 --work $(ECO1_VERIF_DIR)/scan_tile

scan-top-eco1: eco1-netlists
	python3 $(ECO1_TESTS)/scan/scan_shift.py $(ECO1_TOP_NETLIST) --top cpr_top --chains 8 --lower $(ECO1_TILE_NETLIST) \
	  --model rtl/models/fakeram7_64x256.sv --work $(ECO1_VERIF_DIR)/scan_top

fourstate-eco1: eco1-netlists
	@failed=""; \
	for top in cpr_tile cpr_top; do \
	  python3 $(ECO1_TESTS)/reset/reset_unknown.py --top $$top --rtl designs/$${top}_eco1.json --work $(ECO1_VERIF_DIR)/reset_rtl_$$top \
	    || failed="$$failed $$top-rtl"; \
	done; \
	python3 $(ECO1_TESTS)/reset/reset_unknown.py --top cpr_tile --netlist $(ECO1_TILE_NETLIST) --work $(ECO1_VERIF_DIR)/reset_tile \
	  || failed="$$failed tile"; \
	python3 $(ECO1_TESTS)/reset/reset_unknown.py --top cpr_top --netlist $(ECO1_TOP_NETLIST) --lower $(ECO1_TILE_NETLIST) \
	  --work $(ECO1_VERIF_DIR)/reset_top || failed="$$failed top"; \
	if [ -n "$$failed" ]; then echo "fourstate: FAIL on$$failed"; exit 1; fi; \
	echo "fourstate: PASS on the ECO's RTL and both ECO netlists"

sram-enables-eco1: $(ECO1_DIR)/applied
	python3 $(ECO1_TESTS)/sram/sram_enables.py --design $(TOP_ECO1_JSON) --work $(ECO1_VERIF_DIR)/sram_rtl

sram-enables-netlist-eco1: eco1-netlists
	python3 $(ECO1_TESTS)/sram/sram_enables.py --design $(TOP_ECO1_JSON) --netlist $(ECO1_TOP_NETLIST) --lower $(ECO1_TILE_NETLIST) \
	  --work $(ECO1_VERIF_DIR)/sram_netlist

flat-timing-eco1: eco1-netlists
	$(MAKE) --no-print-directory flat-timing $(ECO1_ROUTED)

stage-table-eco1:
	$(MAKE) --no-print-directory stage-table STAGE_DATABASE=$(TILE_ECO1_DIR)/final.odb STAGE_DIR=$(BUILD)/stage_eco1 \
	  STAGE_PARASITICS=$(BUILD)/signoff/cpr_tile_eco1/parasitics/SS.spef STAGE_RECORD=runs/stage_table_eco1.rst \
	  STAGE_VERIF_DIR=$(ECO1_VERIF_DIR) STAGE_KEY=stage-table-eco1

# The ECO places nothing anew, so its placed stage is the released tile's
clone-record-eco1: $(TILE_ECO1_DIR)/synth.v
	$(MAKE) --no-print-directory clone-record STAGE_DIR=$(BUILD)/stage_eco1 CLONE_FINAL_DATABASE=$(TILE_ECO1_DIR)/final.odb \
	  CLONE_FINAL_NETLIST=$(TILE_ECO1_DIR)/synth.v STAGE_PARASITICS=$(BUILD)/signoff/cpr_tile_eco1/parasitics/SS.spef \
	  CLONE_RECORD=runs/clone_record_eco1.rst

checks-tile-eco1: $(TILE_ECO1_DIR)/final.odb
	python3 scripts/check_utilization.py $(TILE_ECO1_DIR)/final.def --lef $(LEF_FILES) --target 0.62
	python3 scripts/check_slvt.py $(TILE_ECO1_DIR)/final.def --max 0.28
	python3 scripts/check_floorplan.py cpr_tile $(TILE_ECO1_DIR)/final.def --lef $(LEF_FILES)

checks-top-eco1: $(TOP_ECO1_DIR)/final.odb
	python3 scripts/check_channels.py $(TOP_ECO1_DIR)/final.def --lef $(TILE_ECO1_VIEWS) --max 10
	python3 scripts/check_slvt.py $(TOP_ECO1_DIR)/final.def --max 0.28
	python3 scripts/check_floorplan.py cpr_top $(TOP_ECO1_DIR)/final.def --lef $(LEF_FILES) $(SRAM_LEF) $(TILE_ECO1_VIEWS)

# Views of the ECO for chip integration, as make handoff writes those of release 1.0
handoff-eco1: $(TILE_ECO1_DIR)/final.gds $(TOP_ECO1_DIR)/final.gds views-tile-eco1 eco1-netlists
	rm -rf $(BUILD)/handoff_eco1 && mkdir -p $(BUILD)/handoff_eco1
	cp $(TILE_ECO1_VIEWS) $(TILE_ECO1_LIBS) $(TILE_ECO1_TYPICAL_LIB) $(BUILD)/handoff_eco1/
	for level in cpr_tile cpr_top; do \
	  cp $(BUILD)/$${level}_eco1/final.gds $(BUILD)/handoff_eco1/$$level.gds; \
	  cp $(ECO1_VERIF_DIR)/$$level/final.v $(BUILD)/handoff_eco1/$$level.v; \
	  for corner in SS TT FF; do cp $(ECO1_VERIF_DIR)/$$level/final.spef $(BUILD)/handoff_eco1/$${level}_$$corner.spef; done; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(BUILD)/handoff_eco1/; \
	done
	@ls $(BUILD)/handoff_eco1
	@echo "handoff: ECO 1 views in $(BUILD)/handoff_eco1"

# Sign-off of the ECO levels, the tile first since the top's levels check needs its verdict
.PHONY: signoff-tile-eco1 signoff-top-eco1
signoff-tile-eco1: $(TILE_ECO1_DIR)/final.gds views-tile-eco1 $(TILE_ECO1_DIR)/synth.v
	signoff run signoff/cpr_tile_eco1.toml $(SIGNOFF_FLAGS)

signoff-top-eco1: $(TOP_ECO1_DIR)/final.gds $(TOP_ECO1_DIR)/synth.v
	signoff run signoff/cpr_top_eco1.toml $(SIGNOFF_FLAGS)

# Sign-off's early checks of the ECO levels, on their synthesized netlists
.PHONY: early-tile-eco1 early-top-eco1
early-tile-eco1: $(TILE_ECO1_DIR)/synth.v
	signoff run signoff/cpr_tile_eco1.toml --early $(TILE_ECO1_DIR)/synth.v

early-top-eco1: $(TOP_ECO1_DIR)/synth.v
	signoff run signoff/cpr_top_eco1.toml --early $(TOP_ECO1_DIR)/synth.v

# Pictures of the changed areas, the ECO's cells and the nets on their pins highlighted
.PHONY: pictures-eco1
runs/cpr_tile_eco1_change.png: PICTURE_LEFS = $(LEF_FILES)
runs/cpr_tile_eco1_change.png: PICTURE_MARGIN = 4
runs/cpr_top_eco1_change.png: PICTURE_LEFS = $(LEF_FILES) $(SRAM_LEF) $(TILE_ECO1_VIEWS)
runs/cpr_top_eco1_change.png: PICTURE_MARGIN =
runs/cpr_%_eco1_change.png: $(BUILD)/cpr_%_eco1/final.def scripts/layout_picture.tcl
	PICTURE_LEVEL=cpr_$*_eco1 PICTURE_DEF=$< PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	PICTURE_CONGESTION=0 PICTURE_CELLS=$(BUILD)/cpr_$*_eco1/reports/eco1_cells.tsv PICTURE_MARGIN=$(PICTURE_MARGIN) \
	$(PICTURE_RUN) 2>&1 | grep "^picture:"

pictures-eco1: runs/cpr_tile_eco1_change.png runs/cpr_top_eco1_change.png

# The patched bench cases are generated: write them again from the patched model and generator, and compare
.PHONY: eco1-cases-check
eco1-cases-check: $(ECO1_DIR)/applied
	rm -rf $(ECO1_DIR)/cases_again && mkdir -p $(ECO1_DIR)/cases_again
	cd $(ECO1_SOURCE_DIR) && python3 tests/gen_cases.py --out $(abspath $(ECO1_DIR))/cases_again | tail -3
	@status=0; for case in $(ECO1_SOURCE_DIR)/tests/cases/*.hex; do \
	  cmp -s $$case $(ECO1_DIR)/cases_again/$$(basename $$case) || { echo "eco1: $$(basename $$case) differs from the generator's"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "eco1: the patched cases are those that the patched generator writes"

# Which of the release run's DRC windows hold the ECO's changed area, at both ECO levels: reads the window
# clips that make release leaves in build/release (the default draw and the draws of seeds 2 and 3), and those
# of the further tile draws of make eco1-drc-extra, whose seeds ECO1_TILE_EXTRA_SEEDS names
.PHONY: eco1-drc-windows eco1-drc-extra
ECO1_TILE_EXTRA_SEEDS ?=
ECO1_DRC_DRAWS = --draw default=$(BUILD)/release/$(1)/drc --draw seed-2=$(BUILD)/release/drc_$(1)_2/drc \
                 --draw seed-3=$(BUILD)/release/drc_$(1)_3/drc $(foreach seed,$(2),--draw seed-$(seed)=$(BUILD)/extra/drc_$(1)_$(seed)/drc)
eco1-drc-windows: scripts/eco_drc_windows.py
	{ echo ".. Generated by make eco1-drc-windows (scripts/eco_drc_windows.py) from the release run's DRC draws"; \
	  echo "   and the tile draws of seeds $(or $(ECO1_TILE_EXTRA_SEEDS),none) from make eco1-drc-extra."; \
	  echo; \
	  $${PYTHON_EXE:-python3} scripts/eco_drc_windows.py --level cpr_tile_eco1 --start $(cpr_tile_DIR)/final.def \
	    --eco $(TILE_ECO1_DIR)/final.def $(call ECO1_DRC_DRAWS,cpr_tile_eco1,$(ECO1_TILE_EXTRA_SEEDS)) && \
	  $${PYTHON_EXE:-python3} scripts/eco_drc_windows.py --level cpr_top_eco1 --start $(cpr_top_DIR)/final.def \
	    --eco $(TOP_ECO1_DIR)/final.def --tile-start $(cpr_tile_DIR)/final.def --tile-eco $(TILE_ECO1_DIR)/final.def \
	    $(call ECO1_DRC_DRAWS,cpr_top_eco1); } > $(BUILD)/eco1_drc_windows.rst
	mv $(BUILD)/eco1_drc_windows.rst runs/eco1_drc_windows.rst
	@echo "eco1-drc-windows: runs/eco1_drc_windows.rst"

# Further DRC draws of the ECO tile, one after another, beyond the release run's three
eco1-drc-extra: $(TILE_ECO1_DIR)/final.gds
	for seed in $(ECO1_TILE_EXTRA_SEEDS); do \
	  signoff run signoff/cpr_tile_eco1.toml --only drc --seed $$seed -j 3 --out $(BUILD)/extra/drc_cpr_tile_eco1_$$seed || exit 1; \
	done
