# ECO source tree

ECO_SOURCE = build/eco/src
ECO_SOURCE_STAGE = build/eco/stage
ECO_SOURCE_CASES = $(patsubst %/,%,$(dir $(wildcard tests/cases/*/case.txt)))
ECO_SOURCE_COPIED = rtl tb model constraints scripts doc design.json $(ECO_SOURCE_CASES)

# Keep the including Makefile's default goal
eco_source_goal := $(.DEFAULT_GOAL)

.PHONY: eco-source

# Copy the sources and apply every patch of eco/ in name order
# Patch a staged copy and synchronize it by content, so that only changed files
# get a new date and the copy's own build/ stays. A patch that does not apply
# exactly removes the old copy, because nothing may run on stale sources.
eco-source:
	rm -rf $(ECO_SOURCE_STAGE)
	mkdir -p $(ECO_SOURCE_STAGE)
	cp -R --parents $(ECO_SOURCE_COPIED) $(ECO_SOURCE_STAGE)/
	@for file in $(sort $(wildcard eco/*.patch)); do \
	  echo "eco-source: applying $$file"; \
	  patch -d $(ECO_SOURCE_STAGE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$file || { \
	    echo "eco-source: $$file does not apply"; \
	    rm -rf $(ECO_SOURCE_STAGE) $(ECO_SOURCE); \
	    exit 1; \
	  }; \
	done
	mkdir -p $(ECO_SOURCE)
	rsync -rlp --checksum --delete --exclude=/build/ $(ECO_SOURCE_STAGE)/ $(ECO_SOURCE)/
	rm -rf $(ECO_SOURCE_STAGE)
	python3 eco/design_paths.py $(ECO_SOURCE)/design.json build/eco/design.json $(ECO_SOURCE)
	@echo "eco-source: $(ECO_SOURCE) holds the patched sources"

.DEFAULT_GOAL := $(eco_source_goal)
