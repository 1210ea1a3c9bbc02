#!/usr/bin/env python3
"""Write release 1.1's RTL as one file with every module renamed r11_*, for lockstep runs."""
import argparse
import json
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tag", default="release-1.1")
    parser.add_argument("--design", default="designs/fcp_top.json")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    def show(path):
        result = subprocess.run(["git", "show", f"{args.tag}:{path}"], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"reference_rtl: cannot read {path} at {args.tag}: {result.stderr.strip()}")
        return result.stdout

    files = json.loads(show(args.design))["files"]
    texts = [show(path) for path in files]
    modules = set()
    for text in texts:
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    if "fcp_top" not in modules:
        sys.exit("reference_rtl: no fcp_top in the reference files")

    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")
    lines = [f"// Release 1.1 RTL ({args.tag}) with modules renamed r11_*, written by scripts/reference_rtl.py; do not edit.", ""]
    for path, text in zip(files, texts):
        renamed = []
        for line in text.splitlines():
            code, _, comment = line.partition("//")
            code = pattern.sub(lambda match: "r11_" + match.group(1), code)
            renamed.append(code + ("//" + comment if _ else ""))
        lines.append(f"// {path}")
        lines.extend(renamed)
        lines.append("")
    open(args.output, "w").write("\n".join(lines))
    print(f"reference_rtl: {len(files)} files, {len(modules)} modules to {args.output}")


if __name__ == "__main__":
    main()
