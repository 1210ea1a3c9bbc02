#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

SESSIONS = (("func", "slow"), ("func", "fast"), ("capture", "slow"), ("capture", "fast"))
GROUPS = ("0", "1", "2", "3")
KINDS = ("data", "valid")
CHECKS = ("setup", "hold")
# The top's four single-port SRAMs and two dual-port SRAMs in each partition
SRAMS = {"RM_IHPSG13_1P_256x64_c2_bm_bist": 4, "RM_IHPSG13_2P_256x32_c2_bm_bist": 8}
PATH_FIELDS = ("slack", "arrival", "edge", "latency", "clock", "transition", "start", "end")


# READER
def read_path(words):
    """The eight path fields of scripts/port_reports.tcl; None for no path."""
    if words[0] == "none":
        if any(word not in ("none", "-") for word in words):
            raise ValueError("a path without slack")
        return None
    path = dict(zip(PATH_FIELDS, words))
    for key in PATH_FIELDS[:5]:
        path[key] = float(path[key])
    if path["transition"] not in ("rise", "fall"):
        raise ValueError("capture edge '%s'" % path["transition"])
    return path


def read_summary(path):
    """One session's summary; every line it cannot read is listed in 'unread'."""
    result = {"path": path, "instances": [], "parasitics": {}, "sections": set(),
              "adc": {}, "adc_ports": {}, "sram": [], "unread": []}
    lines = path.read_text().splitlines()
    result["complete"] = bool(lines) and lines[-1] == "end"
    for number, line in enumerate(lines[:-1] if result["complete"] else lines, 1):
        words = line.split()
        kind = words[0] if words else ""
        try:
            if kind in ("mode", "corner") and len(words) == 2:
                result[kind] = words[1]
            elif kind == "instance" and len(words) == 2:
                result["instances"].append(words[1])
            elif kind == "parasitics" and len(words) == 3:
                result["parasitics"][words[1]] = words[2]
            elif kind == "annotation" and len(words) == 4:
                result["unannotated"], result["unloaded"], result["partial"] = map(int, words[1:])
            elif kind == "section" and len(words) == 2 and words[1] in ("adc", "sram"):
                result["sections"].add(words[1])
            elif kind == "adc" and len(words) == 12 and words[1] in GROUPS and words[2] in KINDS \
                    and words[3] in CHECKS:
                result["adc"][tuple(words[1:4])] = read_path(words[4:])
            elif kind == "adc_ports" and len(words) == 6 and words[1] in GROUPS and words[2] in KINDS:
                result["adc_ports"][tuple(words[1:3])] = tuple(map(int, words[3:]))
            elif kind == "sram" and len(words) == 15:
                pins, timed, constant = map(int, words[4:7])
                result["sram"].append({"name": words[1], "master": words[2], "class": words[3], "pins": pins,
                                       "timed": timed, "constant": constant, "path": read_path(words[7:])})
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            result["unread"].append("line %d, %s: '%s'" % (number, error, line))
    return result


def report_titles(path):
    """Titles of the paths written in full, from the report beside a summary."""
    report = path.with_suffix(".rpt")
    if not report.is_file():
        return None
    return {line[5:].strip() for line in report.read_text().splitlines() if line.startswith("==== ")}


