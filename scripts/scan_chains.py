#!/usr/bin/env python3
"""Trace the scan chains of a netlist for the scan shift simulation."""

import argparse
import collections
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S",
                   re.DOTALL)
DIRECTIONS = ("input", "output", "inout")
DECLARATIONS = DIRECTIONS + ("wire", "reg", "logic")
PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?"
                  r"\s*(.*?)(?=[;)]|\binput\b|\boutput\b|\binout\b)", re.DOTALL)
SCAN_PORTS = ("clk", "apb_pclk", "scan_en", "scan_in", "scan_out")

# A continuous assignment stands in the netlist as a buffer of this name
ASSIGN = "$assign"
SPARE = re.compile(r"^spare_\d+_\d+$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = []
        self.loads = collections.defaultdict(list)
        self.drivers = {}

    def bits(self, name):
        """Bit names of a whole net, most significant first."""
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


# Netlist reader
def statements(text):
    statement = []
    for token in TOKEN.findall(text):
        if token.startswith(("//", "/*")):
            continue
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)


def parse_expression(module, items, at):
    """Bit names of one connection, most significant first, and the next index."""
    if items[at] == "{":
        bits = []
        at += 1
        while items[at] != "}":
            part, at = parse_expression(module, items, at)
            bits += part
            if items[at] == ",":
                at += 1
        return bits, at + 1
    if "'" in items[at]:
        width = int(items[at].split("'")[0])
        return [f"const:{items[at]}"] * width, at + 1
    name = items[at].lstrip("\\")
    at += 1
    if at < len(items) and items[at] == "[":
        if items[at + 2] == ":":
            msb, lsb = int(items[at + 1]), int(items[at + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)], at + 5
        return [f"{name}[{items[at + 1]}]"], at + 3
    return module.bits(name), at


def parse_netlist(text, modules):
    module = None
    for items in statements(text):
        if not items:
            continue
        head = items[0]
        if head == "module":
            module = Module(items[1])
            module.port_order = [item.lstrip("\\") for item in items[2:] if item not in ("(", ")", ",")]
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            continue
        elif head in DECLARATIONS:
            at = 1
            while items[at] in DECLARATIONS + ("signed",):
                at += 1
            width = None
            if items[at] == "[":
                width = (int(items[at + 1]), int(items[at + 3]))
                at += 5
            for name in items[at:]:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                if width:
                    module.widths[name] = width
                if head in DIRECTIONS:
                    module.ports[name] = head
        elif head == "assign":
            equals = items.index("=")
            targets, _ = parse_expression(module, items, 1)
            sources, _ = parse_expression(module, items, equals + 1)
            for number, (target, source) in enumerate(zip(targets, sources)):
                module.instances.append(Instance(ASSIGN, f"assign_{len(module.instances)}_{number}",
                                                 {"A": [source], "Y": [target]}))
        else:
            name = items[1].lstrip("\\")
            pins = {}
            at = 3
            while at < len(items) and items[at] == ".":
                pin = items[at + 1]
                at += 3
                bits = []
                if items[at] != ")":
                    bits, at = parse_expression(module, items, at)
                pins[pin] = bits
                at += 1
                if at < len(items) and items[at] == ",":
                    at += 1
            module.instances.append(Instance(head, name, pins))


def parse_models(text, cells):
    """Ports of cell and macro models, in either port style."""
    for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL):
        cell = cells.setdefault(match.group(1), Module(match.group(1)))
        body = re.sub(r"//[^\n]*", "", match.group(2))
        for item in PORT.finditer(body):
            for name in item.group(4).split(","):
                name = name.strip()
                if re.fullmatch(r"\w+", name):
                    cell.ports[name] = item.group(1)
                    if item.group(2):
                        cell.widths[name] = (int(item.group(2)), int(item.group(3)))


