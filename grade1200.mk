# Speed grade 1200: release 1.1's sources at 833 ps, synthesized and laid out anew at both levels

GRADE_DIR = $(BUILD)/grade1200
GRADE_SOURCE_DIR = $(GRADE_DIR)/src
GRADE_PATCHES = $(sort $(wildcard grade1200/*.patch))
TILE_GRADE_JSON = designs/cpr_tile_1200.json
TOP_GRADE_JSON = designs/cpr_top_1200.json
TILE_GRADE_DIR = $(BUILD)/cpr_tile_1200
TOP_GRADE_DIR = $(BUILD)/cpr_top_1200

# Threshold flavours: synthesis maps to LVT and RVT as for release 1.1; layout also reads SLVT, which its stages
# keep out until the step that is allowed to use it
GRADE_SYNTH_VT = LVT RVT
GRADE_VT = LVT RVT SLVT
GRADE_DONT_USE = $(DONT_USE_CELLS) *_ASAP7_75t_SL
grade_env = LIB_FILES="$(foreach vt,$(1),$(call slow_libs,$(vt)))" \
            FAST_LIB_FILES="$(foreach vt,$(1),$(call fast_libs,$(vt)))" \
            TYPICAL_LIB_FILES="$(foreach vt,$(1),$(call typical_libs,$(vt)))" \
            LEF_FILES="$(TECH_LEF) $(foreach vt,$(1),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)" \
            VT_TAGS="$(foreach vt,$(1),$(call vt_tag,$(vt)))" PRIMARY_TAG=$(call vt_tag,$(firstword $(1)))
# Layout of the grade runs on 7 threads, so that it fits beside release 1.0's layout on 8, and repeats exactly
GRADE_PNR_THREADS = 7

GRADE_LEF_FILES = $(TECH_LEF) $(foreach vt,$(GRADE_VT),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
GRADE_CELL_GDS = $(foreach vt,$(GRADE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

.PHONY: grade-sources synth-tile-1200 synth-top-1200 final-tile-1200 final-top-1200 views-tile-1200 grade-layouts

# Copy release 1.1's sources and apply the grade's own patches, whenever one of them changes
$(GRADE_DIR)/sources.sum: $(ECO1_DIR)/applied FORCE
	$(call digest,$(ECO1_DIR)/sources.sum $(GRADE_PATCHES),)

$(GRADE_DIR)/applied: $(GRADE_DIR)/sources.sum
	@echo "grade: copying release 1.1's sources$(if $(GRADE_PATCHES), and applying $(GRADE_PATCHES))"
	rm -rf $(GRADE_SOURCE_DIR) && mkdir -p $(GRADE_SOURCE_DIR)
	rsync -a --exclude __pycache__ --exclude .pytest_cache $(ECO1_SOURCE_DIR)/ $(GRADE_SOURCE_DIR)/
	for patch in $(GRADE_PATCHES); do \
	  patch -d $(GRADE_SOURCE_DIR) -p1 --forward --quiet --no-backup-if-mismatch < $$patch || { echo "grade: $$patch does not apply"; exit 1; }; \
	done
	touch $@

grade-sources: $(GRADE_DIR)/applied

# Synthesis at 833 ps, in the flavours of release 1.1
$(TILE_GRADE_DIR)/synth.sum: $(GRADE_DIR)/applied FORCE
	$(call digest,$(GRADE_DIR)/sources.sum $(TILE_GRADE_JSON) $(SYNTH_SCRIPT) tools/tools.mk flow/kit.mk constraints/cpr_tile_1200.func.sdc,$(GRADE_SYNTH_VT) $(DONT_USE_CELLS))

$(TILE_GRADE_DIR)/synth.v: $(TILE_GRADE_DIR)/synth.sum
	@echo "synthesis: cpr_tile_1200"
	@$(call grade_env,$(GRADE_SYNTH_VT)) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	SYNTH_TOP=cpr_tile SYNTH_NETLIST=$@ SYNTH_FILES="$(call design_files,$(TILE_GRADE_JSON))" SYNTH_INCLUDES= \
	SYNTH_SDC=constraints/cpr_tile_1200.func.sdc SYNTH_BLACKBOXES= MACRO_LIB_FILES= SYNTH_RESETS=rst_n SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH_RUN) > $(TILE_GRADE_DIR)/synth.log 2>&1 || { tail -20 $(TILE_GRADE_DIR)/synth.log; exit 1; }
	@grep -h "$(SYNTH_SUMMARY)" $(TILE_GRADE_DIR)/synth.log || true

$(TOP_GRADE_DIR)/synth.sum: $(GRADE_DIR)/applied FORCE
	$(call digest,$(GRADE_DIR)/sources.sum $(TOP_GRADE_JSON) $(SYNTH_SCRIPT) tools/tools.mk flow/kit.mk constraints/cpr_top_1200.func.sdc $(SRAM_LIB),$(GRADE_SYNTH_VT) $(DONT_USE_CELLS))

$(TOP_GRADE_DIR)/synth.v: $(TOP_GRADE_DIR)/synth.sum
	@echo "synthesis: cpr_top_1200"
	@$(call grade_env,$(GRADE_SYNTH_VT)) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	SYNTH_TOP=cpr_top SYNTH_NETLIST=$@ SYNTH_FILES="$(call design_files,$(TOP_GRADE_JSON))" SYNTH_INCLUDES= \
	SYNTH_SDC=constraints/cpr_top_1200.func.sdc SYNTH_BLACKBOXES=cpr_tile MACRO_LIB_FILES="$(SRAM_LIB)" SYNTH_RESETS= \
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_RUN) > $(TOP_GRADE_DIR)/synth.log 2>&1 || { tail -20 $(TOP_GRADE_DIR)/synth.log; exit 1; }
	@grep -h "$(SYNTH_SUMMARY)" $(TOP_GRADE_DIR)/synth.log || true

synth-tile-1200: $(TILE_GRADE_DIR)/synth.v
synth-top-1200: $(TOP_GRADE_DIR)/synth.v

# Tile views that the grade's top reads; GRADE_TOP_TILE_DIR may name another tile's build folder for a trial
GRADE_TOP_TILE_DIR ?= $(TILE_GRADE_DIR)
TILE_GRADE_VIEWS = $(TILE_GRADE_DIR)/views/cpr_tile.lef
TILE_GRADE_LIBS = $(TILE_GRADE_DIR)/views/cpr_tile_ss.lib $(TILE_GRADE_DIR)/views/cpr_tile_ff.lib
TILE_GRADE_TYPICAL_LIB = $(TILE_GRADE_DIR)/views/cpr_tile_tt.lib
TOP_GRADE_MACRO_LEFS = $(SRAM_LEF) $(GRADE_TOP_TILE_DIR)/views/cpr_tile.lef
TOP_GRADE_MACRO_LIBS = $(SRAM_LIB) $(GRADE_TOP_TILE_DIR)/views/cpr_tile_ss.lib $(GRADE_TOP_TILE_DIR)/views/cpr_tile_ff.lib

# Layout stages of both grade levels, each restarted when its script or an earlier stage changes.
# level, folder, macro LEFs, macro Liberty, stage that final takes
GRADE_STAGES = floorplan gplace place cts route eco final
cpr_tile_1200_FINAL_FROM ?= route
cpr_top_1200_FINAL_FROM ?= eco

define grade_rules
$(2)/floorplan.sum: $(2)/synth.sum $(3) $(4) FORCE
	$$(call digest,$$< flow/lib/*.tcl flow/$(1)/setup.tcl flow/grade1200/*.tcl flow/$(1)/floorplan.tcl $(wildcard flow/$(1)/pins.tcl) flow/$(subst _1200,,$(1))/*.tcl constraints/$(1).func.sdc $(3) $(4),$(GRADE_VT) $(GRADE_DONT_USE))
$(2)/gplace.sum: $(2)/floorplan.sum FORCE
	$$(call digest,$$< flow/$(1)/gplace.tcl)
$(2)/place.sum: $(2)/gplace.sum FORCE
	$$(call digest,$$< flow/$(1)/place.tcl)
$(2)/cts.sum: $(2)/place.sum FORCE
	$$(call digest,$$< flow/$(1)/cts.tcl)
$(2)/route.sum: $(2)/cts.sum FORCE
	$$(call digest,$$< flow/$(1)/route.tcl)
$(2)/eco.sum: $(2)/route.sum FORCE
	$$(call digest,$$< flow/$(1)/eco.tcl)
$(2)/final.sum: $(2)/$$($(1)_FINAL_FROM).sum FORCE
	$$(call digest,$$< flow/$(1)/final.tcl,$$($(1)_FINAL_FROM))

$(2)/floorplan.odb: $(2)/floorplan.sum | $(2)/synth.v
$(2)/gplace.odb: $(2)/gplace.sum | $(2)/floorplan.odb
$(2)/place.odb: $(2)/place.sum | $(2)/gplace.odb
$(2)/cts.odb: $(2)/cts.sum | $(2)/place.odb
$(2)/route.odb: $(2)/route.sum | $(2)/cts.odb
$(2)/eco.odb: $(2)/eco.sum | $(2)/route.odb
$(2)/final.odb: $(2)/final.sum | $(2)/$$($(1)_FINAL_FROM).odb

$(foreach stage,$(GRADE_STAGES),$(2)/$(stage).odb): PNR_THREADS = $(GRADE_PNR_THREADS)
$(foreach stage,$(GRADE_STAGES),$(2)/$(stage).odb):
	@echo "layout: $(1) $$(basename $$(notdir $$@))"
	@mkdir -p $(2)/reports
	@$(call grade_env,$(GRADE_VT)) DONT_USE_CELLS="$(GRADE_DONT_USE)" \
	LEVEL=$(1) STAGE=$$(basename $$(notdir $$@)) BUILD_DIR=$(2) FINAL_FROM=$$($(1)_FINAL_FROM) \
	SDC_FILE=constraints/$(1).func.sdc MACRO_LEF_FILES="$(3)" MACRO_LIB_FILES="$(4)" \
	$$(PNR_RUN) flow/lib/stage.tcl 2>&1 | tee $$(basename $$@).log | grep --line-buffered "^stage:" || { tail -30 $$(basename $$@).log; exit 1; }
endef

$(eval $(call grade_rules,cpr_tile_1200,$(TILE_GRADE_DIR),,))
$(eval $(call grade_rules,cpr_top_1200,$(TOP_GRADE_DIR),$(TOP_GRADE_MACRO_LEFS),$(TOP_GRADE_MACRO_LIBS)))

$(foreach stage,$(GRADE_STAGES),$(stage)-tile-1200): %-tile-1200: $(TILE_GRADE_DIR)/%.odb
$(foreach stage,$(GRADE_STAGES),$(stage)-top-1200): %-top-1200: $(TOP_GRADE_DIR)/%.odb

# Failing paths of a grade tile layout by stage, with the RVT cells on them and the SLVT cells they would need:
# a placement on estimated wires, or a routed stage with PATHS_PARASITICS naming its SPEF (empty: extract)
PATHS_STAGE ?= place
PATHS_DATABASE ?= $(TILE_GRADE_DIR)/$(PATHS_STAGE).odb
PATHS_PARASITICS ?= $(if $(filter floorplan gplace place,$(PATHS_STAGE)),placement,)
PATHS_DIR ?= $(BUILD)/paths_1200/$(PATHS_STAGE)

.PHONY: stage-paths-1200
stage-paths-1200: PNR_THREADS = 4
stage-paths-1200:
	@mkdir -p $(PATHS_DIR)
	@$(call grade_env,$(GRADE_VT)) DONT_USE_CELLS="$(GRADE_DONT_USE)" SDC_FILE=constraints/cpr_tile_1200.func.sdc \
	MACRO_LEF_FILES= MACRO_LIB_FILES= PATHS_DATABASE=$(PATHS_DATABASE) PATHS_PARASITICS=$(PATHS_PARASITICS) \
	PATHS_TABLE=$(PATHS_DIR)/paths.tsv $(PNR_RUN) scripts/stage_paths.tcl 2>&1 | tee $(PATHS_DIR)/paths.log \
	  | grep --line-buffered "^stage-paths:" || { tail -20 $(PATHS_DIR)/paths.log; exit 1; }
	@grep -q "^stage-paths: wrote" $(PATHS_DIR)/paths.log || { echo "stage-paths: FAIL, no table written"; exit 1; }
	python3 scripts/stage_paths.py $(PATHS_DIR)/paths.tsv --lib-dir $(KIT_LIB_DIR) -o $(PATHS_DIR)/summary.tsv

# Failing paths of a grade top's stage by class
CLASSES_STAGE ?= place
CLASSES_DIR ?= $(BUILD)/paths_1200/top_$(CLASSES_STAGE)
CLASSES_SPEF ?= $(BUILD)/signoff/cpr_top_1200/parasitics/SS.spef

.PHONY: path-classes-1200
path-classes-1200: PNR_THREADS = 4
path-classes-1200:
	@mkdir -p $(CLASSES_DIR)
	@$(call grade_env,$(GRADE_VT)) DONT_USE_CELLS="$(GRADE_DONT_USE)" SDC_FILE=constraints/cpr_top_1200.func.sdc \
	MACRO_LEF_FILES="$(TOP_GRADE_MACRO_LEFS)" MACRO_LIB_FILES="$(TOP_GRADE_MACRO_LIBS)" \
	CLASSES_DATABASE=$(TOP_GRADE_DIR)/$(CLASSES_STAGE).odb CLASSES_TABLE=$(CLASSES_DIR)/classes.tsv CLASSES_SPEF=$(CLASSES_SPEF) \
	$(PNR_RUN) scripts/path_classes.tcl 2>&1 | tee $(CLASSES_DIR)/classes.log | grep --line-buffered "^path-classes:" \
	  || { tail -20 $(CLASSES_DIR)/classes.log; exit 1; }
	@grep -q "^path-classes: .* wrote" $(CLASSES_DIR)/classes.log || { echo "path-classes: FAIL, no table written"; exit 1; }

# GDS of both grade levels, in every flavour that layout may place
$(TILE_GRADE_DIR)/final.gds: $(TILE_GRADE_DIR)/final.odb scripts/merge_gds.py
	$(GDS_MERGE) $(TILE_GRADE_DIR)/final.def --tech $(KLAYOUT_TECH) --lef $(GRADE_LEF_FILES) --cells $(GRADE_CELL_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' -o $@

$(TOP_GRADE_DIR)/final.gds: $(TOP_GRADE_DIR)/final.odb scripts/merge_gds.py $(GRADE_TOP_TILE_DIR)/final.gds
	$(GDS_MERGE) $(TOP_GRADE_DIR)/final.def --tech $(KLAYOUT_TECH) --lef $(GRADE_LEF_FILES) $(TOP_GRADE_MACRO_LEFS) \
	  --cells $(GRADE_CELL_GDS) --blocks $(GRADE_TOP_TILE_DIR)/final.gds --allow-empty '$(GDS_ALLOW_EMPTY)' -o $@

final-tile-1200: $(TILE_GRADE_DIR)/final.gds
final-top-1200: $(TOP_GRADE_DIR)/final.gds

# Views of the grade tile for its top, one corner a session
$(TILE_GRADE_VIEWS) $(TILE_GRADE_LIBS) $(TILE_GRADE_TYPICAL_LIB): PNR_THREADS = $(GRADE_PNR_THREADS)
$(TILE_GRADE_VIEWS) $(TILE_GRADE_LIBS) $(TILE_GRADE_TYPICAL_LIB) &: $(TILE_GRADE_DIR)/final.odb flow/cpr_tile/views.tcl flow/cpr_tile_1200/views.tcl
	@for corner in slow fast typical; do \
	  echo "views: cpr_tile_1200 $$corner"; \
	  $(call grade_env,$(GRADE_VT)) DONT_USE_CELLS="$(GRADE_DONT_USE)" \
	  LEVEL=cpr_tile_1200 STAGE=views VIEW_STAGE=final VIEW_CORNER=$$corner VIEW_TARGET=views-tile-1200 BUILD_DIR=$(TILE_GRADE_DIR) \
	  SDC_FILE=constraints/cpr_tile_1200.func.sdc MACRO_LEF_FILES= MACRO_LIB_FILES= \
	  $(PNR_RUN) flow/lib/stage.tcl 2>&1 | tee $(TILE_GRADE_DIR)/views_$$corner.log | grep --line-buffered "^stage:" || exit 1; \
	done

views-tile-1200: $(TILE_GRADE_VIEWS) $(TILE_GRADE_LIBS) $(TILE_GRADE_TYPICAL_LIB)
grade-layouts: final-tile-1200 views-tile-1200 final-top-1200

# Sign-off of the grade levels, the tile first since the top's levels check needs its verdict
.PHONY: signoff-tile-1200 signoff-top-1200 early-tile-1200 early-top-1200
signoff-tile-1200: $(TILE_GRADE_DIR)/final.gds views-tile-1200 $(TILE_GRADE_DIR)/synth.v
	signoff run signoff/cpr_tile_1200.toml $(SIGNOFF_FLAGS)

signoff-top-1200: $(TOP_GRADE_DIR)/final.gds $(TOP_GRADE_DIR)/synth.v
	signoff run signoff/cpr_top_1200.toml $(SIGNOFF_FLAGS)

# Sign-off's early checks of the grade levels: the placed tile, and the top's synthesized netlist
early-tile-1200: $(TILE_GRADE_DIR)/gplace.odb
	python3 scripts/check_floorplan.py cpr_tile $(TILE_GRADE_DIR)/gplace.def --lef $(GRADE_LEF_FILES) $(TILE_GRADE_SETUP)
	signoff run signoff/cpr_tile_1200.toml --early $(TILE_GRADE_DIR)/gplace.def

early-top-1200: $(TOP_GRADE_DIR)/synth.v
	signoff run signoff/cpr_top_1200.toml --early $(TOP_GRADE_DIR)/synth.v

# Feed points of the grade top's supply under its bumps
power-sources-1200: $(TOP_GRADE_DIR)/final.odb
	python3 scripts/power_sources.py $(TOP_GRADE_DIR)/final.def --pitch $(BUMP_PITCH) -o signoff/cpr_top_1200.power.toml

# Configuration commits in mid-traffic: release 1.1's RTL and the grade's give the same value at every output
# port on every edge, and release 1.1's testbench passes the case on both
.PHONY: grade-config-case
grade-config-case: $(ECO1_DIR)/applied $(GRADE_DIR)/applied
	python3 tests/grade1200/config_commits.py --work $(BUILD)/grade_case

# Project checks on the grade's final layouts: utilization, SLVT share, floorplan, scan chains, channels, and the
# top's pins at release 1.1's places
TILE_GRADE_SETUP = --setup flow/cpr_tile/setup.tcl flow/cpr_tile_1200/setup.tcl
TOP_GRADE_SETUP = --setup flow/cpr_top/setup.tcl flow/cpr_top_1200/setup.tcl
.PHONY: checks-tile-1200 checks-top-1200
checks-tile-1200: $(TILE_GRADE_DIR)/final.odb
	python3 scripts/check_utilization.py $(TILE_GRADE_DIR)/place.def --lef $(GRADE_LEF_FILES) --target 0.62
	python3 scripts/check_slvt.py $(TILE_GRADE_DIR)/place.def --max 0.28
	python3 scripts/check_slvt.py $(TILE_GRADE_DIR)/final.def --max 0.28
	python3 scripts/check_floorplan.py cpr_tile $(TILE_GRADE_DIR)/final.def --lef $(GRADE_LEF_FILES) $(TILE_GRADE_SETUP)

checks-top-1200: $(TOP_GRADE_DIR)/final.odb $(TOP_ECO1_DIR)/final.odb
	python3 scripts/pin_moves.py $(TOP_ECO1_DIR)/final.def $(TOP_GRADE_DIR)/final.def
	python3 scripts/check_channels.py $(TOP_GRADE_DIR)/final.def --lef $(TILE_GRADE_VIEWS) --max 10
	python3 scripts/check_slvt.py $(TOP_GRADE_DIR)/place.def --max 0.28
	python3 scripts/check_slvt.py $(TOP_GRADE_DIR)/final.def --max 0.28
	python3 scripts/check_floorplan.py cpr_top $(TOP_GRADE_DIR)/final.def --lef $(GRADE_LEF_FILES) $(SRAM_LEF) $(TILE_GRADE_VIEWS) \
	  $(TOP_GRADE_SETUP)

# Stage table and cloning record of the grade tile, at 833 ps, on sign-off's parasitics of its final layout
.PHONY: stage-table-1200 clone-record-1200
GRADE_RECORD_ARGS = VT="$(GRADE_VT)" STAGE_DIR=$(BUILD)/stage_1200 STAGE_SDC=constraints/cpr_tile_1200.func.sdc \
                    STAGE_PARASITICS=$(BUILD)/signoff/cpr_tile_1200/parasitics/SS.spef

stage-table-1200:
	$(MAKE) --no-print-directory stage-table $(GRADE_RECORD_ARGS) STAGE_DATABASE=$(TILE_GRADE_DIR)/final.odb \
	  STAGE_RECORD=runs/stage_table_1200.rst STAGE_VERIF_DIR=$(GRADE_VERIF_DIR) \
	  STAGE_TOP_SDC=constraints/cpr_top_1200.func.sdc STAGE_KEY=stage-table-1200

clone-record-1200: $(TILE_GRADE_DIR)/synth.v
	$(MAKE) --no-print-directory clone-record $(GRADE_RECORD_ARGS) CLONE_PLACE_DATABASE=$(TILE_GRADE_DIR)/place.odb \
	  CLONE_PLACE_NETLIST=$(TILE_GRADE_DIR)/synth.v CLONE_FINAL_DATABASE=$(TILE_GRADE_DIR)/final.odb \
	  CLONE_FINAL_NETLIST=$(TILE_GRADE_DIR)/synth.v CLONE_RECORD=runs/clone_record_1200.rst

# The grade top's via cuts nearest the cuts of its tile copies, read from both final DEFs; it reports distances
# and judges nothing, since sign-off's DRC holds the rules
.PHONY: edge-cuts-1200
edge-cuts-1200: $(TILE_GRADE_DIR)/final.gds $(TOP_GRADE_DIR)/final.gds
	$${PYTHON_EXE:-python3} scripts/edge_cuts.py --tile $(TILE_GRADE_DIR)/final.def --top $(TOP_GRADE_DIR)/final.def

# The project's checks on the grade's final layouts, with the grade's own copy of the tests
GRADE_VERIF_DIR = $(BUILD)/verif_1200
GRADE_TESTS = $(GRADE_SOURCE_DIR)/tests
GRADE_ROUTED = VT="$(GRADE_VT)" VERIF_DIR=$(GRADE_VERIF_DIR) TILE_ROUTED=$(TILE_GRADE_DIR)/final.odb \
               TOP_ROUTED=$(TOP_GRADE_DIR)/final.odb
GRADE_TILE_NETLIST = $(GRADE_VERIF_DIR)/cpr_tile/final.v
GRADE_TOP_NETLIST = $(GRADE_VERIF_DIR)/cpr_top/final.v

.PHONY: grade-netlists scan-tile-1200 scan-top-1200 fourstate-1200 sram-enables-1200 sram-enables-netlist-1200 \
        flat-timing-1200 clock-report-1200 handoff-1200

grade-netlists: $(GRADE_DIR)/applied $(TILE_GRADE_DIR)/final.odb $(TOP_GRADE_DIR)/final.odb
	$(MAKE) --no-print-directory netlist-tile netlist-top $(GRADE_ROUTED)

scan-tile-1200: grade-netlists
	python3 $(GRADE_TESTS)/scan/scan_shift.py $(GRADE_TILE_NETLIST) --top cpr_tile --chains 4 --work $(GRADE_VERIF_DIR)/scan_tile

scan-top-1200: grade-netlists
	python3 $(GRADE_TESTS)/scan/scan_shift.py $(GRADE_TOP_NETLIST) --top cpr_top --chains 8 --lower $(GRADE_TILE_NETLIST) \
	  --model rtl/models/fakeram7_64x256.sv --work $(GRADE_VERIF_DIR)/scan_top

fourstate-1200: grade-netlists
	@failed=""; \
	for top in cpr_tile cpr_top; do \
	  python3 $(GRADE_TESTS)/reset/reset_unknown.py --top $$top --rtl designs/$${top}_1200.json --work $(GRADE_VERIF_DIR)/reset_rtl_$$top \
	    || failed="$$failed $$top-rtl"; \
	done; \
	python3 $(GRADE_TESTS)/reset/reset_unknown.py --top cpr_tile --netlist $(GRADE_TILE_NETLIST) --work $(GRADE_VERIF_DIR)/reset_tile \
	  || failed="$$failed tile"; \
	python3 $(GRADE_TESTS)/reset/reset_unknown.py --top cpr_top --netlist $(GRADE_TOP_NETLIST) --lower $(GRADE_TILE_NETLIST) \
	  --work $(GRADE_VERIF_DIR)/reset_top || failed="$$failed top"; \
	if [ -n "$$failed" ]; then echo "fourstate: FAIL on$$failed"; exit 1; fi; \
	echo "fourstate: PASS on the grade's RTL and both grade netlists"

sram-enables-1200: $(GRADE_DIR)/applied
	python3 $(GRADE_TESTS)/sram/sram_enables.py --design $(TOP_GRADE_JSON) --work $(GRADE_VERIF_DIR)/sram_rtl \
	  $(foreach case,$(SRAM_CASES),--case $(case))

sram-enables-netlist-1200: grade-netlists
	python3 $(GRADE_TESTS)/sram/sram_enables.py --design $(TOP_GRADE_JSON) --netlist $(GRADE_TOP_NETLIST) --lower $(GRADE_TILE_NETLIST) \
	  --work $(GRADE_VERIF_DIR)/sram_netlist

flat-timing-1200: grade-netlists
	$(MAKE) --no-print-directory flat-timing $(GRADE_ROUTED) FLAT_CONSTRAINTS=constraints/cpr_top_1200

clock-report-1200: grade-netlists
	$(MAKE) --no-print-directory clock-report $(GRADE_ROUTED) FLAT_CONSTRAINTS=constraints/cpr_top_1200 CLOCK_DIR=$(BUILD)/clock_1200 \
	  CLOCK_RECORD=runs/clock_arrival_1200.rst

# Views of the grade for chip integration, under the file names of the releases
handoff-1200: $(TILE_GRADE_DIR)/final.gds $(TOP_GRADE_DIR)/final.gds views-tile-1200 grade-netlists
	rm -rf $(BUILD)/handoff_1200 && mkdir -p $(BUILD)/handoff_1200
	cp $(TILE_GRADE_VIEWS) $(TILE_GRADE_LIBS) $(TILE_GRADE_TYPICAL_LIB) $(BUILD)/handoff_1200/
	for level in cpr_tile cpr_top; do \
	  cp $(BUILD)/$${level}_1200/final.gds $(BUILD)/handoff_1200/$$level.gds; \
	  cp $(GRADE_VERIF_DIR)/$$level/final.v $(BUILD)/handoff_1200/$$level.v; \
	  for corner in SS TT FF; do cp $(GRADE_VERIF_DIR)/$$level/final.spef $(BUILD)/handoff_1200/$${level}_$$corner.spef; done; \
	  cp constraints/$${level}_1200.func.sdc $(BUILD)/handoff_1200/$$level.func.sdc; \
	  cp constraints/$${level}_1200.shift.sdc $(BUILD)/handoff_1200/$$level.shift.sdc; \
	done
	@ls $(BUILD)/handoff_1200
	@echo "handoff: grade 1200 views in $(BUILD)/handoff_1200"

# The rebuilt layouts of releases 1.0 and 1.1, byte for byte those of release 1.1's release run
.PHONY: release-defs
release-defs:
	grep -v '^#' runs/release_1_1_defs.sha256 | sha256sum -c

# Pictures of the grade's final layouts
.PHONY: pictures-1200
runs/cpr_tile_1200_layout.png: PICTURE_LEFS = $(GRADE_LEF_FILES)
runs/cpr_top_1200_layout.png: PICTURE_LEFS = $(GRADE_LEF_FILES) $(SRAM_LEF) $(TILE_GRADE_VIEWS)
pictures-1200: runs/cpr_tile_1200_layout.png runs/cpr_top_1200_layout.png
