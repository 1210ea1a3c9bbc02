#!/usr/bin/env python3
import math
import pathlib

ENTRIES = 256
AMPLITUDE = 32767


def table_value(index):
    # Every entry lies in the first quadrant, so rounding half away from
    # zero is a floor after adding one half.
    angle = 2.0 * math.pi * (index + 0.5) / (4 * ENTRIES)
    return math.floor(AMPLITUDE * math.sin(angle) + 0.5)


def module_text():
    lines = [
        "// Quarter-wave sine table of the NCO, written by fcp_probe_sine_table.py.",
        "module fcp_probe_sine_table (",
        "  input  logic [7:0]  index,",
        "  output logic [14:0] value",
        ");",
        "",
        "  // Q(i) = round(32767 sin(2 pi (i + 0.5) / 1024))",
        "  always_comb begin",
        "    case (index)",
    ]
    for index in range(ENTRIES):
        lines.append(f"      8'd{index}: value = 15'd{table_value(index)};")
    lines += [
        "      default: value = 15'd0;",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    target = pathlib.Path(__file__).resolve().with_name("fcp_probe_sine_table.sv")
    target.write_text(module_text())


if __name__ == "__main__":
    main()
