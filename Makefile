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

.PHONY: synth floorplan global-place place ci-flow check-floorplan check-floorplan-bad ci-floorplan-bad ci paths picture

# Synthesis
synth:
	$(STAGE) synth $(RESULTS)/1_synth.odb "$(RTL) flow/config.mk" \
	  $(FLOW) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan, macros, pins, rows and grid
floorplan: synth
	$(STAGE) floorplan $(RESULTS)/2_floorplan.odb "$(STAMPS)/synth.sha256 constraints/bcr_func.sdc $(FLOORPLAN_TCL) flow/config.mk" \
	  $(FLOW) do-floorplan

# Global placement and scan chains
global-place: floorplan
	$(STAGE) global-place $(RESULTS)/3_3_place_gp.odb "$(STAMPS)/floorplan.sha256 flow/scan_stitch.tcl flow/config.mk" \
	  $(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and detailed placement
place: global-place
	$(STAGE) place $(RESULTS)/3_place.odb "$(STAMPS)/global-place.sha256 flow/detail_place.tcl flow/config.mk" \
	  $(FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Floorplan and scan targets on the placed database
CHECK = openroad -python -exit scripts/check_floorplan.py --floorplan $(RESULTS)/2_1_floorplan.odb \
  --chains $(RESULTS)/scan_chains.tsv --config flow/config.mk
check-floorplan: place
	$(CHECK) --odb $(RESULTS)/3_place.odb

# The same check on a damaged copy, which must fail in each damaged part
check-floorplan-bad: place
	$(CHECK) --odb $(RESULTS)/3_place.odb --damage tests/cases/floorplan_bad/damage.tcl \
	  --sdc func=tests/cases/floorplan_bad/bcr_func_bad.sdc > build/flow/check_floorplan_bad.log 2>&1; test $$? -eq 1
	for check in macros halos pins supply scan "constraints func"; do \
	  grep -q "check_floorplan: $$check: FAIL" build/flow/check_floorplan_bad.log || exit 1; \
	  echo "check-floorplan-bad: $$check fails as it should"; \
	done

# Continuous integration: through global placement, then the checks
ci-flow: global-place
	$(CHECK) --odb $(RESULTS)/3_3_place_gp.odb --global-placement

# The damaged copy again, on the globally placed database
ci-floorplan-bad: global-place
	$(CHECK) --odb $(RESULTS)/3_3_place_gp.odb --global-placement --damage tests/cases/floorplan_bad/damage.tcl \
	  --sdc func=tests/cases/floorplan_bad/bcr_func_bad.sdc > build/flow/check_floorplan_bad.log 2>&1; test $$? -eq 1
	for check in macros halos pins supply scan "constraints func"; do \
	  grep -q "check_floorplan: $$check: FAIL" build/flow/check_floorplan_bad.log || exit 1; \
	  echo "ci-floorplan-bad: $$check fails as it should"; \
	done

# Every check of a landing: model, scenes, bench, mutants, coverage, flow, early sign-off
ci:
	scripts/ci.sh

# Worst paths of the plan's critical groups after placement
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
