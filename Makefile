# Bandera-CPR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk
include tools/equiv.mk
include flow/kit.mk

BUILD ?= build
TILE_JSON ?= designs/cpr_tile.json
TOP_JSON ?= designs/cpr_top.json

VT_TAGS = $(foreach vt,$(VT),$(call vt_tag,$(vt)))
export PLATFORM_DIR LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES LEF_FILES DONT_USE_CELLS PRIMARY_TAG VT_TAGS

# CI: the README's test command
.PHONY: ci equiv-ci all synth-tile synth-top floorplan-tile gplace-tile place-tile cts-tile route-tile eco-tile final-tile \
        floorplan-top gplace-top place-top cts-top route-top eco-top final-top pictures power-sources ci-flow early-tile early-top checks-tile checks-top views-tile clean-tile clean-top FORCE
FORCE:

all: place-tile

ci:
	scripts/ci_steps.sh

design_files = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"]))' $(1) 2>/dev/null)
design_incs = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d.get("inc") or []))' $(1) 2>/dev/null)

# Rewrite a digest only when what it covers changes, so that each stage restarts by content and not by date.
define digest
	@mkdir -p $(dir $@)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(notdir $@)"; fi
endef

# Layout stages in order, each saving <stage>.odb and <stage>.def; final takes the stage that LEVEL_FINAL_FROM names
STAGES = floorplan gplace place cts route eco final

# Merge of the final layout with the cell layouts; SRAMs of the kit have none
GDS_MERGE = python3 scripts/merge_gds.py
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
GDS_ALLOW_EMPTY = $(SRAM)

# level, short name, design file, macro LEFs and Liberty for layout, black boxes, resets, macro Liberty for synthesis,
# layouts of hardened blocks
define level_rules
$(1)_DIR = $(BUILD)/$(1)
$(1)_FINAL_FROM ?= route
$(1)_FILES = $$(call design_files,$(3))
$(1)_INCS = $$(call design_incs,$(3))

$$($(1)_DIR)/synth.sum: FORCE
	$$(call digest,$(3) $$($(1)_FILES) $(SYNTH_SCRIPT) tools/tools.mk flow/kit.mk constraints/$(1).func.sdc $(8),$(VT) $(DONT_USE_CELLS) $(6))

$$($(1)_DIR)/synth.v: $$($(1)_DIR)/synth.sum
	@test -n "$$($(1)_FILES)" || { echo "error: no RTL files listed in $(3)"; exit 1; }
	SYNTH_TOP=$(1) SYNTH_NETLIST=$$@ SYNTH_FILES="$$($(1)_FILES)" SYNTH_INCLUDES="$$($(1)_INCS)" \
	SYNTH_SDC=constraints/$(1).func.sdc SYNTH_BLACKBOXES="$(6)" MACRO_LIB_FILES="$(8)" \
	SYNTH_RESETS="$(7)" SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH_RUN) > $$($(1)_DIR)/synth.log 2>&1 || { tail -20 $$($(1)_DIR)/synth.log; exit 1; }
	@grep -h "$(SYNTH_SUMMARY)" $$($(1)_DIR)/synth.log || true

synth-$(2): $$($(1)_DIR)/synth.v