class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.cells[ASSIGN] = Module(ASSIGN)
        self.cells[ASSIGN].ports = {"A": "input", "Y": "output"}
        self.top = modules[top]
        for module in modules.values():
            self.connect(module)

    def master(self, cell):
        return self.modules.get(cell) or self.cells.get(cell)

    def pin_bits(self, instance, pin):
        """(pin bit, net bit) pairs of one connection."""
        bits = instance.pins[pin]
        names = self.master(instance.cell).bits(pin)
        if len(names) != len(bits):
            raise SystemExit(f"scan_chains: {instance.name}.{pin} has {len(bits)} bits, its port {len(names)}")
        return zip(names, bits)

    def parent_net(self, path, net):
        """Net outside a block that its port bit connects to."""
        for pin_bit, outside in self.pin_bits(path[-1], net.split("[")[0]):
            if pin_bit == net:
                return outside
        return None

    def connect(self, module):
        for instance in module.instances:
            master = self.master(instance.cell)
            if master is None:
                raise SystemExit(f"scan_chains: no model of {instance.cell} ({instance.name})")
            for pin in instance.pins:
                direction = master.ports.get(pin)
                if direction is None:
                    raise SystemExit(f"scan_chains: {instance.cell} has no pin {pin}")
                for pin_bit, net in self.pin_bits(instance, pin):
                    if direction == "output":
                        module.drivers[net] = (instance, pin_bit)
                    else:
                        module.loads[net].append((instance, pin_bit))

    def is_scan_flop(self, cell):
        ports = self.cells[cell].ports if cell in self.cells else {}
        return "SI" in ports and "SE" in ports

    def is_plain_flop(self, cell):
        """A flip-flop or latch without scan pins."""
        ports = self.cells[cell].ports if cell in self.cells else {}
        return "CLK" in ports and "D" in ports and not self.is_scan_flop(cell)

    def buffer_inversion(self, cell):
        """1 for an inverter, 0 for a buffer, None for any other cell."""
        ports = self.cells[cell].ports if cell in self.cells else {}
        if set(ports) != {"A", "Y"}:
            return None
        if re.match(r"(CK)?INV", cell):
            return 1
        if cell == ASSIGN or re.match(r"BUF|HB", cell):
            return 0
        return None

    def flops(self, test, module=None, path=()):
        module = module or self.top
        for instance in module.instances:
            if instance.cell in self.modules:
                yield from self.flops(test, self.modules[instance.cell], path + (instance,))
            elif test(instance.cell):
                yield path + (instance,)

    def module_of(self, path):
        return self.modules[path[-1].cell] if path else self.top

    def follow(self, path, net, inversion, seen, entry=None):
        """Scan inputs and top scan outputs that a net reaches through buffers and
        block ports, each with its inversion and the block pin last entered."""
        if net is None or (path, net) in seen:
            return []
        seen.add((path, net))
        module = self.module_of(path)
        found = []
        for instance, pin in module.loads.get(net, []):
            if instance.cell in self.modules:
                found += self.follow(path + (instance,), pin, inversion, seen, pin)
            elif pin == "SI" and self.is_scan_flop(instance.cell):
                found.append(("flop", path + (instance,), inversion, entry))
            elif pin == "A" and self.buffer_inversion(instance.cell) is not None and instance.pins.get("Y"):
                output = instance.pins["Y"][0]
                found += self.follow(path, output, inversion ^ self.buffer_inversion(instance.cell), seen, entry)

        # Functional outputs of the top end here, and block outputs lead on outside
        port = net.split("[")[0]
        if module.ports.get(port) == "output":
            if not path and port == "scan_out":
                found.append(("port", net, inversion, entry))
            elif path:
                found += self.follow(path[:-1], self.parent_net(path, net), inversion, seen, entry)
        return found

    def clock_port(self, path, net, cache):
        """Top port that clocks a net, through buffers, clock gates and block ports."""
        key = (path, net)
        if net is None:
            return None
        if key in cache:
            return cache[key]
        module = self.module_of(path)
        root = None
        if net in module.drivers:
            instance, pin = module.drivers[net]
            if instance.cell in self.modules:
                root = self.clock_port(path + (instance,), pin, cache)
            elif pin == "GCLK":
                root = self.clock_port(path, instance.pins["CLK"][0], cache)
            elif self.buffer_inversion(instance.cell) is not None:
                root = self.clock_port(path, instance.pins["A"][0], cache)
        elif module.ports.get(net.split("[")[0]) == "input":
            root = self.clock_port(path[:-1], self.parent_net(path, net), cache) if path else net
        cache[key] = root
        return root


