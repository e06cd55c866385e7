#!/usr/bin/env bash
# Scan shift simulation of the placed or final netlist
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/ihp-sg13g2/bcr/base
odb=${SCAN_ODB:-$results/3_place.odb}
chain_file=${SCAN_CHAINS:-$results/scan_chains.tsv}
damage=${SCAN_DAMAGE:-}
out=${SCAN_OUT:-build/scan}
chains=8
mkdir -p "$out"

# Report every chain as failed when the run cannot finish
give_up() {
  echo "scan_shift: $1"
  echo "scan_shift: 0 passed, $chains failed"
  exit 1
}

for file in "$odb" "$chain_file" $damage; do
  [ -f "$file" ] || give_up "$file is missing"
done

# Read each chain's recorded length
# Positions must run from 0 without a gap, so the row count is the length.
lengths=$(awk -F'\t' -v chains=$chains '
  NR == 1 { next }
  $1 !~ /^[0-9]+$/ || $1 >= chains || $2 !~ /^[0-9]+$/ || NF != 4 { print "bad line " NR; bad = 1; exit }
  { count[$1]++; if ($2 + 1 > top[$1]) top[$1] = $2 + 1 }
  END {
    if (bad) exit 1
    for (k = 0; k < chains; k++) {
      if (top[k] != count[k]) { print "chain " k " has gaps"; exit 1 }
      if (count[k]) printf "+length%d=%d ", k, count[k]
    }
  }' "$chain_file") || give_up "cannot read $chain_file: $lengths"
echo "scan_shift: recorded lengths from $chain_file: $lengths"

# Write the netlist from the database
echo "scan_shift: writing the netlist of $odb"
cat > "$out/write_netlist.tcl" <<EOF
read_db $odb
${damage:+source $damage}
write_verilog $out/bcr_scan.v
EOF
rm -f "$out/bcr_scan.v"
SCAN_CHAINS=$chain_file timeout 600 openroad -no_init -threads 4 -exit "$out/write_netlist.tcl" > "$out/netlist.log" 2>&1
[ -s "$out/bcr_scan.v" ] || { tail -5 "$out/netlist.log"; give_up "no netlist written"; }
grep -i 'scan damage' "$out/netlist.log"
echo "scan_shift: $(grep -c '^ *sg13g2_\|^ *RM_IHPSG13' "$out/bcr_scan.v") cells in the netlist"

# Match the flip-flops of the netlist with the chain file
# A flip-flop left out of every chain, or a chain file from another run, makes the lengths meaningless.
flops=$(grep -c '^ *sg13g2_s\?e\?df' "$out/bcr_scan.v")
recorded=$(($(wc -l < "$chain_file") - 1))
echo "scan_shift: $flops flip-flops in the netlist, $recorded registers in the chain file"
[ "$flops" -eq "$recorded" ] || give_up "the chain file does not cover the netlist's flip-flops"

# Generate cell models from the kit's Liberty
# read_liberty leaves the clock gates out, so tb/bcr_scan_gate.sv models sg13g2_slgcp_1.
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || give_up "cell models not generated from $liberty"
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$out/cells.v tb/bcr_scan_gate.sv $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $sram_models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"

# Build the bench on the netlist
echo "scan_shift: building with Verilator"
start=$SECONDS
rm -rf "$out/obj"
timeout 3600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 -DFUNCTIONAL \
  --top-module bcr_scan_tb --Mdir "$out/obj" -o bcr_scan_tb $models "$out/bcr_scan.v" tb/bcr_scan_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; give_up "build failed"; }
echo "scan_shift: built in $((SECONDS - start)) s"

# Shift the pattern through every chain
start=$SECONDS
timeout 1800 "$out/obj/bcr_scan_tb" $lengths +period_ns=50 > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
echo "scan_shift: simulated in $((SECONDS - start)) s"
summary=$(grep -E '^scan_shift: [0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -1)
[ $status -eq 0 ] && [ -n "$summary" ] || give_up "simulation ended without a result (exit $status)"
[ "$summary" = "scan_shift: $chains passed, 0 failed" ]
