# Whole sign-off of both levels, the project's own checks and the hand-off views

HANDOFF_DIR ?= $(BUILD)/handoff

# --record renews runs/signoff.csv, which the record check compares with
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-tile signoff-top project-checks handoff release

# Sign-off reads the final layouts and the tile's views; the top's levels check needs the tile's verdict first
signoff-tile: $(cpr_tile_DIR)/final.gds views-tile
	signoff run signoff/cpr_tile.toml $(SIGNOFF_FLAGS)

signoff-top: $(cpr_top_DIR)/final.gds
	signoff run signoff/cpr_top.toml $(SIGNOFF_FLAGS)

# The project's checks of what sign-off does not measure, on the final layouts
project-checks: TILE_ROUTED = $(cpr_tile_DIR)/final.odb
project-checks: TOP_ROUTED = $(cpr_top_DIR)/final.odb

signoff:
	scripts/signoff_steps.sh

# From a fresh clone of the commit that holds the record: make signoff without a record, the release bars at the
# released levels and two more DRC draws. It refuses a checkout with uncommitted changes.
release:
	scripts/release_steps.sh

# Views that chip integration takes: tile LEF, GDS and Liberty; netlists, parasitics and constraints of both levels,
# of release 1.0, then of ECO 1 and of the 1,200 MHz grade.
# The kit has one set of extraction rules, so one extraction gives the parasitics of every corner.
handoff: $(cpr_tile_DIR)/final.gds $(cpr_top_DIR)/final.gds views-tile
	$(MAKE) netlist-tile netlist-top TILE_ROUTED=$(cpr_tile_DIR)/final.odb TOP_ROUTED=$(cpr_top_DIR)/final.odb
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(TILE_VIEWS) $(TILE_LIBS) $(TILE_TYPICAL_LIB) $(HANDOFF_DIR)/
	for level in cpr_tile cpr_top; do \
	  cp $(BUILD)/$$level/final.gds $(HANDOFF_DIR)/$$level.gds; \
	  cp $(VERIF_DIR)/$$level/final.v $(HANDOFF_DIR)/$$level.v; \
	  for corner in SS TT FF; do cp $(VERIF_DIR)/$$level/final.spef $(HANDOFF_DIR)/$${level}_$$corner.spef; done; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF_DIR)/; \
	done
	@ls $(HANDOFF_DIR)
	@echo "handoff: views in $(HANDOFF_DIR)"
	$(MAKE) --no-print-directory handoff-eco1
	$(MAKE) --no-print-directory handoff-1200
