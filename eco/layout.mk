# Arbitration revision layout

ECO = build/flow/results/ihp-sg13g2/bcr/eco

# Revision RTL, listed when a recipe runs, after eco-source
# Names in the copy's design.json are taken within the copy unless they name it already.
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(name if name.startswith("$(ECO_SOURCE)/") else "$(ECO_SOURCE)/" + name for name in json.load(open("$(ECO_SOURCE)/design.json"))["files"]))')

# Keep the including Makefile's default goal
eco_layout_goal := $(.DEFAULT_GOAL)

.PHONY: eco eco-scan eco-scan-bad

# Revision on the closed base
# The revised RTL is synthesized whole, which gives the arbiter's new cells and
# the netlist that equivalence is proved against.
eco: close eco-source
	$(STAGE) eco $(ECO)/6_final.gds "$(STAMPS)/close.sha256 $(ECO_SOURCE)/design.json $(ECO_RTL) \
	  flow/eco.tcl flow/close_repair.tcl eco/patch_table.py flow/route.mk" \
	  sh -c 'mkdir -p $(ECO) && rm -f $(ECO)/6_1_fill.odb $(ECO)/6_1_fill.sdc $(ECO)/6_0_routed* $(ECO)/arbiter_patch.tsv && \
	  $(FLOW) FLOW_VARIANT=eco VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO_RTL))" do-yosys-canonicalize do-yosys && \
	  python3 eco/patch_table.py --base $(RESULTS)/1_2_yosys.v --revision $(ECO)/1_2_yosys.v \
	    $(foreach library,$(SLOW_LIBS),--liberty $(library)) --out $(ECO)/arbiter_patch.tsv && \
	  signoff run signoff/bcr.toml --only parasitics -j $(NUM_CORES) --out build/signoff/eco_parasitics && \
	  cp build/signoff/eco_parasitics/parasitics/slow_1p08V_125C.spef $(ECO)/6_0_routed_slow.spef && \
	  cp build/signoff/eco_parasitics/parasitics/fast_1p32V_m40C.spef $(ECO)/6_0_routed_fast.spef && \
	  cp $(CLOSE)/6_final.odb $(ECO)/6_0_routed.odb && cp $(CLOSE)/6_1_fill.sdc $(ECO)/6_0_routed.sdc && \
	  $(FLOW) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run && \
	  test -f $(ECO)/6_1_fill.odb -a -f $(ECO)/6_1_fill.sdc && \
	  $(FLOW) FLOW_VARIANT=eco do-6_report do-gds && \
	  cp $(ECO)/6_1_fill.sdc $(ECO)/6_final.sdc'

# Scan shift simulation of the revision through every chain
eco-scan: eco
	SCAN_ODB=$(ECO)/6_final.odb SCAN_CHAINS=$(ECO)/scan_chains.tsv SCAN_OUT=build/scan_eco scripts/scan_shift.sh

# The same with the base's chains, which miss the new flip-flops and must fail
eco-scan-bad: eco
	mkdir -p build/scan_eco_bad
	SCAN_ODB=$(ECO)/6_final.odb SCAN_CHAINS=$(RESULTS)/scan_chains.tsv SCAN_OUT=build/scan_eco_bad \
	  scripts/scan_shift.sh > build/scan_eco_bad/run.log 2>&1; test $$? -eq 1
	grep -q "scan_shift: the chain file does not cover the netlist's flip-flops" build/scan_eco_bad/run.log
	echo "eco-scan-bad: the base's chains fail on the revision as they should"

.DEFAULT_GOAL := $(eco_layout_goal)
