#!/usr/bin/env python3
"""Write the bench module that runs release 1.1 beside the design and compares the gated registers."""
import argparse
import csv
import re
import sys

HEADER = ["level", "unit", "instance", "group", "registers", "flops", "kind", "qualifier"]


def gate_path(row):
    group = row["group"]
    return group if "." in group else f"u_{group}_gate"


def read_tables(paths):
    rows = []
    for path in paths:
        with open(path) as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != HEADER:
                sys.exit(f"lockstep: {path}: header {reader.fieldnames}, expected {HEADER}")
            for number, row in enumerate(reader, start=2):
                if row["kind"] not in ("hold", "operand"):
                    sys.exit(f"lockstep: {path}:{number}: kind {row['kind']!r}")
                if row["kind"] == "hold" and row["qualifier"]:
                    sys.exit(f"lockstep: {path}:{number}: a hold group has no qualifier")
                if not row["registers"].split() or not row["flops"].isdigit():
                    sys.exit(f"lockstep: {path}:{number}: registers or flops missing")
                rows.append(row)
    return rows


def top_ports(path):
    text = open(path).read()
    header = text[:text.index(");")]
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header, re.M)
    if not ports:
        sys.exit(f"lockstep: no ports found in {path}")
    probes = re.findall(r"^\s*fcp_probe\s+(\w+)\s*\(", text, re.M)
    return ports, probes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="rtl/top/fcp_top.sv")
    parser.add_argument("--bench-path", default="fcp_top_tb.dut")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()

    rows = read_tables(args.tables)
    ports, probes = top_ports(args.top)
    if len(probes) != 4:
        sys.exit(f"lockstep: expected four partitions in {args.top}, found {probes}")

    # every row at every place it stands in the top
    checks = []
    for row in rows:
        prefixes = [""] if row["level"] == "fcp_top" else [probe + "." for probe in probes]
        for prefix in prefixes:
            scope = prefix + row["instance"]
            scope = scope.rstrip(".")
            checks.append((row, scope))

    lines = [
        "// Lockstep run of release 1.1 beside the design, written by scripts/lockstep.py; do not edit.",
        "module fcp_lockstep #(",
        "  parameter int MAC_COLUMNS = 5",
        ") (",
    ]
    for index, (_, width, name) in enumerate(ports):
        separator = "," if index < len(ports) - 1 else ""
        lines.append(f"  input logic {width + ' ' if width else ''}{name}{separator}")
    lines += [");", ""]

    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    lines.append("  // REFERENCE")
    for width, name in outputs:
        lines.append(f"  logic {width + ' ' if width else ''}reference_{name};")
    lines += ["", "  r11_fcp_top #(", "    .MAC_COLUMNS (MAC_COLUMNS)", "  ) u_reference ("]
    connections = []
    for direction, width, name in ports:
        target = f"reference_{name}" if direction == "output" else name
        connections.append(f"    .{name} ({target})")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]

    dut = args.bench_path
    gates = []
    for row, scope in checks:
        path = f"{scope}.{gate_path(row)}" if scope else gate_path(row)
        if path not in gates:
            gates.append(path)

    lines += ["  // COMPARISON", "",
              "  // Registers are compared 1 ns after each clk_core edge. Hold groups",
              "  // must equal release 1.1 in every cycle, operand groups in the cycle",
              "  // after a load or while their qualifier is set.",
              f"  localparam int GATES = {len(gates)};", "",
              "  int unsigned cycles;",
              "  int unsigned enabled [GATES];",
              "  logic [GATES-1:0] loaded;",
              "  int unsigned mismatches;",
              "  int unsigned compared;", "",
              "  initial begin",
              "    cycles = 0;",
              "    mismatches = 0;",
              "    compared = 0;",
              "    loaded = '0;",
              "    for (int gate = 0; gate < GATES; gate++) begin",
              "      enabled[gate] = 0;",
              "    end",
              "  end", "",
              "  always @(posedge clk_core) begin",
              "    cycles <= cycles + 1;"]
    for index, path in enumerate(gates):
        lines.append(f"    loaded[{index}] <= {dut}.{path}.enable;")
        lines.append(f"    if ({dut}.{path}.enable === 1'b1) enabled[{index}] <= enabled[{index}] + 1;")
    lines += ["  end", "",
              "  task automatic report(input string name);",
              "    mismatches++;",
              "    if (mismatches <= 20) begin",
              "      $error(\"LOCKSTEP MISMATCH %s at %0t\", name, $time);",
              "    end",
              "  endtask", "",
              "  // Registers count from 16 clk_core cycles after every reset port has",
              "  // been seen low: the resets reach the flops through synchronizers,",
              "  // and before that a gate's enable is unknown where release 1.1's",
              "  // flops hold x.",
              "  logic [3:0] resets_seen;",
              "  int unsigned reset_cycles;",
              "  logic reset_seen;",
              "",
              "  initial begin",
              "    resets_seen = 4'd0;",
              "    reset_cycles = 0;",
              "  end",
              "",
              "  always @(posedge clk_core) begin",
              "    resets_seen <= resets_seen | {rst_core_n === 1'b0, rst_link_n === 1'b0, rst_adc_n === 1'b0, rst_apb_n === 1'b0};",
              "    if (&resets_seen && reset_cycles < 16) reset_cycles <= reset_cycles + 1;",
              "  end",
              "",
              "  assign reset_seen = reset_cycles >= 16;",
              "",
              "  always @(posedge clk_core) begin",
              "    #1;"]
    for width, name in outputs:
        lines.append(f"    compared++;")
        lines.append(f"    if ({name} !== reference_{name}) report(\"port {name}\");")
    for row, scope in checks:
        path = f"{scope}.{gate_path(row)}" if scope else gate_path(row)
        index = gates.index(path)
        for register in row["registers"].split():
            name = f"{scope}.{register}" if scope else register
            if row["kind"] == "hold":
                condition = "1'b1"
            elif row["qualifier"]:
                # every signal of the qualifier lies in the row's scope
                prefix = f"{dut}.{scope + '.' if scope else ''}"
                expression = re.sub(r"(?<![\w.'])([A-Za-z_]\w*)", lambda match: prefix + match.group(1),
                                    row["qualifier"])
                condition = f"({expression}) === 1'b1"
            else:
                condition = f"loaded[{index}]"
            lines.append(f"    if (reset_seen && {condition}) begin")
            lines.append(f"      compared++;")
            lines.append(f"      if ({dut}.{name} !== u_reference.{name}) report(\"{name}\");")
            lines.append(f"    end")
    lines += ["  end", "",
              "  final begin",
              "    $display(\"LOCKSTEP %0d comparisons, %0d mismatches, %0d cycles\", compared, mismatches, cycles);"]
    for index, path in enumerate(gates):
        lines.append(f"    $display(\"LOCKSTEP DUTY {path} %0d %0d\", enabled[{index}], cycles);")
    lines += ["  end", "", "endmodule", "",
              "bind fcp_top fcp_lockstep #(.MAC_COLUMNS(MAC_COLUMNS)) u_lockstep (.*);", ""]
    open(args.output, "w").write("\n".join(lines))
    print(f"lockstep: {len(rows)} rows, {len(checks)} places, {len(gates)} gates to {args.output}")


if __name__ == "__main__":
    main()
