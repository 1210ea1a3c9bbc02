#!/bin/bash
# Usage: tools/run_bench.sh [design.json] [run name filter]
set -u
cd "$(dirname "$0")/.."
config=${1:-design.json}
filter=${2:-}
logs=${BENCH_LOGS:-build/tb/poppy}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$logs"

if [ ! -f "$config" ]; then
  echo "run_bench: $config not found"
  exit 1
fi

# file list, top, period and runs from design.json
python3 - "$config" "$logs" "$sram" "$cells" ${BENCH_EXTRA_FILES:-} <<'EOF' || exit 1
import json, sys
config, logs, sram, cells = sys.argv[1:5]
extra = sys.argv[5:]
design = json.load(open(config))
bench = design["bench"]
def defines(table):
    if isinstance(table, dict):
        return [f"-D{name}={value}" for name, value in table.items()]
    return ["-D" + name for name in table or []]
lines = ["-I" + folder for folder in (design.get("inc") or []) + (bench.get("inc") or [])]
lines += defines(design.get("defines")) + defines(bench.get("defines")) + ["-DFUNCTIONAL"]
lines += design["files"]
lines += [f"{sram}/{name}" for name in ("RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
                                         "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                                         "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
# the clock gate cell's model
lines += [f"{cells}/sg13g2_udp.v", f"{cells}/sg13g2_stdcell.v"]
lines += extra + bench["files"]
open(f"{logs}/files.f", "w").write("\n".join(lines) + "\n")
period = design["clocks"][0]["period_ns"]
with open(f"{logs}/runs.txt", "w") as runs:
    for args in bench["plusargs"]:
        name = ",".join(word.lstrip("+") for word in args.split())
        runs.write(f"{name}\t{args} +period_ns={period}\n")
open(f"{logs}/top.txt", "w").write(bench["top"] + "\n")
EOF

top=$(cat "$logs/top.txt")
passed=0
failed=0
while IFS=$'\t' read -r name args; do
  [ -n "$filter" ] && [[ "$name" != *"$filter"* ]] && continue
  log="$logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  poppy sim -f "$logs/files.f" --top "$top" --threads 4 $args > "$log" 2>&1
  rc=$?
  wall=$(echo "$(date +%s.%N) - $start" | bc)
  # lines of bound checks may follow the bench's own last line
  last=$(grep -v '^$' "$log" | grep -v '^LOCKSTEP ' | tail -1)
  if [ $rc -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
    miss=$(grep "^fcp_top:bench:$name " signoff/pending 2>/dev/null | cut -d' ' -f2-)
    [ -n "$miss" ] && verdict="FAIL (listed miss: $miss)"
  fi
  printf "%-55s %s, %.1f s, exit %d\n" "$name" "$verdict" "$wall" $rc
  [ "${verdict%% *}" = FAIL ] && grep -m 3 "BENCH ERROR\|error" "$log" | sed 's/^/    /'
done < "$logs/runs.txt"

echo "bench: $passed passed, $failed failed"
[ $failed -eq 0 ]
