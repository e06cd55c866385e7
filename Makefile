# Fairview-BCR build

NUM_CORES ?= 8
export NUM_CORES
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(NUM_CORES)
RESULTS = build/flow/results/ihp-sg13g2/bcr/base
STAMPS = build/flow/stamps
STAGE = scripts/stage.sh

RTL = $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))
FLOORPLAN_TCL = flow/floorplan.tcl flow/floorplan_table.tcl flow/pins.tcl flow/tracks.tcl flow/fastroute.tcl \
  flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl

.PHONY: synth floorplan global-place place cts global-route route gds trim final check-floorplan-places-bad ci-flow check-floorplan check-floorplan-bad ci-floorplan-bad ci paths picture \
  clock-parasitics clock-tree clock-tree-bad eco-clock-tree routed-picture signoff close release decks \
  power-breakdown gate-check check-extractions check-extractions-bad

# Synthesis
synth:
	$(STAGE) synth $(RESULTS)/1_synth.odb "$(RTL) flow/config.mk" \
	  $(FLOW) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan, macros, pins, rows and grid
floorplan: synth
	$(STAGE) floorplan $(RESULTS)/2_floorplan.odb "$(STAMPS)/synth.sha256 constraints/bcr_func.sdc $(FLOORPLAN_TCL) flow/config.mk" \
	  $(FLOW) do-floorplan