def name_of(path):
    return "/".join(instance.name for instance in path)


def describe(item):
    kind, target = item[0], item[1]
    return target if kind == "port" else name_of(target)


def trace(design, expected_chains):
    errors = []
    scan_in = design.top.bits("scan_in") if "scan_in" in design.top.ports else []
    scan_out = design.top.bits("scan_out") if "scan_out" in design.top.ports else []
    if len(scan_in) != expected_chains or len(scan_out) != expected_chains:
        errors.append(f"{len(scan_in)} scan inputs and {len(scan_out)} scan outputs, "
                      f"expected {expected_chains} chains")

    placed = {}
    chains = []
    clock_cache = {}
    for chain, start in enumerate(reversed(scan_in)):
        path, net, inversion = (), start, 0
        flops = []
        entries = []
        end = None

        # Links
        # The QN of a flop can also drive its own logic, which the search skips:
        # only scan inputs and scan_out count as the next link.
        while end is None:
            found = design.follow(path, net, inversion, set())
            where = f"chain {chain} after {name_of(flops[-1]) if flops else start}"
            if not found:
                errors.append(f"{where}: reaches no scan input or scan_out")
                break
            if len(found) > 1:
                errors.append(f"{where}: forks to {', '.join(describe(item) for item in found[:4])}")
                break
            kind, target, inversion, entry = found[0]
            if kind == "port":
                end = target
                break
            if target in placed:
                errors.append(f"{where}: {name_of(target)} is already on chain {placed[target]}")
                break
            if len(target) > 1 and (not flops or flops[-1][0] is not target[0]):
                entries.append((target[0], entry))
            placed[target] = chain
            flops.append(target)
            flop = target[-1]
            output = "QN" if "QN" in flop.pins else "Q"
            inversion ^= output == "QN"
            path, net = target[:-1], flop.pins[output][0]
        if end is not None and end != f"scan_out[{chain}]":
            errors.append(f"chain {chain} ends at {end}")

        # Clock of the chain
        clocks = collections.Counter(design.clock_port(flop[:-1], flop[-1].pins["CLK"][0], clock_cache)
                                     for flop in flops)
        if len(clocks) > 1:
            errors.append(f"chain {chain} mixes clocks {dict(clocks)}")

        chains.append({
            "chain": chain,
            "length": len(flops),
            "inversion": inversion,
            "clock": next(iter(clocks), None),
            "own": sum(len(flop) == 1 for flop in flops),
            "entries": entries,
        })

    # Flops left out
    every = list(design.flops(design.is_scan_flop))
    loose = [flop for flop in every if flop not in placed]
    if loose:
        errors.append(f"{len(loose)} of {len(every)} scan flops are on no chain, first {name_of(loose[0])}")
    spare_scan = [flop for flop in every if SPARE.match(flop[-1].name)]
    if spare_scan:
        errors.append(f"{len(spare_scan)} spare cells are scan flops, first {name_of(spare_scan[0])}")

    # Flip-flops without scan pins
    # Spares are kept off the chains on purpose, and any other is a register
    # that scan does not reach.
    plain = list(design.flops(design.is_plain_flop))
    spares = [flop for flop in plain if SPARE.match(flop[-1].name)]
    unscanned = [flop for flop in plain if not SPARE.match(flop[-1].name)]
    if unscanned:
        errors.append(f"{len(unscanned)} flip-flops are no scan cells and no spares, first {name_of(unscanned[0])}")
    return chains, len(every), spares, errors


