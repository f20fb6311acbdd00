#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chain lengths and polarity from a netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.VERBOSE | re.DOTALL)

# Behavioural models hold operators that a netlist never has
MODEL_TOKEN = re.compile(TOKEN.pattern + r"| (?P<other>.)", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokenize(text, source, pattern=TOKEN):
    tokens = []
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{source}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def read_models(paths):
    """Pin directions of every module in the model files, by module name."""
    models = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"(?s)\bprimitive\b.*?\bendprimitive\b", "", text)
        text = re.sub(r"(?m)^\s*`.*$", "", text)
        for body in re.finditer(r"(?s)\bmodule\s+(\w+)(.*?)\bendmodule\b", text):
            pins = {}
            direction = None
            for kind, value, _, _ in tokenize(body.group(2), path, MODEL_TOKEN):
                if value in DIRECTIONS:
                    direction = value
                elif value in (";", ")") or value in ("specify", "table"):
                    direction = None
                elif direction and kind == "name" and value not in ("logic", "wire", "reg", "signed"):
                    pins[value] = direction
            models[body.group(1)] = pins
    return models


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.text = Path(path).read_text()
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self.parse(top)

    def fail(self, offset, message):
        raise NetlistError(f"{self.path}:{line_of(self.text, offset)}: {message}")

    def parse(self, top):
        tokens = tokenize(self.text, self.path)
        statements = []
        current = []
        for token in tokens:
            current.append(token)
            if token[1] == ";" or token[1] == "endmodule":
                statements.append(current)
                current = []
        if current:
            self.fail(current[0][2], "statement without its ';'")

        modules = [s for s in statements if s[0][1] == "module"]
        if len(modules) != 1 or modules[0][1][1] != top:
            names = ", ".join(s[1][1] for s in modules)
            raise NetlistError(f"{self.path}: expected the one flat module {top}, found: {names}")

        for statement in statements:
            keyword = statement[0][1]
            if keyword in ("module", "endmodule"):
                continue
            if keyword in DIRECTIONS or keyword == "wire":
                self.declaration(statement)
            elif keyword == "assign":
                self.assignment(statement)
            elif statement[0][0] in ("name", "escaped"):
                self.instance(statement)
            else:
                self.fail(statement[0][2], f"unparsed statement '{keyword}'")

    def declaration(self, statement):
        index = 1
        width = None
        if statement[index][1] == "[":
            if [t[1] for t in statement[index:index + 5]][2::2] != [":", "]"]:
                self.fail(statement[index][2], "unparsed range")
            width = (int(statement[index + 1][1]), int(statement[index + 3][1]))
            index += 5
        names = [t[1] for t in statement[index:-1] if t[1] != ","]
        if len(names) * 2 - 1 != len(statement) - index - 1:
            self.fail(statement[0][2], "unparsed declaration")
        for name in names:
            if width:
                self.ranges[name] = width
            if statement[0][1] in DIRECTIONS:
                self.ports[name] = statement[0][1]

    def bits(self, tokens, start):
        """Bit names of one expression, most significant first, and the index after it."""
        kind, value, offset, _ = tokens[start]
        if value == "{":
            bits = []
            index = start + 1
            while True:
                part, index = self.bits(tokens, index)
                bits += part
                if tokens[index][1] == "}":
                    return bits, index + 1
                if tokens[index][1] != ",":
                    self.fail(tokens[index][2], "unparsed concatenation")
                index += 1
        if kind == "number":
            match = re.fullmatch(r"(\d+)'[bB]([01xXzZ]+)", value)
            if not match or int(match.group(1)) != len(match.group(2)):
                self.fail(offset, f"unparsed constant {value}")
            return [f"1'b{bit.lower()}" for bit in match.group(2)], start + 1
        if kind not in ("name", "escaped"):
            self.fail(offset, f"unparsed expression at '{value}'")
        if tokens[start + 1][1] == "[":
            high = int(tokens[start + 2][1])
            if tokens[start + 3][1] == "]":
                return [f"{value}[{high}]"], start + 4
            if tokens[start + 3][1] == ":" and tokens[start + 5][1] == "]":
                low = int(tokens[start + 4][1])
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)], start + 6
            self.fail(offset, f"unparsed select of {value}")
        if value in self.ranges:
            high, low = self.ranges[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)], start + 1
        return [value], start + 1

    def assignment(self, statement):
        tokens = statement + [("symbol", ";", 0, 0)]
        left, index = self.bits(tokens, 1)
        if tokens[index][1] != "=":
            self.fail(statement[0][2], "unparsed assign")
        right, index = self.bits(tokens, index + 1)
        if index != len(statement) - 1 or len(left) != len(right):
            self.fail(statement[0][2], "unparsed assign")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self, statement):
        if len(statement) < 4 or statement[1][0] not in ("name", "escaped") or statement[2][1] != "(":
            self.fail(statement[0][2], f"unparsed statement '{statement[0][1]}'")
        instance = Instance(statement[0][1], statement[1][1].lstrip("\\"))
        tokens = statement
        index = 3
        while tokens[index][1] != ")":
            if tokens[index][1] != "." or tokens[index + 2][1] != "(":
                self.fail(tokens[index][2], f"unparsed connection of {instance.name}")
            pin = tokens[index + 1][1]
            if tokens[index + 3][1] == ")":
                bits, end = [], index + 3
            else:
                bits, end = self.bits(tokens, index + 3)
            if tokens[end][1] != ")":
                self.fail(tokens[end][2], f"unparsed connection {instance.name}.{pin}")
            instance.pins[pin] = bits
            instance.spans[pin] = (tokens[index + 3][2], tokens[end][2])
            index = end + 1
            if tokens[index][1] == ",":
                index += 1
        if tokens[index + 1][1] != ";":
            self.fail(tokens[index][2], f"unparsed end of {instance.name}")
        if instance.name in self.instances:
            self.fail(statement[0][2], f"instance {instance.name} twice")
        self.instances[instance.name] = instance


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def cell_kind(cell):
    if re.match(r"SDF[HL]x", cell):
        return "scan"
    if re.match(r"(BUFx|HB\d)", cell):
        return "buffer"
    if cell.startswith("INVx"):
        return "inverter"
    return "other"


