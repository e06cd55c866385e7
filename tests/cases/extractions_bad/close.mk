# Negative case of scripts/check_extractions.py (make check-extractions-bad)
# The closing stage's second extraction as it stood before it named its variant: on an
# empty build folder it reads the final variant's layout, which no stage has written yet.
close: gds
	$(STAGE) close $(CLOSE)/6_final.gds "$(STAMPS)/gds.sha256 flow/close.tcl" \
	  sh -c 'signoff run signoff/bcr.toml -D variant=base --only parasitics -j $(NUM_CORES) --out build/signoff/close_parasitics && \
	  $(FLOW) FLOW_VARIANT=close RUN_SCRIPT=$(CURDIR)/flow/close.tcl RUN_LOG_NAME_STEM=6_0_close run && \
	  signoff run signoff/bcr.toml --only parasitics -j $(NUM_CORES) --out build/signoff/mend_parasitics && \
	  $(FLOW) FLOW_VARIANT=close RUN_SCRIPT=$(CURDIR)/flow/mend.tcl RUN_LOG_NAME_STEM=6_0_mend run'
