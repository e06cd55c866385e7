include = "signoff/bcr.limits.toml"
design = "build/eco/design.json"

# Five times the usual time: about 90,000 cells on a 9.65 mm2 die, and a whole run
# shares the machine with the other revision's run or checks. Under such load the
# arbitration revision's rtl check on the seventh layout took 4,333 s and left nine
# registers unpaired; alone, on the same layout, it passed in 1,000 s.
patience = 5

# Layout of the eco variant
# The netlist for equivalence is the revised RTL, synthesized whole in that variant.
[files]
synth = "build/flow/results/ihp-sg13g2/bcr/eco/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/bcr/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/bcr/eco/6_final.gds"

# Metal-only revision on the base's spare cells
# The layers that may change are Metal1 to Metal5 and Via1 to Via4, which carry
# every signal route and the pins' connections. The layers listed are held: the
# supply grid's TopVia1 and TopMetal1 straps, and TopVia2 and TopMetal2, which
# stay empty for the chip. Everything below Metal1 belongs to the cells, which
# base_layers holds with their places and masters.
[frozen]
start = "build/flow/results/ihp-sg13g2/bcr/final/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the revision changes only the signal metal and vias, reusing spare cells placed in the base"

# The kit's extra DRC rules are left out, as a release leaves them out at this size. With them
# the drc check took 6,603 s of a whole run (the revision's run on the seventh layout, where they
# passed); without them both whole runs and both releases fit one session of make signoff.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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

# Cells added or moved
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 250

# Longest idle gap within an output line on the sustained workload
[[goal]]
figure = "bench_max_gap"
max = 3
