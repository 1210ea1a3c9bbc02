#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dl[hl][qr]")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|dlyg)")
INVERTER = re.compile(r"^sg13g2_inv_")

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)
REFERENCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[\s*(\d+)\s*\])?|(\d+'[bhdo][0-9a-fA-FxXzZ_]+)")


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}      # bus name to (msb, lsb)
        self.directions = {}  # port bit to input or output
        self.instances = {}   # name to (cell, {pin bit: net bit})
        self.loads = {}       # net bit to [(instance, pin bit)]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def bits(module, text):
    """Net bits of a connection or declaration, most significant first."""
    result = []
    text = text.strip()
    if text.startswith("{"):
        text = text[1:text.rindex("}")]
    for match in REFERENCE.finditer(text):
        if match.group(4):
            result.append(None)
            continue
        name = plain(match.group(1))
        if match.group(3) is not None:
            result.append("%s[%s]" % (name, match.group(3)))
        elif name in module.widths:
            msb, lsb = module.widths[name]
            step = -1 if msb >= lsb else 1
            result.extend("%s[%d]" % (name, index) for index in range(msb, lsb + step, step))
        else:
            result.append(name)
    return result


def pin_bits(ports, pin):
    if pin in ports:
        msb, lsb = ports[pin]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (pin, index) for index in range(msb, lsb + step, step)]
    return [pin]


def read_cells(path):
    """Output pins of every cell of the kit's Verilog models."""
    outputs = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
        pins = set()
        for declaration in re.finditer(r"^\s*output\s+([^;]*);", match.group(3), re.M):
            pins.update(name.strip() for name in declaration.group(1).split(","))
        outputs[match.group(1)] = pins
    return outputs


def read_netlist(path, block_ports):
    modules = {}
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        for statement in match.group(3).split(";"):
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, _, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    name = plain(name.strip())
                    if not name:
                        continue
                    if msb is not None:
                        module.widths[name] = (int(msb), int(lsb))
                    if kind != "wire":
                        for bit in bits(module, name):
                            module.directions[bit] = kind
                continue
            instance = STATEMENT.match(statement)
            if not instance or instance.group(1) in ("assign", "module"):
                if statement.strip():
                    if statement.strip().startswith("assign"):
                        raise ChainError("%s: assign statements are not read" % path)
                continue
            cell, name = instance.group(1), plain(instance.group(2))
            pins = {}
            for pin, connected in CONNECTION.findall(instance.group(3)):
                nets = bits(module, connected)
                if not nets:
                    continue
                if cell in block_ports:
                    names = pin_bits(block_ports[cell], pin)
                    if len(names) != len(nets):
                        raise ChainError("%s: %s.%s connects %d bits to %d pins" % (path, name, pin, len(nets), len(names)))
                elif len(nets) > 1:
                    names = ["%s[%d]" % (pin, index) for index in range(len(nets) - 1, -1, -1)]
                else:
                    names = [pin]
                for pin_bit, net in zip(names, nets):
                    if net is not None:
                        pins[pin_bit] = net
            module.instances[name] = (cell, pins)
        modules[module.name] = module
    return modules


def index_loads(module, outputs, block_outputs):
    for name, (cell, pins) in module.instances.items():
        # A cell without a model, such as an SRAM, is never on a chain: all
        # its pins count as loads.
        driven = outputs.get(cell, block_outputs.get(cell, set()))
        for pin, net in pins.items():
            if pin.split("[")[0] not in driven:
                module.loads.setdefault(net, []).append((name, pin))