def check_block_order(design, chains, errors):
    """Chain c passes block c / k at its scan input c mod k, where each block has k chains."""
    for entry in chains:
        if not entry["entries"]:
            continue
        if len(entry["entries"]) > 1:
            names = ", ".join(f"{block.name}.{pin}" for block, pin in entry["entries"])
            errors.append(f"chain {entry['chain']} enters more than one block: {names}")
            continue
        block, pin = entry["entries"][0]
        count = len(design.modules[block.cell].bits("scan_in"))
        index = re.search(r"(\d+)$", block.name)
        expected = f"scan_in[{entry['chain'] % count}]"
        if index is None or int(index.group(1)) != entry["chain"] // count or pin != expected:
            errors.append(f"chain {entry['chain']} enters {block.name}.{pin}, "
                          f"expected the block numbered {entry['chain'] // count} at {expected}")


def write_wrapper(design, chains, path):
    """Instance of the level with its clocks and scan ports brought out. Active-low
    resets are tied high and every other input low."""
    top = design.top
    connections = []
    for port in top.port_order:
        if port in SCAN_PORTS:
            connections.append(f"    .{port}({port})")
        elif top.ports[port] == "input":
            tie = "'1" if re.search(r"(_n|resetn)$", port) else "'0"
            connections.append(f"    .{port}({tie})")
        else:
            connections.append(f"    .{port}()")
    lines = [
        "// Scan shift wrapper, written by scripts/scan_chains.py",
        "",
        "module scan_shift_dut (",
        "  input  logic clk,",
        "  input  logic apb_pclk,",
        "  input  logic scan_en,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  output logic [{chains - 1}:0] scan_out",
        ");",
        "",
        f"  {top.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", type=pathlib.Path, help="the level's netlist, then its blocks'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", type=pathlib.Path, required=True, help="cell and macro models")
    parser.add_argument("--chains", type=int, required=True, help="number of chains the level must have")
    parser.add_argument("--table", type=pathlib.Path, required=True, help="chain table for the testbench")
    parser.add_argument("--wrapper", type=pathlib.Path, required=True)
    parser.add_argument("--report", type=pathlib.Path, required=True)
    args = parser.parse_args()

    modules = {}
    for netlist in args.netlists:
        parse_netlist(netlist.read_text(), modules)
    cells = {}
    for model in args.models:
        parse_models(model.read_text(), cells)
    design = Design(modules, cells, args.top)

    chains, flop_count, spares, errors = trace(design, args.chains)
    check_block_order(design, chains, errors)

    # Report
    lines = [f"{'chain':>5}  {'length':>6}  {'own':>5}  {'inverts':>7}  {'clock':<10}  block"]
    for entry in chains:
        blocks = " ".join(f"{block.name}.{pin}" for block, pin in entry["entries"]) or "-"
        lines.append(f"{entry['chain']:>5}  {entry['length']:>6}  {entry['own']:>5}  {entry['inversion']:>7}  "
                     f"{str(entry['clock']):<10}  {blocks}")
    lines.append(f"{len(chains)} chains, {sum(entry['length'] for entry in chains)} of {flop_count} scan flops")
    own = sum(len(flop) == 1 for flop in spares)
    lines.append(f"{len(spares)} spare flip-flops, no scan cells and on no chain: {own} own, "
                 f"{len(spares) - own} in blocks")
    lines += [f"spare flip-flop: {name_of(flop)}" for flop in spares]
    lines += [f"error: {error}" for error in errors]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if errors:
        sys.exit(f"scan_chains: {len(errors)} errors")

    # One word a chain: the inversion in bit 28, the length below it
    args.table.write_text("".join(f"{entry['inversion'] << 28 | entry['length']:08x}\n" for entry in chains))
    write_wrapper(design, len(chains), args.wrapper)


if __name__ == "__main__":
    main()