$$($(1)_DIR)/floorplan.sum: $$($(1)_DIR)/synth.sum $(4) $(5) FORCE
	$$(call digest,$$< flow/lib/*.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl flow/$(1)/pins.tcl constraints/$(1).func.sdc $(4) $(5),$(VT))
$$($(1)_DIR)/gplace.sum: $$($(1)_DIR)/floorplan.sum FORCE
	$$(call digest,$$< flow/$(1)/gplace.tcl)
$$($(1)_DIR)/place.sum: $$($(1)_DIR)/gplace.sum FORCE
	$$(call digest,$$< flow/$(1)/place.tcl)
$$($(1)_DIR)/cts.sum: $$($(1)_DIR)/place.sum FORCE
	$$(call digest,$$< flow/$(1)/cts.tcl)
$$($(1)_DIR)/route.sum: $$($(1)_DIR)/cts.sum FORCE
	$$(call digest,$$< flow/$(1)/route.tcl)
$$($(1)_DIR)/eco.sum: $$($(1)_DIR)/route.sum FORCE
	$$(call digest,$$< flow/$(1)/eco.tcl)
$$($(1)_DIR)/final.sum: $$($(1)_DIR)/$$($(1)_FINAL_FROM).sum FORCE
	$$(call digest,$$< flow/$(1)/final.tcl,$$($(1)_FINAL_FROM))

$$($(1)_DIR)/floorplan.odb: $$($(1)_DIR)/floorplan.sum | $$($(1)_DIR)/synth.v
$$($(1)_DIR)/gplace.odb: $$($(1)_DIR)/gplace.sum | $$($(1)_DIR)/floorplan.odb
$$($(1)_DIR)/place.odb: $$($(1)_DIR)/place.sum | $$($(1)_DIR)/gplace.odb
$$($(1)_DIR)/cts.odb: $$($(1)_DIR)/cts.sum | $$($(1)_DIR)/place.odb
$$($(1)_DIR)/route.odb: $$($(1)_DIR)/route.sum | $$($(1)_DIR)/cts.odb
$$($(1)_DIR)/eco.odb: $$($(1)_DIR)/eco.sum | $$($(1)_DIR)/route.odb
$$($(1)_DIR)/final.odb: $$($(1)_DIR)/final.sum | $$($(1)_DIR)/$$($(1)_FINAL_FROM).odb

$(foreach stage,$(STAGES),$$($(1)_DIR)/$(stage).odb):
	@echo "layout: $(1) $$(basename $$(notdir $$@))"
	LEVEL=$(1) STAGE=$$(basename $$(notdir $$@)) BUILD_DIR=$$($(1)_DIR) FINAL_FROM=$$($(1)_FINAL_FROM) \
	SDC_FILE=constraints/$(1).func.sdc MACRO_LEF_FILES="$(4)" MACRO_LIB_FILES="$(5)" \
	$(PNR_RUN) flow/lib/stage.tcl 2>&1 | tee $$(basename $$@).log | grep --line-buffered "^stage:" || { tail -30 $$(basename $$@).log; exit 1; }

$(foreach stage,$(STAGES),$(stage)-$(2)): %-$(2): $$($(1)_DIR)/%.odb

$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final.odb scripts/merge_gds.py $(9)
	$(GDS_MERGE) $$($(1)_DIR)/final.def --tech $(KLAYOUT_TECH) --lef $(LEF_FILES) $(4) \
	  --cells $(CELL_GDS) $(if $(9),--blocks $(9)) --allow-empty '$(GDS_ALLOW_EMPTY)' -o $$@

final-$(2): $$($(1)_DIR)/final.gds

clean-$(2):
	rm -rf $$($(1)_DIR)
endef

$(eval $(call level_rules,cpr_tile,tile,$(TILE_JSON),,,,rst_n,))

# Tile views for the top, from the stage named here, one corner a session
TILE_VIEW_STAGE ?= final
TILE_VIEWS = $(cpr_tile_DIR)/views/cpr_tile.lef
TILE_LIBS = $(cpr_tile_DIR)/views/cpr_tile_ss.lib $(cpr_tile_DIR)/views/cpr_tile_ff.lib
TILE_TYPICAL_LIB = $(cpr_tile_DIR)/views/cpr_tile_tt.lib

$(TILE_VIEWS) $(TILE_LIBS) $(TILE_TYPICAL_LIB) &: $(cpr_tile_DIR)/$(TILE_VIEW_STAGE).odb flow/cpr_tile/views.tcl
	for corner in slow fast typical; do \
	  LEVEL=cpr_tile STAGE=views VIEW_STAGE=$(TILE_VIEW_STAGE) VIEW_CORNER=$$corner BUILD_DIR=$(cpr_tile_DIR) \
	  SDC_FILE=constraints/cpr_tile.func.sdc MACRO_LEF_FILES= MACRO_LIB_FILES= \
	  $(PNR_RUN) flow/lib/stage.tcl 2>&1 | tee $(cpr_tile_DIR)/views_$$corner.log | grep --line-buffered "^stage:" || exit 1; \
	done

views-tile: $(TILE_VIEWS) $(TILE_LIBS) $(TILE_TYPICAL_LIB)

# The top meets timing in the ECO stage, on extracted wires
cpr_top_FINAL_FROM ?= eco
$(eval $(call level_rules,cpr_top,top,$(TOP_JSON),$(SRAM_LEF) $(TILE_VIEWS),$(SRAM_LIB) $(TILE_LIBS),cpr_tile,,$(SRAM_LIB),$(cpr_tile_DIR)/final.gds))

# Pictures for runs/: each level's final layout, and the congestion of the top's global routes after its clock tree
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit scripts/layout_picture.tcl
PICTURE_WIDTH = 500

runs/cpr_tile_%.png: PICTURE_LEFS = $(LEF_FILES)
runs/cpr_top_%.png: PICTURE_LEFS = $(LEF_FILES) $(SRAM_LEF) $(TILE_VIEWS)
runs/%_layout.png: $(BUILD)/%/final.def scripts/layout_picture.tcl
	PICTURE_LEVEL=$* PICTURE_DEF=$< PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	PICTURE_CONGESTION=0 $(PICTURE_RUN) 2>&1 | grep "^picture:"
runs/%_congestion.png: $(BUILD)/%/cts.def scripts/layout_picture.tcl
	PICTURE_LEVEL=$* PICTURE_DEF=$< PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	PICTURE_CONGESTION=1 $(PICTURE_RUN) 2>&1 | grep "^picture:"

pictures: runs/cpr_tile_layout.png runs/cpr_top_layout.png runs/cpr_top_congestion.png

# Feed points of the top's supply under its bumps, for sign-off's static drop
BUMP_PITCH = 38.4

power-sources: $(cpr_top_DIR)/final.odb
	python3 scripts/power_sources.py $(cpr_top_DIR)/final.def --pitch $(BUMP_PITCH) -o signoff/cpr_top.power.toml

# Tile through global placement, which stops on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply
ci-flow: gplace-tile
	python3 scripts/check_floorplan.py cpr_tile $(cpr_tile_DIR)/gplace.def --lef $(LEF_FILES)

# Netlist of the tile's global placement, proved equal to the RTL
$(cpr_tile_DIR)/gplace.v: $(cpr_tile_DIR)/gplace.odb flow/lib/netlist.tcl
	NETLIST_DATABASE=$< NETLIST_FILE=$@ $(PNR_RUN) flow/lib/netlist.tcl 2>&1 | grep --line-buffered "^netlist:"

$(eval $(call equiv_rules,cpr_tile,$(cpr_tile_DIR)/gplace.v,$(cpr_tile_DIR)/stages,,,$(TILE_JSON)))

equiv-ci: equiv-cpr_tile

# Sign-off's early checks of the constraints and taps, on the placed tile and the synthesized top
early-tile: $(cpr_tile_DIR)/gplace.odb
	signoff run signoff/cpr_tile.toml --early $(cpr_tile_DIR)/gplace.def

early-top: $(cpr_top_DIR)/synth.v
	signoff run signoff/cpr_top.toml --early $(cpr_top_DIR)/synth.v

# Project checks on a placed level
checks-tile: $(cpr_tile_DIR)/place.odb
	python3 scripts/check_utilization.py $(cpr_tile_DIR)/place.def --lef $(LEF_FILES) --target 0.62
	python3 scripts/check_slvt.py $(cpr_tile_DIR)/place.def --max 0.28
	python3 scripts/check_floorplan.py cpr_tile $(cpr_tile_DIR)/place.def --lef $(LEF_FILES)

checks-top: $(cpr_top_DIR)/place.odb
	python3 scripts/check_channels.py $(cpr_top_DIR)/place.def --lef $(TILE_VIEWS) --max 10
	python3 scripts/check_slvt.py $(cpr_top_DIR)/place.def --max 0.28
	python3 scripts/check_floorplan.py cpr_top $(cpr_top_DIR)/place.def --lef $(LEF_FILES) $(SRAM_LEF) $(TILE_VIEWS)

# Stage table of the routed tile and the record of registers cloned from placed timing, at the slow corner. Both read
# the tile's layouts as they stand and rebuild nothing, because the parasitics must belong to the same layout. The
# stage table times the paths across the tile's ports in the flat top, from the netlists that flat-timing reads.
STAGE_DIR ?= $(BUILD)/stage
STAGE_PARASITICS ?= $(BUILD)/signoff/cpr_tile/parasitics/SS.spef
STAGE_RECORD ?= runs/stage_table.rst
STAGE_DATABASE ?= $(cpr_tile_DIR)/final.odb
CLONE_RECORD ?= runs/clone_record.rst
STAGE_SDC ?= constraints/cpr_tile.func.sdc
STAGE_VERIF_DIR ?= $(VERIF_DIR)
STAGE_TOP_SDC ?= constraints/cpr_top.func.sdc
STAGE_KEY ?= stage-table
TILE_RECORD_ENV = SDC_FILE=$(STAGE_SDC) MACRO_LEF_FILES= MACRO_LIB_FILES=

.PHONY: stage-table clone-record
stage-table clone-record: PNR_THREADS = 4

stage-table:
	@mkdir -p $(STAGE_DIR)
	@status=0; \
	$(TILE_RECORD_ENV) STAGE_DATABASE=$(STAGE_DATABASE) STAGE_PARASITICS=$(STAGE_PARASITICS) \
	  STAGE_TABLE=$(STAGE_DIR)/stage_table.tsv STAGE_PATHS=$(STAGE_DIR)/stage_paths.txt \
	  $(PNR_RUN) scripts/stage_table.tcl 2>&1 | tee $(STAGE_DIR)/stage_table.log | grep --line-buffered "^stage-table:" \
	  || { tail -5 $(STAGE_DIR)/stage_table.log; status=1; }; \
	FLAT_SDC=$(STAGE_TOP_SDC) FLAT_TOP_NETLIST=$(STAGE_VERIF_DIR)/cpr_top/final.v \
	  FLAT_TOP_SPEF=$(STAGE_VERIF_DIR)/cpr_top/final.spef FLAT_TILE_NETLIST=$(STAGE_VERIF_DIR)/cpr_tile/final.v \
	  FLAT_TILE_SPEF=$(STAGE_VERIF_DIR)/cpr_tile/final.spef SRAM_LEF="$(SRAM_LEF)" SRAM_LIB="$(SRAM_LIB)" \
	  PORTS_TABLE=$(STAGE_DIR)/stage_ports.tsv PORTS_PATHS=$(STAGE_DIR)/stage_ports.txt \
	  $(PNR_RUN) scripts/stage_ports.tcl 2>&1 | tee $(STAGE_DIR)/stage_ports.log | grep --line-buffered "^stage-ports:" \
	  || { tail -5 $(STAGE_DIR)/stage_ports.log; status=1; }; \
	python3 scripts/stage_table.py $(STAGE_DIR)/stage_table.tsv $(STAGE_DIR)/stage_ports.tsv --pending signoff/pending \
	  --key $(STAGE_KEY) -o $(STAGE_RECORD) || status=1; \
	exit $$status

CLONE_PLACE_DATABASE ?= $(cpr_tile_DIR)/place.odb
CLONE_PLACE_NETLIST ?= $(cpr_tile_DIR)/synth.v
CLONE_FINAL_DATABASE ?= $(cpr_tile_DIR)/final.odb
CLONE_FINAL_NETLIST ?= $(cpr_tile_DIR)/synth.v

clone-record:
	@mkdir -p $(STAGE_DIR)
	$(TILE_RECORD_ENV) CLONE_STAGE=place CLONE_DATABASE=$(CLONE_PLACE_DATABASE) CLONE_PARASITICS=placement \
	  CLONE_NETLIST=$(CLONE_PLACE_NETLIST) CLONE_TABLE=$(STAGE_DIR)/clone_place.tsv \
	  $(PNR_RUN) scripts/clone_record.tcl 2>&1 | tee $(STAGE_DIR)/clone_place.log | grep --line-buffered "^clone-record:" \
	  || { tail -5 $(STAGE_DIR)/clone_place.log; exit 1; }
	$(TILE_RECORD_ENV) CLONE_STAGE=final CLONE_DATABASE=$(CLONE_FINAL_DATABASE) CLONE_PARASITICS=$(STAGE_PARASITICS) \
	  CLONE_NETLIST=$(CLONE_FINAL_NETLIST) CLONE_TABLE=$(STAGE_DIR)/clone_final.tsv \
	  $(PNR_RUN) scripts/clone_record.tcl 2>&1 | tee $(STAGE_DIR)/clone_final.log | grep --line-buffered "^clone-record:" \
	  || { tail -5 $(STAGE_DIR)/clone_final.log; exit 1; }
	python3 scripts/clone_record.py $(STAGE_DIR)/clone_place.tsv $(STAGE_DIR)/clone_final.tsv -o $(CLONE_RECORD)

# Netlists and parasitics of the routed levels
VERIF_DIR ?= $(BUILD)/verif
TILE_ROUTED ?= $(cpr_tile_DIR)/route.odb
TOP_ROUTED ?= $(cpr_top_DIR)/route.odb
VERIF_THREADS = 4
export SIM_RUN SIM_THREADS

.PHONY: netlist-tile netlist-top scan-tile scan-top fourstate fourstate-rtl fourstate-tile fourstate-top flat-timing

$(VERIF_DIR)/%/final.v $(VERIF_DIR)/%/final.spef &: scripts/level_netlist.tcl
	@echo "level: $* netlist and parasitics from $(LEVEL_ROUTED)"
	@mkdir -p $(VERIF_DIR)/$*
	LEVEL_DATABASE=$(LEVEL_ROUTED) LEVEL_NETLIST=$(VERIF_DIR)/$*/final.v LEVEL_PARASITICS=$(VERIF_DIR)/$*/final.spef \
	$(PNR_RUN) scripts/level_netlist.tcl 2>&1 | tee $(VERIF_DIR)/$*/final.log | grep --line-buffered "^level:" \
	|| { tail -20 $(VERIF_DIR)/$*/final.log; rm -f $(VERIF_DIR)/$*/final.v $(VERIF_DIR)/$*/final.spef; exit 1; }

$(VERIF_DIR)/cpr_tile/final.v: LEVEL_ROUTED = $(TILE_ROUTED)
$(VERIF_DIR)/cpr_tile/final.v: $(TILE_ROUTED)
$(VERIF_DIR)/cpr_top/final.v: LEVEL_ROUTED = $(TOP_ROUTED)
$(VERIF_DIR)/cpr_top/final.v: $(TOP_ROUTED)

netlist-tile netlist-top scan-tile scan-top fourstate fourstate-tile fourstate-top flat-timing: PNR_THREADS = $(VERIF_THREADS)
netlist-tile: $(VERIF_DIR)/cpr_tile/final.v
netlist-top: $(VERIF_DIR)/cpr_top/final.v

# Shift through every scan chain of a routed level, the top with the tile's netlist in each tile
scan-tile: $(VERIF_DIR)/cpr_tile/final.v
	python3 tests/scan/scan_shift.py $< --top cpr_tile --chains 4 --work $(VERIF_DIR)/scan_tile

scan-top: $(VERIF_DIR)/cpr_top/final.v $(VERIF_DIR)/cpr_tile/final.v
	python3 tests/scan/scan_shift.py $< --top cpr_top --chains 8 --lower $(VERIF_DIR)/cpr_tile/final.v \
	  --model rtl/models/fakeram7_64x256.sv --work $(VERIF_DIR)/scan_top

# Control outputs known after a reset from an unknown state, on the RTL and the routed netlists
fourstate-rtl:
	python3 tests/reset/reset_unknown.py --top cpr_tile --rtl $(TILE_JSON) --work $(VERIF_DIR)/reset_rtl_tile
	python3 tests/reset/reset_unknown.py --top cpr_top --rtl $(TOP_JSON) --work $(VERIF_DIR)/reset_rtl_top

fourstate-tile: $(VERIF_DIR)/cpr_tile/final.v
	python3 tests/reset/reset_unknown.py --top cpr_tile --netlist $< --work $(VERIF_DIR)/reset_tile

fourstate-top: $(VERIF_DIR)/cpr_top/final.v $(VERIF_DIR)/cpr_tile/final.v
	python3 tests/reset/reset_unknown.py --top cpr_top --netlist $< --lower $(VERIF_DIR)/cpr_tile/final.v \
	  --work $(VERIF_DIR)/reset_top

# Delay buffer macro enables against the specification's rule, in every bench case, on the RTL and the routed netlists
SRAM_CASES ?=
sram-enables:
	python3 tests/sram/sram_enables.py --work $(VERIF_DIR)/sram_rtl $(foreach case,$(SRAM_CASES),--case $(case))

sram-enables-netlist: $(VERIF_DIR)/cpr_top/final.v $(VERIF_DIR)/cpr_tile/final.v
	python3 tests/sram/sram_enables.py --netlist $< --lower $(VERIF_DIR)/cpr_tile/final.v --work $(VERIF_DIR)/sram_netlist

fourstate:
	@failed=""; \
	for part in rtl tile top; do \
	  $(MAKE) --no-print-directory fourstate-$$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "fourstate: FAIL on$$failed"; exit 1; fi; \
	echo "fourstate: PASS on the RTL and both netlists"

# Flat timing of the top with every tile's netlist and parasitics, in both modes
FLAT_CONSTRAINTS ?= constraints/cpr_top
flat-timing: $(VERIF_DIR)/cpr_top/final.v $(VERIF_DIR)/cpr_tile/final.v
	@mkdir -p $(VERIF_DIR)/flat
	@rm -f $(VERIF_DIR)/flat/flat_timing*.txt
	@failed=""; \
	for mode in func shift; do \
	  FLAT_MODE=$$mode FLAT_SDC=$(FLAT_CONSTRAINTS).$$mode.sdc FLAT_REPORT_DIR=$(VERIF_DIR)/flat \
	  FLAT_TOP_NETLIST=$(VERIF_DIR)/cpr_top/final.v FLAT_TOP_SPEF=$(VERIF_DIR)/cpr_top/final.spef \
	  FLAT_TILE_NETLIST=$(VERIF_DIR)/cpr_tile/final.v FLAT_TILE_SPEF=$(VERIF_DIR)/cpr_tile/final.spef \
	  SRAM_LEF="$(SRAM_LEF)" SRAM_LIB="$(SRAM_LIB)" \
	  $(PNR_RUN) scripts/flat_timing.tcl 2>&1 | tee $(VERIF_DIR)/flat/flat_$$mode.log | grep --line-buffered "^flat:" \
	  || tail -20 $(VERIF_DIR)/flat/flat_$$mode.log; \
	  grep -q "^flat: PASS" $(VERIF_DIR)/flat/flat_$$mode.log || failed="$$failed $$mode"; \
	done; \
	cat $(VERIF_DIR)/flat/flat_timing_func.txt $(VERIF_DIR)/flat/flat_timing_shift.txt > $(VERIF_DIR)/flat/flat_timing.txt; \
	echo "flat: report $(VERIF_DIR)/flat/flat_timing.txt"; \
	if [ -n "$$failed" ]; then echo "flat-timing: FAIL in$$failed"; exit 1; fi; \
	echo "flat-timing: PASS in both modes at both corners"

# Clock arrival of both levels, and of each tile's port registers against the top registers they exchange data
# with, in the flat session of flat-timing. The record is written on a failure too.
CLOCK_DIR ?= $(BUILD)/clock
CLOCK_RECORD ?= runs/clock_arrival.rst

.PHONY: clock-report
clock-report: PNR_THREADS = $(VERIF_THREADS)
clock-report: $(VERIF_DIR)/cpr_top/final.v $(VERIF_DIR)/cpr_tile/final.v
	@mkdir -p $(CLOCK_DIR)
	@echo "clock: layouts $(TOP_ROUTED) and $(TILE_ROUTED)"
	@FLAT_MODE=func FLAT_SDC=$(FLAT_CONSTRAINTS).func.sdc FLAT_REPORT_DIR=$(CLOCK_DIR) \
	  FLAT_TOP_NETLIST=$(VERIF_DIR)/cpr_top/final.v FLAT_TOP_SPEF=$(VERIF_DIR)/cpr_top/final.spef \
	  FLAT_TILE_NETLIST=$(VERIF_DIR)/cpr_tile/final.v FLAT_TILE_SPEF=$(VERIF_DIR)/cpr_tile/final.spef \
	  SRAM_LEF="$(SRAM_LEF)" SRAM_LIB="$(SRAM_LIB)" CLOCK_TOP_ROUTED=$(TOP_ROUTED) CLOCK_TILE_ROUTED=$(TILE_ROUTED) \
	  CLOCK_COMMIT="commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- scripts constraints || echo ', with local changes')" \
	  CLOCK_RECORD=$(CLOCK_RECORD) CLOCK_TABLE=$(CLOCK_DIR)/clock_arrival.tsv CLOCK_THREADS=$(PNR_THREADS) \
	  $(PNR_RUN) scripts/clock_arrival.tcl 2>&1 | tee $(CLOCK_DIR)/clock_arrival.log | grep --line-buffered "^clock:\|^flat: \(PASS\|FAIL\)" \
	  || grep -q "^clock: \(PASS\|FAIL\)" $(CLOCK_DIR)/clock_arrival.log || tail -20 $(CLOCK_DIR)/clock_arrival.log
	@grep -q "^clock: PASS" $(CLOCK_DIR)/clock_arrival.log || { echo "clock-report: FAIL, see $(CLOCK_DIR)/clock_arrival.log"; exit 1; }
	@echo "clock-report: PASS, record $(CLOCK_RECORD)"

include signoff.mk
include eco1.mk
include grade1200.mk
