# Arbitration revision layout

ECO = build/flow/results/ihp-sg13g2/bcr/eco

# Revision RTL, listed when a recipe runs, after eco-source
# Names in the copy's design.json are taken within the copy unless they name it already.
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(name if name.startswith("$(ECO_SOURCE)/") else "$(ECO_SOURCE)/" + name for name in json.load(open("$(ECO_SOURCE)/design.json"))["files"]))')

# Keep the including Makefile's default goal
eco_layout_goal := $(.DEFAULT_GOAL)

.PHONY: eco eco-dry eco-scan eco-scan-bad

# Patch, base parasitics and base database for the revision's stage
# The revised RTL is synthesized whole, which gives the netlist that equivalence
# is proved against, and the revised arbiter alone on the spares' mix, which
# gives the cells that the stage maps onto spares.
ECO_PREPARE = mkdir -p $(ECO) && rm -f $(ECO)/6_1_fill.odb $(ECO)/6_1_fill.sdc $(ECO)/6_0_routed* $(ECO)/arbiter_patch.tsv && \
  $(FLOW) FLOW_VARIANT=eco VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO_RTL))" do-yosys-canonicalize do-yosys && \
  python3 eco/spare_synth.py --rtl $(ECO_SOURCE)/rtl/bcr_ring_arbiter.sv --plan flow/spares.tsv \
    --liberty $(word 1,$(SLOW_LIBS)) --out $(ECO)/arbiter_spares.v && \
  python3 eco/patch_table.py --base $(RESULTS)/1_2_yosys.v --revision $(ECO)/1_2_yosys.v \
    --patch-netlist $(ECO)/arbiter_spares.v $(foreach library,$(SLOW_LIBS),--liberty $(library)) --out $(ECO)/arbiter_patch.tsv && \
  signoff run signoff/bcr.toml -D variant=final --only parasitics -j $(NUM_CORES) --out build/signoff/eco_parasitics && \
  cp build/signoff/eco_parasitics/parasitics/slow_1p08V_125C.spef $(ECO)/6_0_routed_slow.spef && \
  cp build/signoff/eco_parasitics/parasitics/fast_1p32V_m40C.spef $(ECO)/6_0_routed_fast.spef && \
  cp $(FINAL)/6_final.odb $(ECO)/6_0_routed.odb && cp $(FINAL)/6_1_fill.sdc $(ECO)/6_0_routed.sdc
ECO_RUN = $(FLOW) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl BCR_BASE_CHAINS=$(CURDIR)/$(RESULTS)/scan_chains.tsv \
  BCR_ECO_DRIVE_SPAN=120 BCR_ECO_LONG_SPAN=300 BCR_ECO_BUFFER_REACH=30 \
  BCR_ECO_HOLD_ROOM=1.0

# Revision in metal on the final base
eco: final eco-source
	$(STAGE) eco $(ECO)/6_final.gds "$(STAMPS)/final.sha256 $(ECO_SOURCE)/design.json $(ECO_RTL) \
	  flow/eco.tcl flow/eco_route.py flow/close_repair.tcl flow/spares.tsv eco/spare_synth.py eco/patch_table.py \
	  scripts/rerouted_layers.py flow/route.mk" \
	  sh -c '$(ECO_PREPARE) && \
	  $(ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco run && \
	  test -f $(ECO)/6_1_fill.odb -a -f $(ECO)/6_1_fill.sdc && \
	  $(FLOW) FLOW_VARIANT=eco do-6_report do-gds && \
	  cp $(ECO)/6_1_fill.sdc $(ECO)/6_final.sdc && \
	  openroad -python -exit scripts/rerouted_layers.py --odb $(ECO)/6_final.odb \
	    --nets $(ECO)/eco_rerouted.txt --out $(ECO)/eco_rerouted.tsv'

# The same patch as a dry run, stopped before routing, for the tracker loop's slack
eco-dry: final eco-source
	sh -c '$(ECO_PREPARE) && BCR_ECO_DRY=1 $(ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco_dry run'

# Scan shift simulation of the revision through every chain
eco-scan: eco
	SCAN_ODB=$(ECO)/6_final.odb SCAN_CHAINS=$(ECO)/scan_chains.tsv SCAN_OUT=build/scan_eco scripts/scan_shift.sh

# The same with a chain record that misses one spare flip-flop, which must fail
eco-scan-bad: eco
	mkdir -p build/scan_eco_bad
	awk -F'\t' '!dropped && $$4 ~ /^spare_/ { dropped = 1; next } { print }' $(ECO)/scan_chains.tsv > build/scan_eco_bad/chains.tsv
	SCAN_ODB=$(ECO)/6_final.odb SCAN_CHAINS=build/scan_eco_bad/chains.tsv SCAN_OUT=build/scan_eco_bad \
	  scripts/scan_shift.sh > build/scan_eco_bad/run.log 2>&1; test $$? -eq 1
	grep -q "scan_shift: the chain file does not cover the netlist's flip-flops" build/scan_eco_bad/run.log
	echo "eco-scan-bad: a chain record without one spare flip-flop fails as it should"

.DEFAULT_GOAL := $(eco_layout_goal)
