#!/bin/bash
# Usage: SCAN_LIBS="FAST.lib ..." tools/scan_shift.sh TOP_NETLIST PROBE_NETLIST TOP_SPEF PROBE_SPEF OUT_DIR
# Exit 0: every chain flushed, 1: a fail verdict, 2: no verdict.
set -u
cd "$(dirname "$0")/.."

if [ $# -ne 5 ] || [ -z "${SCAN_LIBS:-}" ]; then
  echo "usage: SCAN_LIBS=\"FAST.lib ...\" tools/scan_shift.sh TOP_NETLIST PROBE_NETLIST TOP_SPEF PROBE_SPEF OUT_DIR"
  exit 2
fi
top=$1
probe=$2
top_spef=$3
probe_spef=$4
out=$5
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=tb/scan_shift_tb.sv
sdc=constraints/fcp_top.sdc
chains=8
threads=4
limit_s=600

# The receiver behind each lockup latch gets its clock 10 ns late, a
# quarter of the bench's 40 ns test clock. That is later than any launch
# and than the bench's scan_in change at 5 ns, so data through an open
# latch always reaches it first, and well inside the half period that a
# working latch holds its bit for.
lag_ns=10

start_all=$(date +%s)

# INPUTS
for file in "$top" "$probe" "$top_spef" "$probe_spef" $SCAN_LIBS "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$bench" "$sdc" scripts/scan_sdf.tcl scripts/scan_chains.py; do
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

# DELAYS
# One timing session on both netlists, the partition's parasitics under
# each instance, in the shift mode's constraints.
mkdir -p "$out"
rm -rf "$out/fast" "$out/lag"
rm -f "$out"/{fast.sdf,lag.sdf,edges.txt,plusargs.f,files.f,timing.log,chains.log}
start=$(date +%s)
FCP_LIBS="$SCAN_LIBS" FCP_NETLISTS="$top $probe" FCP_TOP=fcp_top FCP_BLOCK=fcp_probe \
  FCP_SPEF="$top_spef" FCP_BLOCK_SPEF="$probe_spef" FCP_SDC="$sdc" \
  FCP_SDF="$out/fast.sdf" FCP_EDGES="$out/edges.txt" \
  timeout "$limit_s" laypnr -threads "$threads" -exit scripts/scan_sdf.tcl > "$out/timing.log" 2>&1
status=$?
timing_s=$(( $(date +%s) - start ))
if [ "$status" != 0 ] || [ ! -s "$out/fast.sdf" ] || [ ! -s "$out/edges.txt" ]; then
  grep -iE 'error|scan sdf' "$out/timing.log" | head -20
  echo "SCAN SHIFT: no verdict, the timing session ended with exit $status, see $out/timing.log"
  exit 2
fi
grep '^scan sdf:' "$out/timing.log"
echo "scan_shift: delays written in $timing_s s"

# CHAINS
"${PYTHON:-python3}" scripts/scan_chains.py "$top" "$probe" --cells "$cells/sg13g2_stdcell.v" --chains "$chains" \
  --edges "$out/edges.txt" --lag "$lag_ns" --lag-sdf "$out/lag.sdf" --plusargs "$out/plusargs.f" > "$out/chains.log" 2>&1
trace_status=$?
grep -v '^LOCKUP ' "$out/chains.log"
if [ "$trace_status" != 0 ] && [ "$trace_status" != 1 ]; then
  echo "SCAN SHIFT: no verdict, the chain trace ended with exit $trace_status, see $out/chains.log"
  exit 2
fi
lagged=$(grep -c ', lag ' "$out/chains.log")

# FILE LIST
{
  echo "-DFUNCTIONAL"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  for name in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
      RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
    echo "$sram/$name.v"
  done
  realpath "$probe" "$top" "$bench"
  cat "$out/plusargs.f"
} > "$out/files.f"
while read -r line; do
  case $line in -*|+*) ;; *) [ -f "$line" ] || { echo "scan_shift: $line not found"; exit 2; };; esac
done < "$out/files.f"

# SIMULATION
# Two runs side by side on half the threads each: the delays alone, and
# the delays with the lockup receivers' lag. Timing checks turn the flop
# that they fire on to x.
sdf_scope=scan_shift_tb.dut
run_names="fast lag"
declare -A sdf_options=(
  [fast]="-sdf min:$sdf_scope=$out/fast.sdf"
  [lag]="-sdf min:$sdf_scope=$out/fast.sdf -sdf min:$sdf_scope=$out/lag.sdf"
)
start=$(date +%s)
for run in $run_names; do
  mkdir -p "$out/$run"
  (
    begin=$(date +%s)
    timeout "$limit_s" poppy sim -f "$out/files.f" --top scan_shift_tb --timescale 1ns/1ps ${sdf_options[$run]} \
      -tchk_xgen -tchk_report "$out/$run/violations.txt" \
      --threads $(( threads / 2 )) --build-threads $(( threads / 2 )) --seed 1 > "$out/$run/sim.log" 2>&1
    echo "$? $(( $(date +%s) - begin ))" > "$out/$run/status"
  ) &
done
wait
simulation_s=$(( $(date +%s) - start ))