# Global placement, spare cells and scan chains
global-place: floorplan
	$(STAGE) global-place $(RESULTS)/3_3_place_gp.odb "$(STAMPS)/floorplan.sha256 flow/global_place_hook.tcl \
	  flow/spares.tcl flow/spares.tsv flow/scan_stitch.tcl flow/config.mk" \
	  $(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and detailed placement
place: global-place
	$(STAGE) place $(RESULTS)/3_place.odb "$(STAMPS)/global-place.sha256 flow/pre_resize.tcl flow/read_registers.tcl flow/clock_gates.tcl flow/detail_place.tcl flow/config.mk" \
	  $(FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree and repair after it
cts: place
	$(STAGE) cts $(RESULTS)/4_cts.odb "$(STAMPS)/place.sha256 flow/pre_cts.tcl flow/post_cts.tcl flow/clock_balance.tcl flow/route.mk" \
	  $(FLOW) do-4_1_cts do-4_cts

# Global routing with the macro diodes and antenna repair
global-route: cts
	$(STAGE) global-route $(RESULTS)/5_1_grt.odb "$(STAMPS)/cts.sha256 flow/macro_antennas.tcl flow/fastroute.tcl flow/route.mk" \
	  $(FLOW) do-5_1_grt

# Detailed routing and fill cells
route: global-route
	$(STAGE) route $(RESULTS)/5_route.odb "$(STAMPS)/global-route.sha256 flow/route.mk" \
	  $(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, netlist, parasitics and GDS
gds: route
	$(STAGE) gds $(RESULTS)/6_final.gds "$(STAMPS)/route.sha256 flow/route.mk" \
	  $(FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Closing stage on sign-off's parasitics of the routed base
# A second, smaller pass (flow/mend.tcl) repairs what the stage's own reroute left, on
# the closed layout's extraction. Nets that sign-off's extraction of the routed base finds
# open are listed by scripts/open_nets.py and routed again in the stage.
CLOSE = build/flow/results/ihp-sg13g2/bcr/close
close: gds
	$(STAGE) close $(CLOSE)/6_final.gds "$(STAMPS)/gds.sha256 flow/close.tcl flow/close_repair.tcl flow/clock_balance.tcl \
	  flow/mend.tcl flow/route.mk scripts/open_nets.py" \
	  sh -c 'mkdir -p $(CLOSE) && rm -f $(CLOSE)/6_1_fill.odb $(CLOSE)/6_1_fill.sdc $(CLOSE)/6_0_routed* && \
	  { signoff run signoff/bcr.toml -D variant=base --only parasitics -j $(NUM_CORES) --out build/signoff/close_parasitics; \
	    python3 scripts/open_nets.py build/signoff/close_parasitics/report.json > $(CLOSE)/6_0_routed_open.txt; } && \
	  cp build/signoff/close_parasitics/parasitics/slow_1p08V_125C.spef $(CLOSE)/6_0_routed_slow.spef && \
	  cp build/signoff/close_parasitics/parasitics/fast_1p32V_m40C.spef $(CLOSE)/6_0_routed_fast.spef && \
	  for x in odb sdc; do cp $(RESULTS)/6_final.$$x $(CLOSE)/6_0_routed.$$x; done && \
	  $(FLOW) FLOW_VARIANT=close RUN_SCRIPT=$(CURDIR)/flow/close.tcl RUN_LOG_NAME_STEM=6_0_close run && \
	  test -f $(CLOSE)/6_1_fill.odb -a -f $(CLOSE)/6_1_fill.sdc && \
	  $(FLOW) FLOW_VARIANT=close do-6_report do-gds && \
	  signoff run signoff/bcr.toml -D variant=close --only parasitics -j $(NUM_CORES) --out build/signoff/mend_parasitics && \
	  cp build/signoff/mend_parasitics/parasitics/slow_1p08V_125C.spef $(CLOSE)/6_0_mend_slow.spef && \
	  cp build/signoff/mend_parasitics/parasitics/fast_1p32V_m40C.spef $(CLOSE)/6_0_mend_fast.spef && \
	  cp $(CLOSE)/6_final.odb $(CLOSE)/6_0_mend.odb && cp $(CLOSE)/6_1_fill.sdc $(CLOSE)/6_0_mend.sdc && \
	  rm -f $(CLOSE)/6_1_fill.odb $(CLOSE)/6_1_fill.sdc && \
	  $(FLOW) FLOW_VARIANT=close RUN_SCRIPT=$(CURDIR)/flow/mend.tcl RUN_LOG_NAME_STEM=6_0_mend run && \
	  test -f $(CLOSE)/6_1_fill.odb -a -f $(CLOSE)/6_1_fill.sdc && \
	  $(FLOW) FLOW_VARIANT=close do-6_report do-gds'

# Trim stage on sign-off's extraction of the closed base
# flow/trim.tcl moves the closing-stage clock copies that hang far from their drivers
# on late sinks' paths, and the arbiter spares that placement left past their reach,
# then routes the nets that changed. The copies speed up the late subtree, whose
# registers then launch earlier, so the mend pass (flow/mend.tcl) follows on the
# trimmed layout's own extraction and repairs hold and setup there. The hold stage
# (make final) follows.
TRIM = build/flow/results/ihp-sg13g2/bcr/trim
include flow/trim.mk
trim: close
	$(STAGE) trim $(TRIM)/6_final.gds "$(STAMPS)/close.sha256 flow/trim.tcl flow/trim.mk flow/mend.tcl \
	  flow/close_repair.tcl" \
	  sh -c 'mkdir -p $(TRIM) && rm -f $(TRIM)/6_1_fill.odb $(TRIM)/6_1_fill.sdc $(TRIM)/6_0_* && \
	  signoff run signoff/bcr.toml -D variant=close --only parasitics -j $(NUM_CORES) --out build/signoff/trim_parasitics && \
	  cp build/signoff/trim_parasitics/parasitics/slow_1p08V_125C.spef $(TRIM)/6_0_trim_slow.spef && \
	  cp build/signoff/trim_parasitics/parasitics/fast_1p32V_m40C.spef $(TRIM)/6_0_trim_fast.spef && \
	  cp $(CLOSE)/6_final.odb $(TRIM)/6_0_trim.odb && cp $(CLOSE)/6_1_fill.sdc $(TRIM)/6_0_trim.sdc && \
	  $(FLOW) FLOW_VARIANT=trim RUN_SCRIPT=$(CURDIR)/flow/trim.tcl RUN_LOG_NAME_STEM=6_0_trim run && \
	  test -f $(TRIM)/6_1_fill.odb -a -f $(TRIM)/6_1_fill.sdc && \
	  $(FLOW) FLOW_VARIANT=trim do-6_report do-gds && \
	  signoff run signoff/bcr.toml -D variant=trim --only parasitics -j $(NUM_CORES) --out build/signoff/trim_mend_parasitics && \
	  cp build/signoff/trim_mend_parasitics/parasitics/slow_1p08V_125C.spef $(TRIM)/6_0_mend_slow.spef && \
	  cp build/signoff/trim_mend_parasitics/parasitics/fast_1p32V_m40C.spef $(TRIM)/6_0_mend_fast.spef && \
	  cp $(TRIM)/6_final.odb $(TRIM)/6_0_mend.odb && cp $(TRIM)/6_1_fill.sdc $(TRIM)/6_0_mend.sdc && \
	  rm -f $(TRIM)/6_1_fill.odb $(TRIM)/6_1_fill.sdc $(TRIM)/6_final.* && \
	  $(FLOW) FLOW_VARIANT=trim RUN_SCRIPT=$(CURDIR)/flow/mend.tcl RUN_LOG_NAME_STEM=6_0_mend run && \
	  test -f $(TRIM)/6_1_fill.odb -a -f $(TRIM)/6_1_fill.sdc && \
	  $(FLOW) FLOW_VARIANT=trim do-6_report do-gds'

# Hold at the fast corner alone, on sign-off's extraction of the trimmed base
# flow/fast_hold.tcl repairs hold in each mode with only the fast corner loaded, then
# legalizes the new cells and routes their nets. Every later target reads this variant.
FINAL = build/flow/results/ihp-sg13g2/bcr/final
FAST_HOLD = $(FLOW) FLOW_VARIANT=final RUN_SCRIPT=$(CURDIR)/flow/fast_hold.tcl CORNERS= LIB_FILES="$(FAST_LIBS)" \
  BCR_HOLD_MARGIN=0.05
final: trim
	$(STAGE) final $(FINAL)/6_final.gds "$(STAMPS)/trim.sha256 flow/fast_hold.tcl flow/close_repair.tcl \
	  constraints/bcr_func.sdc constraints/bcr_shift.sdc" \
	  sh -c 'mkdir -p $(FINAL) && rm -f $(FINAL)/6_1_fill.odb $(FINAL)/6_1_fill.sdc $(FINAL)/6_0_* && \
	  signoff run signoff/bcr.toml -D variant=trim --only parasitics -j $(NUM_CORES) --out build/signoff/final_parasitics && \
	  cp build/signoff/final_parasitics/parasitics/fast_1p32V_m40C.spef $(FINAL)/6_0_hold_fast.spef && \
	  cp $(TRIM)/6_final.odb $(FINAL)/6_0_hold.odb && \
	  cp constraints/bcr_func.sdc $(FINAL)/6_0_hold_func.sdc && cp constraints/bcr_shift.sdc $(FINAL)/6_0_hold_shift.sdc && \
	  $(FAST_HOLD) BCR_HOLD_PASS=func RUN_LOG_NAME_STEM=6_0_hold_func run && \
	  mv $(FINAL)/6_1_fill.odb $(FINAL)/6_0_hold_repaired.odb && \
	  $(FAST_HOLD) BCR_HOLD_PASS=shift RUN_LOG_NAME_STEM=6_0_hold_shift run && \
	  test -f $(FINAL)/6_1_fill.odb && cp $(TRIM)/6_1_fill.sdc $(FINAL)/6_1_fill.sdc && \
	  $(FLOW) FLOW_VARIANT=final do-6_report do-gds'

# Floorplan and scan targets on the placed database
# The spares' places are measured on the final layout, which the revision uses.
CHECK = openroad -python -exit scripts/check_floorplan.py --floorplan $(RESULTS)/2_1_floorplan.odb \
  --chains $(RESULTS)/scan_chains.tsv --config flow/config.mk
check-floorplan: place final
	$(CHECK) --odb $(RESULTS)/3_place.odb --places $(FINAL)/6_final.odb

# The same check with the places of the closed base before the trim stage, where two
# arbiter spares lie past 50 um, which must fail
check-floorplan-places-bad: place close
	$(CHECK) --odb $(RESULTS)/3_place.odb --places $(CLOSE)/6_final.odb > build/flow/check_floorplan_places_bad.log 2>&1; \
	  test $$? -eq 1
	grep -q "check_floorplan: spares: FAIL" build/flow/check_floorplan_places_bad.log
	grep "um from the nearest u_arbiter cell, limit 50 um" build/flow/check_floorplan_places_bad.log
	echo "check-floorplan-places-bad: spares fail as they should"

# The same check on a damaged copy, which must fail in each damaged part
check-floorplan-bad: place
	$(CHECK) --odb $(RESULTS)/3_place.odb --damage tests/cases/floorplan_bad/damage.tcl \
	  --sdc func=tests/cases/floorplan_bad/bcr_func_bad.sdc > build/flow/check_floorplan_bad.log 2>&1; test $$? -eq 1
	for check in macros halos pins supply scan spares "spare gates" "constraints func"; do \
	  grep -q "check_floorplan: $$check: FAIL" build/flow/check_floorplan_bad.log || exit 1; \
	  echo "check-floorplan-bad: $$check fails as it should"; \
	done

# CI flow through global placement, then the checks
ci-flow: global-place
	$(CHECK) --odb $(RESULTS)/3_3_place_gp.odb --global-placement

# The damaged copy again, on the globally placed database
ci-floorplan-bad: global-place
	$(CHECK) --odb $(RESULTS)/3_3_place_gp.odb --global-placement --damage tests/cases/floorplan_bad/damage.tcl \
	  --sdc func=tests/cases/floorplan_bad/bcr_func_bad.sdc > build/flow/check_floorplan_bad.log 2>&1; test $$? -eq 1
	for check in macros halos pins supply scan spares "constraints func"; do \
	  grep -q "check_floorplan: $$check: FAIL" build/flow/check_floorplan_bad.log || exit 1; \
	  echo "ci-floorplan-bad: $$check fails as it should"; \
	done

# Every extraction of an earlier layout names its variant, so that an empty build folder,
# which has no later stage's layout, builds as a full one does
EXTRACTION_FILES = Makefile eco/layout.mk flow/views.mk flow/region.mk flow/trim.mk scripts/write_views.sh
check-extractions:
	python3 scripts/check_extractions.py $(EXTRACTION_FILES)

# The same check on the closing stage's recipe without its variant, which must fail
check-extractions-bad:
	mkdir -p build/ci
	python3 scripts/check_extractions.py tests/cases/extractions_bad/close.mk > build/ci/check_extractions_bad.log 2>&1; \
	  test $$? -eq 1
	grep -q "check_extractions: FAIL: tests/cases/extractions_bad/close.mk:5 (build/signoff/mend_parasitics): extraction without -D variant" \
	  build/ci/check_extractions_bad.log
	echo "check-extractions-bad: the extraction without its variant fails as it should"

# RTL clock gates against their registers' loads, on every bench run
gate-check:
	python3 scripts/gate_check.py -j 3

# Checks of every landing
ci:
	scripts/ci.sh

# Worst paths of the critical groups after placement
SLOW_LIBS = $(shell $(FLOW) print-SLOW_LIB_FILES | grep '^SLOW_LIB_FILES: ' | sed 's/^SLOW_LIB_FILES: //')
paths: place
	BCR_ODB=$(RESULTS)/3_place.odb BCR_SDC=constraints/bcr_func.sdc SLOW_LIB_FILES="$(SLOW_LIBS)" \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/report_paths.tcl | tee build/flow/paths.txt

# Picture of the placed layout
LEFS = $(shell $(FLOW) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | grep '^[A-Z_]*: ' | sed 's/^[A-Z_]*: //')
picture: place
	printf 'read_db $(RESULTS)/3_place.odb\nwrite_def build/flow/3_place.def\n' > build/flow/write_def.tcl
	openroad -no_init -exit build/flow/write_def.tcl
	klayout -zz -r flow/picture.py -rd def_file=build/flow/3_place.def -rd lefs="$(LEFS)" \
	  -rd image=build/flow/placed.png -rd width=1200 -rd height=820

# Clock insertion delay, skew and leaves on the final layout, one corner a session
FAST_LIBS = $(shell $(FLOW) print-FAST_LIB_FILES | grep '^FAST_LIB_FILES: ' | sed 's/^FAST_LIB_FILES: //')
# Extract each corner with sign-off
CLOCK_SPEF = build/signoff/clock_parasitics/parasitics
CLOCK_TREE = python3 scripts/clock_tree.py --odb $(FINAL)/6_final.odb \
  --spef slow=$(CLOCK_SPEF)/slow_1p08V_125C.spef --spef fast=$(CLOCK_SPEF)/fast_1p32V_m40C.spef \
  --mode func=constraints/bcr_func.sdc --mode shift=constraints/bcr_shift.sdc \
  --corner "slow=$(SLOW_LIBS)" --corner "fast=$(FAST_LIBS)"
clock-parasitics: final
	signoff run signoff/bcr.toml -D variant=final --only parasitics -j $(NUM_CORES) --out build/signoff/clock_parasitics
clock-tree: clock-parasitics
	$(CLOCK_TREE) --work build/backend/clock_tree --leaves runs/clock_leaves.txt

# The same check with limits below the measured figures, which must fail
clock-tree-bad: clock-parasitics
	mkdir -p build/backend
	$(CLOCK_TREE) --work build/backend/clock_tree_bad --latency 0.5 --skew 0.01 > build/backend/clock_tree_bad.log 2>&1; test $$? -eq 1
	grep -q "clock_tree: FAIL: func slow pclk: insertion" build/backend/clock_tree_bad.log
	grep -q "clock_tree: FAIL: func fast pclk: skew" build/backend/clock_tree_bad.log
	echo "clock-tree-bad: pclk insertion and skew fail as they should"

# Workload power by group, unit, clock cell, macro and gate, from the whole runs' power
# checks of both revisions
POWER_BREAKDOWN = openroad -python -exit scripts/power_breakdown.py
power-breakdown:
	mkdir -p build/power
	$(POWER_BREAKDOWN) --odb $(FINAL)/6_final.odb --instances build/signoff/full/power/instances.tsv \
	  --activity build/signoff/full/activity/activity.tcl --report build/signoff/full/report.json \
	  --registers build/power/registers_base.tsv | tee build/power/breakdown_base.txt
	$(POWER_BREAKDOWN) --odb $(ECO)/6_final.odb --instances build/signoff/eco_full/power/instances.tsv \
	  --activity build/signoff/eco_full/activity/activity.tcl --report build/signoff/eco_full/report.json \
	  --registers build/power/registers_eco.tsv | tee build/power/breakdown_eco.txt

# Picture of the routed layout
routed-picture: final
	printf 'read_db $(FINAL)/6_final.odb\nwrite_def build/flow/6_final_picture.def\n' > build/flow/write_routed_def.tcl
	openroad -no_init -exit build/flow/write_routed_def.tcl
	klayout -zz -r flow/picture.py -rd def_file=build/flow/6_final_picture.def -rd lefs="$(LEFS)" \
	  -rd shown="Metal2 Metal3 Metal4 Metal5 TopMetal1" \
	  -rd image=build/flow/routed.png -rd width=900 -rd height=620

# Whole sign-off of both revisions from a clean build, with every project check
# The two whole runs do not overlap, because together they outgrow the machine's memory.
# The ECO stage runs beside the base's run, and the base's project checks beside the
# revision's. Each check runs even when an earlier one fails, and the target fails at
# the end.
signoff: final
	status=0; mkdir -p build/signoff; \
	echo "signoff: the base revision's whole run, log in build/signoff/full.log"; \
	signoff run signoff/bcr.toml -j $(NUM_CORES) --record --out build/signoff/full > build/signoff/full.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory eco || status=1; \
	wait $$base || status=1; \
	tail -40 build/signoff/full.log; \
	echo "signoff: the arbitration revision's whole run, log in build/signoff/eco_full.log"; \
	signoff run signoff/bcr_eco.toml -j $(NUM_CORES) --record --out build/signoff/eco_full > build/signoff/eco_full.log 2>&1 & revision=$$!; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory clock-tree || status=1; \
	echo "signoff: scripts/scan_shift.sh on the final variant's 6_final.odb"; \
	SCAN_ODB=$(FINAL)/6_final.odb scripts/scan_shift.sh || status=1; \
	for check in scripts/run_bench.sh scripts/xcheck.sh scripts/trace_match.sh scripts/lanes_sweep.sh scripts/gate_check.py \
	    build/eco/src/scripts/xcheck.sh build/eco/src/scripts/trace_match.sh \
	    build/eco/src/scripts/lanes_sweep.sh; do \
	  echo "signoff: $$check"; $$check || status=1; \
	done; \
	wait $$revision || status=1; \
	tail -40 build/signoff/eco_full.log; \
	$(MAKE) --no-print-directory eco-clock-tree || status=1; \
	$(MAKE) --no-print-directory eco-scan || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	test $$status -eq 0

# Release bars on both revisions, after make signoff has written their figures to
# runs/signoff.csv, which a release compares with
release:
	signoff run signoff/bcr.toml --release -j $(NUM_CORES) --out build/signoff/release_base
	signoff run signoff/bcr_eco.toml --release -j $(NUM_CORES) --out build/signoff/release_eco

# Kit's whole DRC deck on the final layouts of both revisions
# The extra and density rules are left out of make signoff, as a release leaves them out at
# this size, so they run here on a configuration of their own.
DECKS_ECO = -D revision=eco -D synth=eco -D design=build/eco/design.json
decks: final eco
	signoff run signoff/bcr_decks.toml --only drc -j $(NUM_CORES) --out build/signoff/decks_base
	signoff run signoff/bcr_decks.toml $(DECKS_ECO) --only drc -j $(NUM_CORES) --out build/signoff/decks_eco

# Clock tree of the arbitration revision, on sign-off's extraction of it
ECO_CLOCK_SPEF = build/signoff/eco_clock_parasitics/parasitics
eco-clock-tree: eco
	signoff run signoff/bcr_eco.toml --only parasitics -j $(NUM_CORES) --out build/signoff/eco_clock_parasitics
	python3 scripts/clock_tree.py --odb $(ECO)/6_final.odb \
	  --spef slow=$(ECO_CLOCK_SPEF)/slow_1p08V_125C.spef --spef fast=$(ECO_CLOCK_SPEF)/fast_1p32V_m40C.spef \
	  --mode func=constraints/bcr_func.sdc --mode shift=constraints/bcr_shift.sdc \
	  --corner "slow=$(SLOW_LIBS)" --corner "fast=$(FAST_LIBS)" --work build/backend/eco_clock_tree

# Patched sources of the arbitration revision
include eco/source.mk

# Hand-off views of both revisions
include flow/views.mk

# Picture of a region after the route stage's repair
include flow/region.mk

# Layout and scan shift of the arbitration revision
include eco/layout.mk