# CHECKS
def check_session(result, blocks, misses):
    """Appends the session's misses and returns its PASS lines."""
    name = "%s %s" % (result.get("mode", "?"), result.get("corner", "?"))
    passes = []
    if not result["complete"]:
        misses.append("%s: %s cut off before its end line" % (name, result["path"]))
    for line in result["unread"]:
        misses.append("%s: cannot read %s" % (name, line))

    before = len(misses)
    levels = ["top"] + result["instances"]
    bare = [level for level in levels if level not in result["parasitics"]]
    if bare:
        misses.append("%s: no parasitics for %s" % (name, " ".join(bare)))
    if len(result["instances"]) != blocks:
        misses.append("%s: %d partition instances, %d expected" % (name, len(result["instances"]), blocks))
    if "unannotated" not in result:
        misses.append("%s: no annotation line" % name)
    elif result["unannotated"]:
        misses.append("%s: %d drivers with loads have no parasitics" % (name, result["unannotated"]))
    if len(misses) == before:
        passes.append("%s: parasitics on the top and %d instances" % (name, len(result["instances"])))

    # Without the report only its absence is listed, not every path in it.
    titles = report_titles(result["path"])
    if titles is None:
        misses.append("%s: no report %s" % (name, result["path"].with_suffix(".rpt")))

    def reported(title):
        return titles is None or title in titles

    # ADC inputs
    if "adc" not in result["sections"]:
        misses.append("%s: no adc section" % name)
    else:
        before = len(misses)
        for group in GROUPS:
            for kind in KINDS:
                ports = result["adc_ports"].get((group, kind))
                if ports is None:
                    misses.append("%s: adc%s_%s: no port count" % (name, group, kind))
                else:
                    for check, untimed in zip(CHECKS, ports[1:]):
                        if untimed:
                            misses.append("%s: adc%s_%s: %d of %d ports untimed for %s" % (
                                name, group, kind, untimed, ports[0], check))
                for check in CHECKS:
                    key = (group, kind, check)
                    path = result["adc"].get(key)
                    if key not in result["adc"]:
                        misses.append("%s: adc%s_%s %s: no line" % (name, group, kind, check))
                    elif path is None:
                        misses.append("%s: adc%s_%s %s: no timed path" % (name, group, kind, check))
                    else:
                        if path["slack"] < 0:
                            misses.append("%s: adc%s_%s %s %+.4f ns, %s to %s" % (
                                name, group, kind, check, path["slack"], path["start"], path["end"]))
                        if path["transition"] != "fall":
                            misses.append("%s: adc%s_%s %s captured on the %s edge, %s" % (
                                name, group, kind, check, path["transition"], path["end"]))
                        if not reported("adc group %s %s %s" % key):
                            misses.append("%s: adc%s_%s %s: path not in the report" % (name, group, kind, check))
        if len(misses) == before:
            passes.append("%s: every ADC port timed, %d worst paths met and captured on the falling edge" % (
                name, len(result["adc"])))

    # SRAM inputs, written by every func session
    if result.get("mode") != "func":
        return passes
    if "sram" not in result["sections"]:
        misses.append("%s: no sram section" % name)
        return passes
    before = len(misses)
    found = {}
    for row in result["sram"]:
        found.setdefault(row["master"], set()).add(row["name"])
    for master, count in SRAMS.items():
        if len(found.get(master, ())) != count:
            misses.append("%s: %d %s found, %d expected" % (name, len(found.get(master, ())), master, count))
    for master in set(found) - set(SRAMS):
        misses.append("%s: unexpected SRAM %s" % (name, master))
    timed_classes = {}
    for row in result["sram"]:
        label = "%s %s" % (row["name"], row["class"])
        if row["timed"] + row["constant"] != row["pins"]:
            misses.append("%s: %s: %d of %d pins neither timed nor constant" % (
                name, label, row["pins"] - row["timed"] - row["constant"], row["pins"]))
        if row["timed"] and row["path"] is None:
            misses.append("%s: %s: %d pins timed but no path" % (name, label, row["timed"]))
        if row["path"] is None:
            continue
        timed_classes.setdefault(row["name"], set()).add(row["class"].split("_", 1)[1])
        if row["path"]["slack"] < 0:
            misses.append("%s: %s hold %+.4f ns, %s to %s" % (
                name, label, row["path"]["slack"], row["path"]["start"], row["path"]["end"]))
        if not reported("sram %s %s hold" % (row["master"], row["class"])):
            misses.append("%s: %s %s: worst path not in the report" % (name, row["master"], row["class"]))
    for sram in sorted({row["name"] for row in result["sram"]}):
        for needed in ("DIN", "ADDR"):
            if needed not in timed_classes.get(sram, ()):
                misses.append("%s: %s: no timed %s pin" % (name, sram, needed))
    if len(misses) == before:
        passes.append("%s: hold met into %d SRAMs, every input pin timed or constant" % (
            name, sum(len(names) for names in found.values())))
    return passes


