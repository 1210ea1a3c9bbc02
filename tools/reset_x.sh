#!/bin/bash
# Usage: tools/reset_x.sh TOP_NETLIST PROBE_NETLIST OUT_DIR
# Exit 0: every control output known, 1: the bench found x or z, 2: no verdict.
set -u
cd "$(dirname "$0")/.."

if [ $# -ne 3 ]; then
  echo "usage: tools/reset_x.sh TOP_NETLIST PROBE_NETLIST OUT_DIR"
  exit 2
fi
top=$1
probe=$2
out=$3
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=tb/reset_x_tb.sv
threads=2
limit_s=1200

# INPUTS
for file in "$top" "$probe" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$bench"; do
  [ -f "$file" ] || { echo "reset_x: $file not found"; exit 2; }
done
instances=$(grep -cE '^\s*fcp_probe\s' "$top")
if [ "$instances" != 4 ]; then
  echo "reset_x: $top has $instances fcp_probe instances, 4 expected"
  exit 2
fi
grep -qE '^\s*module\s+fcp_probe\b' "$probe" || { echo "reset_x: $probe defines no fcp_probe"; exit 2; }

# FILE LIST
# The SRAM models run in their FUNCTIONAL view, without timing checks.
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
  case $line in -*) ;; *) [ -f "$line" ] || { echo "reset_x: $line not found"; exit 2; };; esac
done < "$out/files.f"

# SIMULATION
# Four states, no timing: every register and memory bit starts at x.
start=$(date +%s)
timeout "$limit_s" poppy sim -f "$out/files.f" --top reset_x_tb -nospecify --timescale 1ns/1ps \
  --threads "$threads" --build-threads "$threads" --seed 1 > "$out/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# VERDICT
# A pass needs the bench's pass line, exit 0 and no error. A fail verdict
# counts only with the exit 1 that the bench's errors give.
verdict=$(grep -E '^RESET X CHECK (PASS|FAIL)' "$out/sim.log" | tail -1)
errors=$(grep -ci 'error' "$out/sim.log")
echo "reset_x: $top, $probe, exit $status, ${seconds} s"
grep -E '^(\[|data outputs|register reads)' "$out/sim.log" | head -8
[ "$status" = 124 ] && echo "reset_x: time-out after $limit_s s"
if [ "$status" = 0 ] && [ "$errors" = 0 ] && [[ "$verdict" == "RESET X CHECK PASS"* ]]; then
  echo "$verdict"
  exit 0
fi
grep -i 'error' "$out/sim.log" | head -20
if [ "$status" = 1 ] && [[ "$verdict" == "RESET X CHECK FAIL"* ]]; then
  echo "$verdict"
  exit 1
fi
echo "RESET X CHECK: no verdict, see $out/sim.log"
exit 2
