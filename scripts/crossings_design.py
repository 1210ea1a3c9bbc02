#!/usr/bin/env python3
# Each copy takes crossings.json for its own bench runner: revision 2's runs
# and the two crossing tests. The sign-off takes revision 2's design file a
# level, with paths into the mended copy and two of its twelve runs changed.
import argparse
import json
import os
import sys

# test, seed, clk_adc and clk_apb offsets in ns, watchdog in us (0: the bench's)
CROSSINGS_RUNS = [
    ("start_adc_reset", 17, 21.9, 10.3, 0),
    ("core_reset_read", 18, 33.1, 16.9, 4000),
]

# Runs of revision 2's sign-off that give way to the crossing tests. The top
# keeps its own logic's runs and drops two hold runs, whose logic is in the
# partition. The partition has no host bridge and drops the swap run, whose
# restart the substitution run also takes.
DROPPED = {"fcp_probe": ["+test=swap "],
           "fcp_top": ["+test=hold_break ", "+test=hold_reset "]}
ADDED = {"fcp_probe": ["start_adc_reset"],
         "fcp_top": ["start_adc_reset", "core_reset_read"]}


def crossings_args(test, seed, adc, apb, watchdog):
    args = f"+test={test} +seed={seed} +adc_offset_ns={adc} +apb_offset_ns={apb}"
    return args + (f" +watchdog_us={watchdog}" if watchdog else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="the mended copy")
    parser.add_argument("--before", required=True, help="the copy with revision 2's RTL")
    parser.add_argument("--base", required=True, help="revision 2's sign-off design files")
    parser.add_argument("--base-source", required=True, help="revision 2's copy, which they name")
    parser.add_argument("--out", required=True, help="folder for the sign-off's design files")
    args = parser.parse_args()

    # COPIES' BENCH
    for copy in (args.source, args.before):
        design = json.load(open(os.path.join(copy, "revision2.json")))
        design["bench"]["plusargs"] += [crossings_args(*run) for run in CROSSINGS_RUNS]
        json.dump(design, open(os.path.join(copy, "crossings.json"), "w"), indent=2)

    # SIGN-OFF
    source = os.path.relpath(args.source)
    base_source = os.path.relpath(args.base_source)
    if source.startswith(".."):
        sys.exit(f"crossings_design: {args.source} is outside the project")
    os.makedirs(args.out, exist_ok=True)
    runs = {run[0]: crossings_args(*run) for run in CROSSINGS_RUNS}
    for level in ("fcp_probe", "fcp_top"):
        design = json.load(open(os.path.join(args.base, f"{level}.json")))

        def moved(name):
            if not name.startswith(base_source + "/"):
                sys.exit(f"crossings_design: {level} names {name}, outside revision 2's copy")
            return os.path.join(source, name[len(base_source) + 1:])

        bench = design["bench"]
        design["files"] = [moved(name) for name in design["files"]]
        bench["files"] = [moved(name) for name in bench["files"]]
        bench["data"] = [moved(name) if name.startswith(base_source + "/") else name for name in bench["data"]]
        kept = []
        for line in bench["plusargs"]:
            if any((line + " ").startswith(prefix) for prefix in DROPPED[level]):
                continue
            kept.append(line)
        if len(kept) != len(bench["plusargs"]) - len(DROPPED[level]):
            sys.exit(f"crossings_design: {level} lacks a run to drop among {DROPPED[level]}")
        bench["plusargs"] = kept + [runs[test] for test in ADDED[level]]
        if len(bench["plusargs"]) > 12:
            sys.exit(f"crossings_design: {level} has {len(bench['plusargs'])} runs")
        for name in design["files"] + bench["files"] + bench["data"]:
            if not os.path.exists(name):
                sys.exit(f"crossings_design: {level} names {name}, which does not exist")
        json.dump(design, open(os.path.join(args.out, f"{level}.json"), "w"), indent=2)
        print(f"crossings_design: {level}, {len(bench['plusargs'])} runs")


if __name__ == "__main__":
    main()