# TABLES
def slack_text(path):
    return "none" if path is None else "%+.3f" % path["slack"]


def worst(paths):
    paths = [path for path in paths if path is not None]
    return min(paths, key=lambda path: path["slack"]) if paths else None


def print_tables(sessions):
    names = ["%s_%s" % session for session in SESSIONS]
    print("ADC inputs, worst slack by group, ns")
    print("  %-6s %-6s %-6s " % ("group", "kind", "check") + " ".join("%-13s" % name for name in names))
    for group in GROUPS:
        for kind in KINDS:
            for check in CHECKS:
                cells = [slack_text(sessions[session]["adc"].get((group, kind, check)))
                         if session in sessions else "-" for session in SESSIONS]
                print("  %-6s %-6s %-6s " % (group, kind, check) + " ".join("%-13s" % cell for cell in cells))

    func = [session for session in SESSIONS if session[0] == "func"]
    rows = {}
    for session in func:
        for row in sessions.get(session, {"sram": []})["sram"]:
            rows.setdefault((row["master"], row["class"]), {}).setdefault(session, []).append(row)
    print("SRAM inputs, worst hold slack over the instances, ns")
    print("  %-32s %-9s %5s %5s " % ("master", "class", "pins", "const") +
          " ".join("%-13s" % ("%s_%s" % session) for session in func))
    for (master, pin_class), by_session in sorted(rows.items()):
        first = next(iter(by_session.values()))
        cells = []
        for session in func:
            found = by_session.get(session, [])
            if session not in sessions:
                cells.append("-")
            elif found and all(row["constant"] == row["pins"] for row in found):
                cells.append("constant")
            else:
                cells.append(slack_text(worst(row["path"] for row in found)))
        print("  %-32s %-9s %5d %5d " % (master, pin_class, sum(row["pins"] for row in first),
                                          sum(row["constant"] for row in first)) +
              " ".join("%-13s" % cell for cell in cells))


def write_table(path, sessions):
    header = ["section", "mode", "corner", "item", "kind", "check"] + list(PATH_FIELDS)
    lines = [",".join(header)]

    def fields(path_fields):
        if path_fields is None:
            return [""] * len(PATH_FIELDS)
        return ["%.4f" % path_fields[key] if isinstance(path_fields[key], float) else path_fields[key]
                for key in PATH_FIELDS]

    for (mode, corner), result in sorted(sessions.items()):
        for (group, kind, check), path_fields in sorted(result["adc"].items()):
            lines.append(",".join(["adc", mode, corner, "adc%s" % group, kind, check] + fields(path_fields)))
        for row in result["sram"]:
            lines.append(",".join(["sram", mode, corner, row["name"], row["class"], "hold"] + fields(row["path"])))
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="ADC port and SRAM input timing, by mode and corner")
    parser.add_argument("summaries", nargs="+", type=Path, help="one summary of scripts/port_reports.tcl a session")
    parser.add_argument("--blocks", type=int, default=4, help="partition instances that must carry parasitics")
    parser.add_argument("--table", type=Path, help="CSV file for the hand-off")
    args = parser.parse_args()

    misses = []
    passes = []
    sessions = {}
    for path in args.summaries:
        try:
            result = read_summary(path)
        except OSError as error:
            misses.append("cannot read %s" % error)
            continue
        key = (result.get("mode"), result.get("corner"))
        if key not in SESSIONS:
            misses.append("%s: no known mode and corner (%s %s)" % (path, *key))
            continue
        if key in sessions:
            misses.append("%s %s: given twice" % key)
        sessions[key] = result
        passes += check_session(result, args.blocks, misses)
    for session in SESSIONS:
        if session not in sessions:
            misses.append("%s %s: no session" % session)

    print_tables(sessions)
    if args.table:
        write_table(args.table, sessions)
    for line in passes:
        print("PASS %s" % line)
    for miss in misses:
        print("FAIL %s" % miss)
    print("%d sessions read, %d misses" % (len(sessions), len(misses)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