def next_element(module, net, block_name):
    """The chain pin that a net reaches through buffers and inverters, with
    the number of inversions on the way."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if module.directions.get(net) == "output" and net.startswith("scan_out["):
            found.append(("port", net, None, inversions))
        for name, pin in module.loads.get(net, []):
            cell, pins = module.instances[name]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append(("flop", name, cell, inversions))
            elif LATCH.match(cell) and pin == "D":
                found.append(("latch", name, cell, inversions))
            elif cell == block_name and pin.startswith("scan_in["):
                found.append(("block", name, pin, inversions))
            elif BUFFER.match(cell) and pin == "A" and "X" in pins:
                queue.append((pins["X"], inversions))
            elif INVERTER.match(cell) and pin == "A" and "Y" in pins:
                queue.append((pins["Y"], inversions + 1))
    if len(found) != 1:
        return None, len(found)
    return found[0], 1


def trace(module, start, block_name, describe):
    """Elements from the net start to an output port: a list of
    (kind, name, cell), and the port reached."""
    elements = []
    net = start
    visited = set()
    while True:
        element, count = next_element(module, net, block_name)
        if element is None:
            raise ChainError("%s: net %s reaches %d chain pins after %d elements, one expected"
                             % (describe, net, count, len(elements)))
        kind, name, extra, inversions = element
        if inversions % 2:
            raise ChainError("%s: %d inversions between %s and %s" % (describe, inversions, net, name))
        if kind == "port":
            return elements, name
        if name in visited:
            raise ChainError("%s: %s is reached twice" % (describe, name))
        visited.add(name)
        cell, pins = module.instances[name]
        if kind == "block":
            elements.append((kind, name, extra))
            net = pins.get(extra.replace("scan_in", "scan_out"))
            if net is None:
                raise ChainError("%s: %s has no %s" % (describe, name, extra.replace("scan_in", "scan_out")))
            continue
        elements.append((kind, name, cell))
        net = pins.get("Q")
        if net is None:
            raise ChainError("%s: %s drives no net from Q" % (describe, name))


def sdf_name(name):
    return "/".join(re.sub(r"([^A-Za-z0-9_])", r"\\\1", part) for part in name.split("/"))


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a top and its partition, traced in the netlists")
    parser.add_argument("top", type=Path, help="the top's netlist")
    parser.add_argument("block", type=Path, help="the partition's netlist")
    parser.add_argument("--cells", type=Path, required=True, help="the kit's Verilog models")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--edges", type=Path, required=True, help="rise and fall registers from timing")
    parser.add_argument("--lag", type=float, required=True, help="clock lag of a lockup latch's receiver, ns")
    parser.add_argument("--lag-sdf", type=Path, required=True)
    parser.add_argument("--plusargs", type=Path, required=True)
    args = parser.parse_args()

    try:
        outputs = read_cells(args.cells)
        block_modules = read_netlist(args.block, {})
        if len(block_modules) != 1:
            raise ChainError("%s holds %d modules, one expected" % (args.block, len(block_modules)))
        block = next(iter(block_modules.values()))
        block_ports = {block.name: block.widths}
        block_outputs = {block.name: {bit.split("[")[0] for bit, kind in block.directions.items() if kind == "output"}}
        top_modules = read_netlist(args.top, block_ports)
        top_modules.pop(block.name, None)
        if len(top_modules) != 1:
            raise ChainError("%s holds %d modules besides %s, one expected" % (args.top, len(top_modules), block.name))
        top = next(iter(top_modules.values()))
        index_loads(block, outputs, {})
        index_loads(top, outputs, block_outputs)

        edges = {}
        for line in args.edges.read_text().splitlines():
            edge, name = line.split(None, 1)
            edges[name] = edge
    except (OSError, ValueError, ChainError) as error:
        print("scan_chains: %s" % error)
        return 2

    instances = sorted(name for name, (cell, _) in top.instances.items() if cell == block.name)
    print("scan_chains: %s with %d %s instances (%s)" % (top.name, len(instances), block.name, " ".join(instances)))

    # PARTITION CHAINS
    # Each scan_in bit of the partition is traced to the scan_out bit it
    # reaches, once for all instances.
    block_chains = {}
    block_faults = []
    for bit in sorted(n for n in block.directions if n.startswith("scan_in[")):
        try:
            block_chains[bit] = trace(block, bit, block.name, "%s %s" % (block.name, bit))
        except ChainError as error:
            block_faults.append(str(error))

    # TOP CHAINS
    chains = {}
    faults = []
    for chain in range(args.chains):
        describe = "chain %d" % chain
        try:
            elements, port = trace(top, "scan_in[%d]" % chain, block.name, describe)
            if port != "scan_out[%d]" % chain:
                raise ChainError("%s ends at %s" % (describe, port))
            flat = []
            for kind, name, extra in elements:
                if kind != "block":
                    flat.append((kind, name, extra))
                    continue
                if extra not in block_chains:
                    raise ChainError("%s passes %s through %s, which is broken" % (describe, name, extra))
                inner, inner_port = block_chains[extra]
                if inner_port != extra.replace("scan_in", "scan_out"):
                    raise ChainError("%s: %s %s leads to %s" % (describe, name, extra, inner_port))
                flat.extend((kind, "%s/%s" % (name, inner_name), cell) for kind, inner_name, cell in inner)
            chains[chain] = flat
        except ChainError as error:
            faults.append(str(error))

    # EVERY SCAN FLOP ONCE
    scan_flops = [name for name, (cell, _) in top.instances.items() if SCAN_FLOP.match(cell)]
    block_flops = [name for name, (cell, _) in block.instances.items() if SCAN_FLOP.match(cell)]
    scan_flops += ["%s/%s" % (instance, name) for instance in instances for name in block_flops]
    on_chains = [name for flat in chains.values() for kind, name, _ in flat if kind == "flop"]
    if len(on_chains) != len(set(on_chains)):
        faults.append("%d scan flops are on two chains" % (len(on_chains) - len(set(on_chains))))
    if not faults:
        missing = set(scan_flops) - set(on_chains)
        if missing:
            faults.append("%d scan flops on no chain, such as %s" % (len(missing), sorted(missing)[0]))

    # LOCKUP RECEIVERS
    # The element behind each lockup latch receives its data. A rising-edge
    # flop there gets its clock late by the lag. A falling-edge one does not,
    # because it captures at the edge where the latch opens, so a lag would
    # make it take the new bit from a working latch too.
    lagged = []
    for chain, flat in sorted(chains.items()):
        for index, (kind, name, cell) in enumerate(flat):
            if kind != "latch":
                continue
            if index + 1 == len(flat):
                print("LOCKUP %s chain %d receiver scan_out[%d] port" % (name, chain, chain))
                continue
            next_kind, next_name, next_cell = flat[index + 1]
            edge = edges.get(next_name)
            if next_kind != "flop":
                print("LOCKUP %s chain %d receiver %s latch, no lag" % (name, chain, next_name))
            elif edge == "rise":
                lagged.append((next_name, next_cell))
                print("LOCKUP %s chain %d receiver %s rise, lag %.3f ns" % (name, chain, next_name, args.lag))
            elif edge == "fall":
                print("LOCKUP %s chain %d receiver %s fall, no lag" % (name, chain, next_name))
            else:
                faults.append("chain %d: timing has no clock edge for %s" % (chain, next_name))

    lines = ["(DELAYFILE", ' (SDFVERSION "3.0")', ' (DESIGN "%s")' % top.name, " (DIVIDER /)", " (TIMESCALE 1ns)"]
    for name, cell in lagged:
        lines += ["  (CELL", '   (CELLTYPE "%s")' % cell, "   (INSTANCE %s)" % sdf_name(name),
                  "   (DELAY (INCREMENT (PORT CLK (%.4f::%.4f) (%.4f::%.4f))))" % ((args.lag,) * 4), "  )"]
    lines.append(")")
    args.lag_sdf.write_text("\n".join(lines) + "\n")
    args.plusargs.write_text("".join("+chain_flops_%d=%d\n" % (chain, sum(kind == "flop" for kind, _, _ in flat))
                                     for chain, flat in sorted(chains.items())))

    # SUMMARY
    for chain in range(args.chains):
        if chain in chains:
            flat = chains[chain]
            print("CHAIN %d FLOPS %d LATCHES %d" % (chain, sum(kind == "flop" for kind, _, _ in flat),
                                                   sum(kind == "latch" for kind, _, _ in flat)))
            segments = []
            for kind, name, _ in flat:
                head = name.split("/", 1)[0] if "/" in name else "top"
                if not segments or segments[-1][0] != head:
                    segments.append([head, 0])
                segments[-1][1] += kind == "flop"
            print("CHAIN %d ORDER %s" % (chain, " ".join("%s:%d" % (head, count) for head, count in segments
                                                         if count)))
        else:
            print("CHAIN %d BROKEN" % chain)
    for fault in block_faults + faults:
        print("scan_chains: %s" % fault)
    print("scan_chains: %d of %d chains traced, %d flops on them, %d scan flops in the netlists, %d receivers lagged"
          % (len(chains), args.chains, len(on_chains), len(scan_flops), len(lagged)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