def drivers_of(netlist, models):
    drivers = {}
    for name, direction in netlist.ports.items():
        if direction == "input":
            bits = [name]
            if name in netlist.ranges:
                high, low = netlist.ranges[name]
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            for bit in bits:
                drivers[bit] = ("port", bit)
    for instance in netlist.instances.values():
        pins = models.get(instance.cell)
        if pins is None:
            raise NetlistError(f"no model of cell {instance.cell} ({instance.name})")
        for pin, bits in instance.pins.items():
            if pin not in pins:
                raise NetlistError(f"{instance.name}: {instance.cell} has no pin {pin}")
            if pins[pin] == "output":
                for bit in bits:
                    if bit in drivers:
                        raise NetlistError(f"net {bit} has a second driver, {instance.name} pin {pin}")
                    drivers[bit] = ("cell", instance, pin)
    for target, source in netlist.aliases.items():
        if target in drivers:
            raise NetlistError(f"net {target} is assigned and driven")
        drivers[target] = ("alias", source)
    return drivers


def trace(netlist, drivers, chain):
    """Walks back from scan_out[chain] to scan_in[chain]."""
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            raise NetlistError(f"chain {chain} runs in a loop at net {net}")
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            raise NetlistError(f"chain {chain}: net {net} has no driver")
        if driver[0] == "port":
            if net != f"scan_in[{chain}]":
                raise NetlistError(f"chain {chain} starts at {net}, not at scan_in[{chain}]")
            break
        if driver[0] == "alias":
            net = driver[1]
            if net.startswith("1'b"):
                raise NetlistError(f"chain {chain} is tied to a constant")
            continue
        instance, pin = driver[1], driver[2]
        kind = cell_kind(instance.cell)
        if kind == "scan" and pin in ("QN", "Q"):
            flops.append(instance.name)
            inversions += pin == "QN"
            source = "SI"
        elif kind == "buffer":
            source = "A"
        elif kind == "inverter":
            inversions += 1
            source = "A"
        else:
            raise NetlistError(f"chain {chain} passes {instance.cell} {instance.name} pin {pin}")
        if len(instance.pins.get(source, [])) != 1:
            raise NetlistError(f"chain {chain}: pin {source} of {instance.name} is open")
        net = instance.pins[source][0]
    if not flops:
        raise NetlistError(f"chain {chain} holds no scan flip-flop")
    flops.reverse()
    return flops, inversions % 2


