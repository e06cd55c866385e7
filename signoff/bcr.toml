include = "signoff/bcr.limits.toml"
design = "design.json"

# Five times the usual time: about 90,000 cells on a 9.65 mm2 die, and a whole run
# shares the machine with the other revision's run or checks. Under such load the
# arbitration revision's rtl check on the seventh layout took 4,333 s and left nine
# registers unpaired; alone, on the same layout, it passed in 1,000 s.
patience = 5

# Final layout of the final variant (the hold stage after the trim stage)
# -D variant=trim judges the trimmed layout before the hold stage, -D variant=close the
# closed layout before the trim stage, and -D variant=base the routed layout before the
# closing stage.
[vars]
variant = "final"

[files]
synth = "build/flow/results/ihp-sg13g2/bcr/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/bcr/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/bcr/$variant/6_final.gds"

# The kit's extra DRC rules are left out, as a release leaves them out at this size. With them
# the drc check took 6,603 s of a whole run (the revision's run on the seventh layout, where they
# passed); without them both whole runs and both releases fit one session of make signoff.
[decks]
extra_rules = false

# Models that also check every enable against the used accesses of the run
# (tests/cases/used_accesses, written by scripts/used_accesses.py)
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tests/used_accesses/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tests/used_accesses/sram_models.sv"]

# Ring macros enabled on refused reads, as in release 2.0
[[fault]]
patch = "tests/faults/ring_read_enables.patch"
fails = "bench"

# Every row of a fetch read, whether or not a beat takes it
[[fault]]
patch = "tests/faults/fetch_row_enables.patch"
fails = "bench"

# Ring read-data registers loaded in every cycle
[[fault]]
patch = "tests/faults/capture_enable_high.patch"
command = "make gate-check"
says = "gate_check: FAIL: u_ring_1.capture[0].used.u_gate: open in"

# Ring write addresses loaded in every cycle
[[fault]]
patch = "tests/faults/address_enable_high.patch"
command = "make gate-check"
says = "gate_check: FAIL: u_ingest.address[1].u_gate: open in"

# Start-of-line error counter without its load for a missing pix_sol
[[fault]]
patch = "tests/faults/sol_error_load.patch"
command = "make gate-check"
says = "gate_check: FAIL: u_ingest.u_sol_error_gate: lost loads"

# Fit's job registers closed in the cycle that takes the job
[[fault]]
patch = "tests/faults/fit_gate_pop.patch"
command = "make gate-check"
says = "gate_check: FAIL: u_fit.u_fit_gate: lost loads, closed in"

[[mode]]
name = "func"
sdc = ["constraints/bcr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bcr_shift.sdc"]

# Scan inserted by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.config_toggle", "u_apb.status_toggle"]
reason = "each side flips its toggle at the edge that changes its held word, and the other side samples it through bcr_sync; the reset that owns a handshake clears it on both sides"

[[crossing]]
scheme = "qualified"
from = ["u_apb.config_value", "u_apb.status_held"]
reason = "held data with no reset, changed only at the edge that flips its toggle and then unchanged for at least 80 ns; the other side takes it only on a change of the synchronized toggle, two or three of its clock edges later"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted at once and released through bcr_reset_sync in each domain that it resets"

# Resets in test mode
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester holds the resets steady while the chains shift"

# Constant APB ready
[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "every APB transfer completes in its access phase, so pready is tied high"
