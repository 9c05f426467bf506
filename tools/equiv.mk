# Equivalence of a layout netlist with the RTL

EQUIV_THREADS ?= 4
EQUIV_WALL ?= 900

# The checker refuses paths through a link, so it works in the real build folder with its inputs one folder below.
# level, netlist, synthesis stages, black boxes
define equiv_rules
$(1)_EQUIV_DIR = $$(realpath $(BUILD))/equiv/$(1)

equiv-$(1): $(2)
	@echo "equiv: $(1) $(2) against the RTL"
	rm -rf $$($(1)_EQUIV_DIR) && mkdir -p $$($(1)_EQUIV_DIR)/in
	$(SYNTH) ref --top $(1) $$(foreach lib,$(LIB_FILES) $(5),--lib $$(lib)) $$(foreach box,$(4),--blackbox $$(box)) \
	  --remove-port scan_out --findings $$($(1)_EQUIV_DIR)/in/findings.txt -o $$($(1)_EQUIV_DIR)/in/ref.v \
	  $$(call design_files,$(6)) > $$($(1)_EQUIV_DIR)/ref.log 2>&1 || { tail -20 $$($(1)_EQUIV_DIR)/ref.log; exit 1; }
	python3 scripts/strip_port.py $(2) $$($(1)_EQUIV_DIR)/in/net.v --port scan_out
	cp -r $(3) $$($(1)_EQUIV_DIR)/in/hints
	python3 tools/equiv_job.py --top $(1) --lib $(LIB_FILES) $(5) --wall $(EQUIV_WALL) --threads $(EQUIV_THREADS) \
	  > $$($(1)_EQUIV_DIR)/job.yaml
	cd $$($(1)_EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$$$?; \
	  grep -h "Verdict" run.log | tail -1; echo "equiv: $(1) exit $$$$status"; exit $$$$status
endef