def trace_all(netlist, models, spare_prefix=""):
    if netlist.ranges.get("scan_in") != netlist.ranges.get("scan_out"):
        raise NetlistError("scan_in and scan_out differ in width")
    high, low = netlist.ranges["scan_out"]
    drivers = drivers_of(netlist, models)
    chains = []
    errors = []
    owner = {}
    for chain in range(min(high, low), max(high, low) + 1):
        try:
            flops, parity = trace(netlist, drivers, chain)
        except NetlistError as error:
            errors.append(str(error))
            chains.append(None)
            continue
        for flop in flops:
            if flop in owner:
                errors.append(f"{flop} is on chains {owner[flop]} and {chain}")
            owner[flop] = chain
        chains.append((flops, parity))

    # Spare flip-flops stay off the chains until a change links one in.
    loose = sorted(name for name, instance in netlist.instances.items()
                   if cell_kind(instance.cell) == "scan" and name not in owner
                   and not (spare_prefix and name.startswith(spare_prefix)))
    if loose:
        errors.append(f"{len(loose)} scan flip-flops on no traced chain, first {loose[0]}")
    return chains, errors


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def write_chain_table(path, chains, netlist):
    srams = sum(instance.cell.startswith("fakeram") for instance in netlist.instances.values())
    lengths = ", ".join(str(len(flops)) for flops, _ in chains)
    parities = ", ".join(f"1'b{parity}" for _, parity in chains)
    Path(path).write_text(
        f"localparam int ChainCount = {len(chains)};\n"
        f"localparam int ChainLength [ChainCount] = '{{{lengths}}};\n"
        f"localparam bit ChainInverts [ChainCount] = '{{{parities}}};\n"
        f"localparam int SramCount = {srams};\n")


def threshold_cells(netlist, models):
    """Thin modules for the L and SL cells, each holding the kit's R twin."""
    lines = ["`timescale 1ns/1ps"]
    cells = sorted({instance.cell for instance in netlist.instances.values()})
    for cell in cells:
        match = re.fullmatch(r"(\w+_ASAP7_75t)_(L|SL)", cell)
        if not match or cell in models:
            continue
        twin = match.group(1) + "_R"
        if twin not in models:
            raise NetlistError(f"no model of {cell} or of its twin {twin}")
        pins = models[twin]
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        declarations = " ".join(f"{direction} {pin};" for pin, direction in pins.items())
        lines.append(f"module {cell} ({', '.join(pins)});")
        lines.append(f"  {declarations}")
        lines.append(f"  {twin} base ({connections});")
        lines.append("endmodule")
        models[cell] = pins
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

def apply_case(netlist, chains, case_path, output_path):
    """Runs a case script, which edits pin connections, and writes the copy."""
    edits = {}

    def pin_net(instance, pin):
        start, end = netlist.instances[instance].spans[pin]
        return netlist.text[start:end].strip()

    def connect(instance, pin, net):
        if pin not in netlist.instances[instance].spans:
            raise NetlistError(f"case: {instance} has no connected pin {pin}")
        edits[netlist.instances[instance].spans[pin]] = net

    scope = {"chains": [flops for flops, _ in chains], "pin_net": pin_net, "connect": connect,
             "instances": netlist.instances}
    exec(compile(Path(case_path).read_text(), case_path, "exec"), scope)
    if not edits:
        raise NetlistError(f"{case_path} changed nothing")

    text = netlist.text
    for (start, end), net in sorted(edits.items(), reverse=True):
        text = text[:start] + net + " " + text[end:]
    Path(output_path).write_text(text)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--table", help="chain table for the testbench")
    parser.add_argument("--cells", help="L and SL cell modules")
    parser.add_argument("--report", help="first and last flip-flop of each chain")
    parser.add_argument("--case", help="edit script of a bad input")
    parser.add_argument("--write", help="netlist copy with the case's edit")
    parser.add_argument("--spare-prefix", default="", help="names of spare flip-flops, kept off the chains")
    options = parser.parse_args()

    try:
        models = read_models(options.models)
        netlist = Netlist(options.netlist, options.top)
        cells = threshold_cells(netlist, models)
        if options.cells:
            Path(options.cells).write_text(cells)
        if not (options.table or options.report or options.case):
            return 0
        chains, errors = trace_all(netlist, models, options.spare_prefix)
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1

    for error in errors:
        print(f"FAIL: {error}")
    if errors:
        return 1

    if options.case:
        try:
            apply_case(netlist, chains, options.case, options.write)
        except Exception as error:
            print(f"FAIL: case {options.case}: {error}")
            return 1
        return 0

    flop_count = sum(len(flops) for flops, _ in chains)
    print(f"traced {len(chains)} chains of {flop_count} scan flip-flops in {options.netlist}")
    if options.table:
        write_chain_table(options.table, chains, netlist)
    if options.report:
        with open(options.report, "w") as report:
            for chain, (flops, parity) in enumerate(chains):
                report.write(f"chain {chain:2d}  {len(flops):5d}  {'inverting' if parity else 'non-inverting':13s}"
                             f"  {flops[0]} -> {flops[-1]}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
