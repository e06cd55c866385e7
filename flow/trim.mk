# Trim stage settings (flow/trim.tcl)
# Kept apart from flow/route.mk, which the earlier stages read, so that changing them
# reruns the trim stage alone.
# A clk sink is late when it arrives more than BCR_TRIM_SKEW ns after the earliest,
# under the 0.6 ns skew target. A closing-stage copy on a late sink's clock path
# that lies more than BCR_TRIM_COPY_REACH um from its driver goes beside it.
export BCR_TRIM_SKEW = 0.55
export BCR_TRIM_COPY_REACH = 200
# An arbiter spare or tie more than BCR_TRIM_SPARE_REACH um from the nearest arbiter
# cell goes to BCR_TRIM_SPARE_PLACE um from it, and the stage fails if legalization
# leaves it past make check-floorplan's BCR_TRIM_SPARE_LIMIT um.
export BCR_TRIM_SPARE_REACH = 40
export BCR_TRIM_SPARE_LIMIT = 50
export BCR_TRIM_SPARE_PLACE = 20
