#!/bin/bash
# Usage: tools/scan_shift.sh TOP_NETLIST PROBE_NETLIST OUT_DIR
# Exit 0: every chain flushed, 1: a fail verdict, 2: no verdict.
set -u
cd "$(dirname "$0")/.."

if [ $# -ne 3 ]; then
  echo "usage: tools/scan_shift.sh TOP_NETLIST PROBE_NETLIST OUT_DIR"
  exit 2
fi
top=$1
probe=$2
out=$3
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=tb/scan_shift_tb.sv
chains=8
threads=4
limit_s=600

# INPUTS
for file in "$top" "$probe" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$bench"; do
  [ -f "$file" ] || { echo "scan_shift: $file not found"; exit 2; }
done
instances=$(grep -cE '^\s*fcp_probe\s' "$top")
if [ "$instances" != 4 ]; then
  echo "scan_shift: $top has $instances fcp_probe instances, 4 expected"
  exit 2
fi
grep -qE '^\s*module\s+fcp_probe\b' "$probe" || { echo "scan_shift: $probe defines no fcp_probe"; exit 2; }

# SCAN FLOPS
top_flops=$(grep -cE '^\s*sg13g2_sdf[a-z0-9_]*\s' "$top")
probe_flops=$(grep -cE '^\s*sg13g2_sdf[a-z0-9_]*\s' "$probe")
flops=$(( top_flops + instances * probe_flops ))
echo "scan_shift: $top_flops scan flops in the top, $probe_flops in the partition, $flops in all"
if [ "$top_flops" = 0 ] || [ "$probe_flops" = 0 ]; then
  echo "scan_shift: a netlist holds no scan flop"
  exit 2
fi

# FILE LIST
mkdir -p "$out"
{
  echo "-DFUNCTIONAL"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  for name in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
      RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
    echo "$sram/$name.v"
  done
  realpath "$probe" "$top" "$bench"
} > "$out/files.f"
while read -r line; do
  case $line in -*) ;; *) [ -f "$line" ] || { echo "scan_shift: $line not found"; exit 2; };; esac
done < "$out/files.f"

# SIMULATION
start=$(date +%s)
timeout "$limit_s" poppy sim -f "$out/files.f" --top scan_shift_tb -nospecify --timescale 1ns/1ps \
  --threads "$threads" --build-threads "$threads" --seed 1 > "$out/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# CHAIN LENGTHS
# Every chain must report a length, and together they must hold every scan
# flop of the netlists: a chain that skips or repeats a flop fails here even
# where its own flush passed.
verdict=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$out/sim.log" | tail -1)
errors=$(grep -ci 'error' "$out/sim.log")
echo "scan_shift: $top, $probe, exit $status, ${seconds} s"
grep -E '^SCAN CHAIN ' "$out/sim.log"
found=$(grep -cE "^SCAN CHAIN [0-9]+ LENGTH [0-9]+$" "$out/sim.log")
distinct=$(grep -E "^SCAN CHAIN [0-9]+ LENGTH [0-9]+$" "$out/sim.log" | awk '{print $3}' | sort -u | wc -l)
total=$(grep -E "^SCAN CHAIN [0-9]+ LENGTH [0-9]+$" "$out/sim.log" | awk '{sum += $5} END {print sum + 0}')
lengths_ok=0
if [ "$found" = "$chains" ] && [ "$distinct" = "$chains" ] && [ "$total" = "$flops" ]; then
  lengths_ok=1
fi
echo "scan_shift: $found of $chains chains measured, $total cycles of length against $flops scan flops"

# VERDICT
# A pass needs the bench's pass line, exit 0, no error and the lengths to
# add up. A fail verdict is the bench's fail line with the exit 1 that its
# errors give, or a passing bench whose lengths do not add up.
[ "$status" = 124 ] && echo "scan_shift: time-out after $limit_s s"
if [ "$status" = 0 ] && [ "$errors" = 0 ] && [[ "$verdict" == "SCAN SHIFT PASS"* ]]; then
  if [ "$lengths_ok" = 1 ]; then
    echo "$verdict"
    exit 0
  fi
  echo "SCAN SHIFT FAIL: $found of $chains chains measured, their lengths add up to $total, the netlists hold $flops scan flops"
  exit 1
fi
grep -i 'error' "$out/sim.log" | head -20
if [ "$status" = 1 ] && [[ "$verdict" == "SCAN SHIFT FAIL"* ]]; then
  echo "$verdict"
  exit 1
fi
echo "SCAN SHIFT: no verdict, see $out/sim.log"
exit 2
