# Hand-off views

# List the Liberty files of each sign-off corner as the flow does
VIEWS_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk
views_libs = $(shell $(VIEWS_FLOW) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')
VIEWS_WRITE = VIEWS_LIBS_slow_1p08V_125C="$(call views_libs,SLOW)" \
  VIEWS_LIBS_fast_1p32V_m40C="$(call views_libs,FAST)" scripts/write_views.sh

# Keep the including Makefile's default goal
views_goal := $(.DEFAULT_GOAL)

.PHONY: views views-base views-eco

# Write the base revision's views from the final variant
views-base: final
	$(VIEWS_WRITE) base final

# Write the arbitration revision's views from the eco variant
views-eco: eco
	$(VIEWS_WRITE) eco eco

# Write both
views: views-base views-eco

.DEFAULT_GOAL := $(views_goal)
