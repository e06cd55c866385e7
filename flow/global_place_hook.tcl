# After global placement: spare cells, then the scan chains, which take the
# spare flip-flops in with the rest
source $::env(BCR_ROOT)/flow/spares.tcl
source $::env(BCR_ROOT)/flow/scan_stitch.tcl
