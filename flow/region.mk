# Region picture after global routing's repair

# Point REGION_RESULTS at a run that wrote 5_1_grt_post_repair.odb beside its 4_cts.odb and .sdc,
# because the flow does not keep that database.
REGION_RESULTS ?= build/flow/results/ihp-sg13g2/bcr/grtdiag
REGION_REPAIRED_ODB ?= $(REGION_RESULTS)/5_1_grt_post_repair.odb
REGION_BEFORE_ODB ?= $(REGION_RESULTS)/4_cts.odb
REGION_SDC ?= $(REGION_RESULTS)/4_cts.sdc
REGION_WINDOW ?= 2440 530 2640 670
REGION_MARKED ?= u_norm/_23337_
REGION_WORK ?= build/region
REGION_IMAGE ?= runs/grt_region.png
REGION_LIBS = $(shell $(FLOW) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')
REGION_MIN_LAYER = $(shell $(FLOW) print-MIN_ROUTING_LAYER | sed -n 's/^MIN_ROUTING_LAYER: //p')
REGION_MAX_LAYER = $(shell $(FLOW) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p')

# Keep the including Makefile's default goal
region_goal := $(.DEFAULT_GOAL)

.PHONY: grt-region-picture

# Route the repaired layout afresh, then draw the window's tiles and cells
# The congestion maps stay empty without the GUI, so OpenROAD runs it on Qt's
# offscreen platform, and -exit still ends the session.
grt-region-picture:
	rm -f $(REGION_WORK)/region_cells.tsv $(REGION_WORK)/region_tiles.tsv
	mkdir -p $(REGION_WORK)
	BCR_REPAIRED_ODB=$(REGION_REPAIRED_ODB) BCR_BEFORE_ODB=$(REGION_BEFORE_ODB) BCR_SDC=$(REGION_SDC) \
	  BCR_LIBS="$(REGION_LIBS)" MIN_ROUTING_LAYER=$(REGION_MIN_LAYER) MAX_ROUTING_LAYER=$(REGION_MAX_LAYER) \
	  BCR_FASTROUTE=flow/fastroute.tcl BCR_WINDOW="$(REGION_WINDOW)" BCR_WORK=$(REGION_WORK) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_settings -threads 2 -gui -exit scripts/region_cells.tcl
	klayout -zz -r scripts/region_picture.py -rd cells=$(REGION_WORK)/region_cells.tsv \
	  -rd tiles=$(REGION_WORK)/region_tiles.tsv -rd window="$(REGION_WINDOW)" -rd marked=$(REGION_MARKED) \
	  -rd image=$(REGION_IMAGE) -rd width=1000 -rd height=700

.DEFAULT_GOAL := $(region_goal)