# RUNS
# A run passes with the bench's pass line, exit 0, no error, every SDF
# cell found and no timing check fired, and lengths that add up to the
# scan flops. A chain that skips or repeats a flop fails there even where
# its own flush passed.
passed=0
failed=0
for run in $run_names; do
  log=$out/$run/sim.log
  read -r status seconds < "$out/$run/status" 2>/dev/null || { status=none; seconds=0; }
  verdict=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$log" | tail -1)
  errors=$(grep -cE '^(ERROR|FATAL)|^poppy: error' "$log")
  sdf_ok=1
  while read -r line; do
    if ! [[ "$line" =~ cells\ ([0-9]+)/([0-9]+)\ matched\ \(0\ not\ found ]] \
        || [ "${BASH_REMATCH[1]}" != "${BASH_REMATCH[2]}" ] \
        || [[ "$line" != *"parse errors 0"* ]] || [[ "$line" != *" 0 unresolved"* ]]; then
      sdf_ok=0
    fi
  done < <(grep '^\[sdf\] ' "$log" | cut -c1-400)
  sdf_files=$(grep -c '^\[sdf\] ' "$log")
  all_violations=$(sed -nE 's/^\[tchk\] .*: ([0-9]+) violation\(s\).*/\1/p' "$log" | tail -1)
  # Checks that fire before the test clock's first rising edge (20 ns) see
  # the constant nets settle from x at start-up, not a shift: they are
  # listed and not counted. The report's times are in ps.
  violations=$all_violations
  if [ -n "$all_violations" ] && [ "$all_violations" != 0 ]; then
    if [ -s "$out/$run/violations.txt" ]; then
      violations=$(awk -F'\t' 'NR > 1 && $1 >= 20000 {count++} END {print count + 0}' "$out/$run/violations.txt")
      early=$(( all_violations - violations ))
      [ "$early" -gt 0 ] && echo "scan_shift: run $run, $early timing check violations before the first test clock edge, not counted" \
        && awk -F'\t' 'NR > 1 && $1 < 20000' "$out/$run/violations.txt" | head -5 | sed 's/^/  /'
    fi
  fi
  found=$(grep -cE "^SCAN CHAIN [0-9]+ LENGTH [0-9]+$" "$log")
  distinct=$(grep -E "^SCAN CHAIN [0-9]+ LENGTH [0-9]+$" "$log" | awk '{print $3}' | sort -u | wc -l)
  total=$(grep -E "^SCAN CHAIN [0-9]+ LENGTH [0-9]+$" "$log" | awk '{sum += $5} END {print sum + 0}')
  echo "scan_shift: run $run, exit $status, ${seconds} s, $sdf_files SDF files, ${violations:-no} timing check violations"
  grep '^\[sdf\] ' "$log" | sed -E 's/^\[sdf\] ([^:]*: [^;]*; IOPATH [^;]*; INTERCONNECT[^;]*; TIMINGCHECK [^;]*).*/  \1/'
  grep -E '^SCAN CHAIN |^chain [0-9]+: (the last|no delay)' "$log" | sed 's/^/  /'
  [ "$status" = 124 ] && echo "  time-out after $limit_s s"
  expected_files=$([ "$run" = fast ] && echo 1 || echo 2)
  if [ "$status" = 0 ] && [ "$errors" = 0 ] && [ "$sdf_ok" = 1 ] && [ "$sdf_files" = "$expected_files" ] \
      && [ "${violations:-x}" = 0 ] && [[ "$verdict" == "SCAN SHIFT PASS"* ]]; then
    if [ "$found" = "$chains" ] && [ "$distinct" = "$chains" ] && [ "$total" = "$flops" ]; then
      echo "  $verdict"
      passed=$(( passed + 1 ))
      continue
    fi
    echo "  SCAN SHIFT FAIL: $found of $chains chains measured, their lengths add up to $total, the netlists hold $flops scan flops"
    failed=$(( failed + 1 ))
    continue
  fi
  grep -E '^(ERROR|FATAL)|^poppy: error' "$log" | head -12 | sed 's/^/  /'
  if [ "$status" = 1 ] && [ "$sdf_ok" = 1 ] && [[ "$verdict" == "SCAN SHIFT FAIL"* ]]; then
    echo "  $verdict"
    failed=$(( failed + 1 ))
  elif [ "$status" = 0 ] && [ "$sdf_ok" = 1 ] && [ "${violations:-0}" != 0 ] && [[ "$verdict" == "SCAN SHIFT "* ]]; then
    echo "  SCAN SHIFT FAIL: $violations timing check violations, see $out/$run/violations.txt"
    failed=$(( failed + 1 ))
  else
    echo "  no verdict, see $log"
  fi
done

# FIGURES
chain_list=$(grep -E '^CHAIN [0-9]+ (FLOPS|BROKEN)' "$out/chains.log" | awk '{printf "%s%s", sep, ($3 == "BROKEN" ? "broken" : $4); sep=", "}')
latches=$(grep -c '^LOCKUP ' "$out/chains.log")
falling=$(grep -c ' fall, no lag$' "$out/chains.log")
ports=$(grep -c ' port$' "$out/chains.log")
echo "scan_shift: $chains chains of $chain_list flops, $flops scan flops"
echo "scan_shift: $latches lockup latches, $lagged before a rising-edge flop, $falling before a falling-edge flop, $ports before scan_out"
echo "scan_shift: delays of the cells in $(basename "${SCAN_LIBS%% *}") with $top_spef and $probe_spef, the early value of each arc"
echo "scan_shift: run fast has these delays alone, run lag adds $lag_ns ns to the clock of the $lagged flops behind lockup latches"
echo "scan_shift: $(( $(date +%s) - start_all )) s in all, $timing_s s of timing, $simulation_s s of simulation on $threads threads"

# VERDICT
if [ "$trace_status" = 0 ] && [ "$passed" = 2 ]; then
  echo "SCAN SHIFT PASS: both runs, $chains chains, $flops flops"
  exit 0
fi
if [ "$trace_status" = 1 ] || [ "$failed" -gt 0 ]; then
  echo "SCAN SHIFT FAIL: $failed of 2 runs failed, chain trace exit $trace_status"
  exit 1
fi
echo "SCAN SHIFT: no verdict, see $out"
exit 2
