include = "signoff/bcr.limits.toml"
name = "bcr-decks-$revision"
design = "$design"

# A whole-die deck on one core for the extra rules: allow five times the usual time
patience = 5

# The kit's whole DRC deck on a final layout: the main rules, the extra rules and
# the density rules. It is run by make decks, outside make signoff, and only drc
# is meant to be run from it (--only drc). The sign-off configurations leave the
# extra rules out, as a release does at this size.

# -D revision=eco with -D design=build/eco/design.json takes the arbitration revision
[vars]
revision = "final"
synth = "base"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/bcr/$synth/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/bcr/$revision/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/bcr/$revision/6_final.gds"

[decks]
extra_rules = true
density = true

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
