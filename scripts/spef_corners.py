#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# EXTRACTION CORNERS
# Sign-off extracts the layout once and times the slow corner on the
# capacitance 12% above nominal and the fast corner 12% below it, with the
# resistance nominal (the C_UNIT of its parasitics). The hand-off and the
# partition's timing views take the same three corners.
CORNERS = {"rcmax": 1.12, "rctyp": 1.0, "rcmin": 0.88}

UNIT = re.compile(r"^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$")


def main():
    parser = argparse.ArgumentParser(description="The three extraction corners of one extracted SPEF file")
    parser.add_argument("spef", type=Path, help="nominal extraction")
    parser.add_argument("prefix", help="output path less _CORNER.spef")
    args = parser.parse_args()

    try:
        with args.spef.open() as stream:
            header = []
            for line in stream:
                header.append(line)
                if line.startswith("*NAME_MAP") or line.startswith("*PORTS") or line.startswith("*D_NET"):
                    break
    except OSError as error:
        print("FAIL cannot read %s" % error)
        return 1

    units = [(index, UNIT.match(line.strip())) for index, line in enumerate(header) if line.startswith("*C_UNIT")]
    if len(units) != 1 or units[0][1] is None:
        print("FAIL %s: expected one '*C_UNIT value PF|FF' line in the header, found %d" % (args.spef, len(units)))
        return 1
    index, match = units[0]
    try:
        nominal = float(match.group(1))
    except ValueError:
        print("FAIL %s: cannot read C_UNIT '%s'" % (args.spef, match.group(1)))
        return 1

    for corner, factor in CORNERS.items():
        path = Path("%s_%s.spef" % (args.prefix, corner))
        lines = list(header)
        lines[index] = "*C_UNIT %.6g %s\n" % (nominal * factor, match.group(2))
        with args.spef.open() as source, path.open("w") as target:
            for _ in header:
                source.readline()
            target.writelines(lines)
            while True:
                block = source.read(1 << 20)
                if not block:
                    break
                target.write(block)
        print("wrote %s with C_UNIT %.6g %s" % (path, nominal * factor, match.group(2)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
