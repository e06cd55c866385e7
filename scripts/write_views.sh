#!/usr/bin/env bash
# Hand-off views of one revision
set -euo pipefail
cd "$(dirname "$0")/.."

# Take the revision and its flow variant, and each corner's Liberty files from VIEWS_LIBS_<corner>
revision=$1
variant=$2
final=build/flow/results/ihp-sg13g2/bcr/$variant
out=build/views/$revision
work=build/views/work/$revision
corners="slow_1p08V_125C fast_1p32V_m40C"
threads=${NUM_CORES:-2}

# Read the functional SDC as sign-off does, without the flow's scan setting
unset BCR_SCAN_FREE

# Stop with the reason
give_up() {
  echo "views: $revision: FAIL: $1"
  exit 1
}

# Stop on a missing or empty file
need() {
  for file in "$@"; do
    [ -s "$file" ] || give_up "$file is missing or empty"
  done
}

# Run one OpenROAD script with its settings, and stop on its error
run_openroad() {
  local log=$1 script=$2
  shift 2
  if ! env "$@" openroad -no_init -threads "$threads" -exit "$script" > "$log" 2>&1 \
      || grep -q '^\[ERROR\|^Error' "$log"; then
    tail -5 "$log"
    give_up "see $log"
  fi
  grep -h '^write_' "$log"
}

# Check the inputs
echo "views: $revision: from the $variant variant in $final"
need "$final/6_final.odb" "$final/6_final.gds" constraints/bcr_func.sdc constraints/bcr_shift.sdc
for corner in $corners; do
  libraries=VIEWS_LIBS_$corner
  [ -n "${!libraries:-}" ] || give_up "$libraries is not set"
  need ${!libraries}
done
rm -rf "$out" "$work"
mkdir -p "$out" "$work"

# Check the constraints of each mode
echo "views: $revision: SDC of modes func and shift"
python3 scripts/check_view.py sdc constraints/bcr_func.sdc --clocks clk pclk
python3 scripts/check_view.py sdc constraints/bcr_shift.sdc --clocks shift

# Leave the driving cell out of the models' constraints
# A driving cell on the inputs would enter every arc of the model, and the chip adds its own.
echo "views: $revision: functional SDC without set_driving_cell"
grep -v '^[[:space:]]*set_driving_cell' constraints/bcr_func.sdc > "$work/bcr_func_model.sdc"
python3 scripts/check_view.py sdc "$work/bcr_func_model.sdc" --clocks clk pclk --no-driver

# Extract the parasitics of each corner with sign-off
echo "views: $revision: sign-off's extraction of $final/6_final.odb"
signoff run signoff/bcr.toml -D variant="$variant" --only parasitics -j "$threads" \
  --out "$work/signoff" > "$work/parasitics.log" 2>&1 || { tail -5 "$work/parasitics.log"; give_up "extraction failed"; }
grep -h '^PASS\|^FAIL\|^SIGNOFF' "$work/parasitics.log"
for corner in $corners; do
  need "$work/signoff/parasitics/$corner.spef"
  cp "$work/signoff/parasitics/$corner.spef" "$out/bcr_$corner.spef"
  python3 scripts/check_view.py spef "$out/bcr_$corner.spef"
done

# Write the abstract and the netlist
echo "views: $revision: LEF abstract and netlist"
run_openroad "$work/abstract.log" flow/write_abstract.tcl VIEWS_ODB="$final/6_final.odb" \
  VIEWS_LEF="$out/bcr.lef" VIEWS_NETLIST="$out/bcr.v"
python3 scripts/check_view.py netlist "$out/bcr.v"
python3 scripts/check_view.py lef "$out/bcr.lef" --netlist "$out/bcr.v"

# Copy the GDS
echo "views: $revision: GDS"
cp "$final/6_final.gds" "$out/bcr.gds"
python3 scripts/check_view.py gds "$out/bcr.gds" --macros 14 --lef "$out/bcr.lef"

# Write stand-alone constraints of each mode at each corner, each in a session of its own
# The port delays become numbers from the final layout, and the views alone must time every
# port as the project's constraints do on the layout.
for corner in $corners; do
  libraries=VIEWS_LIBS_$corner
  for mode in func shift; do
    echo "views: $revision: stand-alone SDC of mode $mode at $corner"
    clocks="clk pclk"
    [ "$mode" = shift ] && clocks=shift
    run_openroad "$work/sdc_${mode}_$corner.log" flow/write_port_sdc.tcl VIEWS_CORNER="$corner" \
      VIEWS_LIBS="${!libraries}" VIEWS_ODB="$final/6_final.odb" VIEWS_SPEF="$out/bcr_$corner.spef" \
      VIEWS_SDC="constraints/bcr_$mode.sdc" VIEWS_OUT="$out/bcr_${mode}_$corner.sdc" \
      VIEWS_SLACKS="$work/ports_${mode}_$corner.tsv"
    python3 scripts/check_view.py sdc "$out/bcr_${mode}_$corner.sdc" --clocks $clocks --standalone
    python3 scripts/check_view.py ports "$out/bcr_${mode}_$corner.sdc" --netlist "$out/bcr.v" \
      --spef "$out/bcr_$corner.spef" --libs ${!libraries} --slacks "$work/ports_${mode}_$corner.tsv"
  done
done

# Write a timing model at each corner, each in a session of its own
slower=
for corner in $corners; do
  echo "views: $revision: Liberty at $corner"
  libraries=VIEWS_LIBS_$corner
  run_openroad "$work/liberty_$corner.log" flow/write_timing_model.tcl VIEWS_CORNER="$corner" VIEWS_LIBS="${!libraries}" \
    VIEWS_ODB="$final/6_final.odb" VIEWS_SDC="$work/bcr_func_model.sdc" VIEWS_SPEF="$out/bcr_$corner.spef" \
    VIEWS_LIB="$out/bcr_$corner.lib" VIEWS_CLOCKS="$work/clock_$corner.tsv"
  python3 scripts/check_view.py liberty "$out/bcr_$corner.lib" --netlist "$out/bcr.v" ${slower:+--slower "$slower"}
  slower=$out/bcr_$corner.lib
done

echo "views: $revision: done"
ls -l "$out"
