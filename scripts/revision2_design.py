#!/usr/bin/env python3
# The copy takes revision2.json for its own bench runner: every run of the
# design and the revision 2 tests. The sign-off takes a design file a level,
# with paths from the project's root into the copy and twelve runs, its most.
import argparse
import json
import os
import sys

# test, seed, clk_adc and clk_apb offsets in ns
REVISION2_RUNS = [
    ("subst", 12, 19.7, 4.3),
    ("hover", 13, 37.9, 12.7),
    ("hold_start", 14, 5.3, 18.1),
    ("hold_break", 15, 27.1, 8.9),
    ("hold_reset", 16, 43.7, 14.9),
]

# Revision 1 runs that the sign-off's twelve keep at each level. The second
# start and resets seeds, backpressure, and the substitution run on revision
# 1's case (revision 2's subst run reads both substitution cases) stay in the
# copy's bench. The top keeps the bridge resets, whose run alone caught the
# bridge's access request mutant in release 2.2, in place of the ADC reset.
COMMON_KEEP = ["+test=workload ", "+test=start +seed=1 ", "+test=valid_mismatch ", "+test=swap ",
               "+test=resets +seed=9 ", "+test=regs "]
SIGNOFF_KEEP = {"fcp_probe": COMMON_KEEP + ["+test=adc_reset "],
                "fcp_top": COMMON_KEEP + ["+test=apb_reset "]}


def revision2_args(test, seed, adc, apb):
    return f"+test={test} +revision2_cases +seed={seed} +adc_offset_ns={adc} +apb_offset_ns={apb}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="the patched copy")
    parser.add_argument("--out", required=True, help="folder for the sign-off's design files")
    args = parser.parse_args()

    # COPY'S BENCH
    top = json.load(open(os.path.join(args.source, "designs", "fcp_top.json")))
    top["bench"]["plusargs"] += [revision2_args(*run) for run in REVISION2_RUNS]
    json.dump(top, open(os.path.join(args.source, "revision2.json"), "w"), indent=2)

    # SIGN-OFF
    source = os.path.relpath(args.source)
    if source.startswith(".."):
        sys.exit(f"revision2_design: {args.source} is outside the project")
    os.makedirs(args.out, exist_ok=True)
    for level in ("fcp_probe", "fcp_top"):
        design = json.load(open(os.path.join(args.source, "designs", f"{level}.json")))
        for key in ("files",):
            design[key] = [os.path.join(source, name) for name in design[key]]
        bench = design["bench"]
        bench["files"] = [os.path.join(source, name) for name in bench["files"]]
        kept = []
        for prefix in SIGNOFF_KEEP[level]:
            matches = [line for line in bench["plusargs"] if (line + " ").startswith(prefix)]
            if len(matches) != 1:
                sys.exit(f"revision2_design: {level} has {len(matches)} runs starting {prefix.strip()}")
            kept += matches
        bench["plusargs"] = kept + [revision2_args(*run) for run in REVISION2_RUNS]
        if len(bench["plusargs"]) > 12:
            sys.exit(f"revision2_design: {level} has {len(bench['plusargs'])} runs")
        bench["data"] = bench["data"] + ["eco/revision2/cases"]
        for name in design["files"] + bench["files"] + bench["data"]:
            if not os.path.exists(name):
                sys.exit(f"revision2_design: {level} names {name}, which does not exist")
        json.dump(design, open(os.path.join(args.out, f"{level}.json"), "w"), indent=2)
        print(f"revision2_design: {level}, {len(bench['plusargs'])} runs")


if __name__ == "__main__":
    main()
