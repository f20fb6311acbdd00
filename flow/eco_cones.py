#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Changed register cones and the edit list of a functional ECO
# ============================================================================

"""Compares the fan-in cone of every register, clock gate, SRAM pin and
output port in the synthesized netlists of two releases and writes the
edits that carry the changed cones into the routed netlist of the first.

Each net gets its values over 4,096 random patterns of the cone leaves
(registers, SRAM outputs and ports, which keep their names in every
netlist). An endpoint whose values differ has changed, and the routed
netlist must agree. A copied cone stops at any routed net with the same
values. Names alone are not trusted, since layout repair rewrites logic
under old names. Values are evidence, not proof: the equivalence check of
the finished layout against the patched netlist is the proof."""

import argparse
import collections
import fnmatch
import gzip
import random
import re
import sys

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\[\d+(?::\d+)?\])|(\d+'[bhd][0-9a-fA-F_xz]+)|([().,;{}])")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, select, number, mark = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif select is not None:
            yield ("sel", select)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("mark", mark)


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.ports = {}          # bit name -> "input" or "output"
        self.instances = {}      # name -> (cell, {pin: [net, ...]}), bus pins from the top bit down
        self.driver = {}         # net -> ("port", name) or ("pin", instance, pin, bit)
        self.loads = collections.defaultdict(list)
        self.directions = directions
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        position = 0
        statement = []
        statements = []
        for token in stream:
            if token == ("mark", ";"):
                statements.append(statement)
                statement = []
            else:
                statement.append(token)
        for statement in statements:
            if not statement:
                continue
            head = statement[0][1]
            if head == "module":
                continue
            if head in ("input", "output", "wire", "inout"):
                self.declare(head, statement[1:])
                continue
            if head == "endmodule":
                continue
            if head == "assign":
                sys.exit(f"eco_cones: assign statements are not expected in {path}")
            self.instance(statement)

    def declare(self, kind, rest):
        width = None
        names = []
        for category, value in rest:
            if category == "sel":
                width = value
            elif category == "id":
                names.append(value)
        if kind == "wire" or not names:
            return
        for name in names:
            if width:
                high, low = (int(x) for x in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = kind
            else:
                self.ports[name] = kind

    def instance(self, statement):
        cell = statement[0][1]
        name = statement[1][1]
        pins = {}
        index = 3
        while index < len(statement):
            category, value = statement[index]
            if category == "mark" and value == ".":
                pin = statement[index + 1][1]
                index += 3  # past the pin name and "("
                nets = []
                depth = 1
                current = None
                while depth:
                    category, value = statement[index]
                    if category == "mark" and value == "(":
                        depth += 1
                    elif category == "mark" and value == ")":
                        depth -= 1
                        if depth == 0 and current is not None:
                            nets.append(current)
                            current = None
                    elif category == "mark" and value in ",}":
                        if current is not None:
                            nets.append(current)
                        current = None
                    elif category == "mark" and value == "{":
                        pass
                    elif category == "id":
                        current = value
                    elif category == "sel":
                        current = f"{current}{value}"
                    elif category == "num":
                        sys.exit(f"eco_cones: constant on {name}/{pin} in {self.path}")
                    index += 1
                pins[pin] = nets
            else:
                index += 1
        self.instances[name] = (cell, pins)

    def link(self):
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port)
        for name, (cell, pins) in self.instances.items():
            directions = self.directions.get(cell)
            if directions is None:
                sys.exit(f"eco_cones: no LEF view of {cell}")
            for pin, nets in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    sys.exit(f"eco_cones: {cell} has no pin {pin}")
                width = len(nets)
                for offset, net in enumerate(nets):
                    bit = width - 1 - offset
                    if direction == "OUTPUT":
                        if net in self.driver:
                            sys.exit(f"eco_cones: {net} has two drivers in {self.path}")
                        self.driver[net] = ("pin", name, pin, bit)
                    else:
                        self.loads[net].append((name, pin, bit))


def read_directions(paths):
    directions = {}
    macro = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

BOUNDARY = re.compile(r"^(DFF|SDF|ICG|fakeram)")
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def function_of(cell):
    """Cell function without drive strength or threshold flavour"""
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)
    return re.sub(r"x\d+[a-z0-9]*$", "", base)


def is_boundary(cell):
    return bool(BOUNDARY.match(cell))


def read_functions(paths):
    """Output pin functions of the combinational cells, as Python expressions
    over bit-parallel words"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    expression = match.group(1).strip()
                    if expression in ("0", "1"):
                        expression = "0" if expression == "0" else "MASK"
                    expression = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)", r"v['\1']", expression)
                    if "!(" in expression:
                        sys.exit(f"eco_cones: {cell}/{pin} inverts a group, which is not read")
                    expression = re.sub(r"!\s*(v\['[^']+'\])", r"(MASK ^ \1)", expression)
                    expression = expression.replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


class Signatures:
    """Values of every net over WIDTH random patterns of the leaves. A leaf
    gets the same patterns in every netlist, drawn from its name."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}

    @staticmethod
    def leaf(*key):
        # Half the patterns set each leaf with a chance of 1/2, a quarter
        # with 1/16 and a quarter with 15/16, so that wide AND and OR terms,
        # such as a zero test of a field, are also seen true.
        draw = random.Random(repr(key))
        quarter = WIDTH // 4
        sparse = draw.getrandbits(quarter) & draw.getrandbits(quarter) & draw.getrandbits(quarter) \
            & draw.getrandbits(quarter)
        dense = draw.getrandbits(quarter) | draw.getrandbits(quarter) | draw.getrandbits(quarter) \
            | draw.getrandbits(quarter)
        return draw.getrandbits(2 * quarter) | (sparse << (2 * quarter)) | (dense << (3 * quarter))

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                sys.exit(f"eco_cones: {current} has no driver in {self.netlist.path}")
            if driver[0] == "port":
                self.memo[current] = self.leaf("port", driver[1])
                stack.pop()
                continue
            _, instance, pin, bit = driver
            cell, pins = self.netlist.instances[instance]
            if is_boundary(cell):
                self.memo[current] = self.leaf("out", instance, pin, bit)
                stack.pop()
                continue
            if cell not in self.functions or pin not in self.functions[cell]:
                sys.exit(f"eco_cones: no function for {cell}/{pin}")
            inputs = self.inputs(instance)
            waiting = [input_net for _, input_net in inputs if input_net not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            values = {name: self.memo[input_net] for name, input_net in inputs}
            self.memo[current] = eval(self.functions[cell][pin], {"MASK": MASK}, {"v": values}) & MASK
            stack.pop()
        return self.memo[net]

    def inputs(self, instance):
        cell, pins = self.netlist.instances[instance]
        directions = self.netlist.directions[cell]
        return sorted((pin, nets[0]) for pin, nets in pins.items() if directions[pin] != "OUTPUT")


def informative(value):
    """A value that enough patterns set and clear to tell functions apart"""
    ones = bin(value).count("1")
    return 64 <= ones <= WIDTH - 64


def endpoints(netlist):
    """Every register, clock-gate and SRAM input bit and every output port"""
    found = {}
    for name, (cell, pins) in netlist.instances.items():
        if not is_boundary(cell):
            continue
        directions = netlist.directions[cell]
        for pin, nets in pins.items():
            if directions[pin] == "OUTPUT":
                continue
            for offset, net in enumerate(nets):
                found[(name, pin, len(nets) - 1 - offset)] = net
    for port, kind in netlist.ports.items():
        if kind == "output":
            found[("port", port, 0)] = port
    return found


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--routed", required=True, help="netlist of the routed release")
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--inserted", nargs="*", default=[], help="output ports that the layout adds, such as scan outputs")
parser.add_argument("--prefix", default="eco_")
parser.add_argument("--edits", required=True, help="edit list, read by the ECO stage")
parser.add_argument("--report", required=True)
args = parser.parse_args()

directions = read_directions(args.lefs)
released = Netlist(args.released, directions)
patched = Netlist(args.patched, directions)
routed = Netlist(args.routed, directions)
for netlist in (released, patched, routed):
    netlist.link()

functions = read_functions(args.libs)
released_signatures = Signatures(released, functions)
patched_signatures = Signatures(patched, functions)
routed_signatures = Signatures(routed, functions)

# Changed and new endpoints. The clock pins of new registers follow their
# gates, and the scan pins are the layout's, so neither is compared.
released_endpoints = endpoints(released)
patched_endpoints = endpoints(patched)
changed = []
new_registers = set()
for key, net in sorted(patched_endpoints.items()):
    name, pin, bit = key
    if key not in released_endpoints:
        if name != "port" and name not in released.instances:
            new_registers.add(name)
            if pin == "CLK":
                continue
        changed.append(key)
    elif patched_signatures.of(net) != released_signatures.of(released_endpoints[key]):
        changed.append(key)

# The routed netlist must agree: an endpoint that it carries changes
# exactly when it changed between the two syntheses.
routed_endpoints = endpoints(routed)
for key, net in patched_endpoints.items():
    if key[0] == "port" and any(fnmatch.fnmatch(key[1], pattern) for pattern in args.inserted):
        continue
    if key in routed_endpoints and key in released_endpoints:
        differs = patched_signatures.of(net) != routed_signatures.of(routed_endpoints[key])
        if differs != (key in changed):
            sys.exit(f"eco_cones: {key} compares differently against the routed netlist")

removed = sorted(key for key in released_endpoints if key not in patched_endpoints and key[0] != "port")
if removed:
    sys.exit(f"eco_cones: endpoints without a successor, e.g. {removed[:5]}")
for key in changed:
    if key[0] == "port":
        sys.exit(f"eco_cones: output port {key[1]} changes, which this ECO does not handle")
    if key[0] not in new_registers and key[0] not in routed.instances:
        sys.exit(f"eco_cones: {key[0]} is not in the routed netlist")

# Nets of the routed netlist by their own values. Repair rewrites logic
# under old names, so a name alone proves nothing.
reusable = {}
for net in routed.driver:
    value = routed_signatures.of(net)
    if informative(value):
        reusable.setdefault(value, net)

# ----------------------------------------------------------------------------
# Cone copy
# ----------------------------------------------------------------------------

edits = []
created_nets = {}
created_cells = []
reused_nets = set()


def routed_net_of_leaf(net):
    """The routed net that carries a patched net, or None where it must be built"""
    driver = patched.driver.get(net)
    if driver is None:
        sys.exit(f"eco_cones: {net} has no driver in {args.patched}")
    if driver[0] == "port":
        return net
    _, instance, pin, bit = driver
    cell = patched.instances[instance][0]
    if is_boundary(cell):
        if instance in new_registers:
            return None
        if instance not in routed.instances:
            sys.exit(f"eco_cones: {instance} is not in the routed netlist")
        nets = routed.instances[instance][1].get(pin)
        if nets is None:
            sys.exit(f"eco_cones: {instance}/{pin} is not connected in the routed netlist")
        return nets[len(nets) - 1 - bit]
    signature = patched_signatures.of(net)
    if signature in reusable:
        reused_nets.add(reusable[signature])
        return reusable[signature]
    return None


def map_net(net):
    """Routed or new name of a patched net, copying its driver where needed"""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in created_nets:
            stack.pop()
            continue
        target = routed_net_of_leaf(current)
        if target is not None:
            created_nets[current] = target
            stack.pop()
            continue
        _, instance, pin, bit = patched.driver[current]
        cell, pins = patched.instances[instance]
        if is_boundary(cell):
            # Output of a new register, connected when the register is made
            created_nets[current] = args.prefix + "net_" + sanitize(current)
            edits.append(("net", created_nets[current]))
            stack.pop()
            continue
        directions_of_cell = patched.directions[cell]
        waiting = [nets[0] for name, nets in pins.items()
                   if directions_of_cell[name] != "OUTPUT" and nets[0] not in created_nets]
        if waiting:
            stack.extend(waiting)
            continue
        connections = []
        for name, nets in sorted(pins.items()):
            if directions_of_cell[name] == "OUTPUT":
                output = args.prefix + "net_" + sanitize(nets[0])
                if nets[0] not in created_nets:
                    created_nets[nets[0]] = output
                    edits.append(("net", output))
                connections.append((name, created_nets[nets[0]]))
            else:
                connections.append((name, created_nets[nets[0]]))
        cell_name = args.prefix + sanitize(instance)
        created_cells.append((cell_name, cell))
        edits.append(("cell", cell, cell_name, connections))
        if current not in created_nets:
            sys.exit(f"eco_cones: {instance} did not drive {current}")
        stack.pop()
    return created_nets[net]


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


# New registers: each keeps its name, and its gate is named for the layout
# stage, which picks a leaf of that gate's clock tree.
for register in sorted(new_registers):
    cell, pins = patched.instances[register]
    directions_of_cell = patched.directions[cell]
    clock_net = pins["CLK"][0]
    clock_driver = patched.driver.get(clock_net)
    if clock_driver is None or clock_driver[0] != "pin" or not patched.instances[clock_driver[1]][0].startswith("ICG"):
        sys.exit(f"eco_cones: the clock of {register} comes from no clock gate")
    outputs = {pin: map_net(nets[0]) for pin, nets in pins.items() if directions_of_cell[pin] == "OUTPUT"}
    edits.append(("register", cell, register, clock_driver[1], outputs))

for name, pin, bit in changed:
    if pin == "CLK":
        continue
    net = patched_endpoints[(name, pin, bit)]
    edits.append(("connect", name, pin, bit, map_net(net)))

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

with open(args.edits, "w") as handle:
    handle.write(f"# Generated by flow/eco_cones.py from {args.released}, {args.patched} and {args.routed}\n")
    for edit in edits:
        kind = edit[0]
        if kind == "net":
            handle.write(f"eco_net {{{edit[1]}}}\n")
        elif kind == "cell":
            _, cell, name, connections = edit
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in connections)
            handle.write(f"eco_cell {cell} {{{name}}} {{{pairs}}}\n")
        elif kind == "register":
            _, cell, name, gate, outputs = edit
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in outputs.items())
            handle.write(f"eco_register {cell} {{{name}}} {{{gate}}} {{{pairs}}}\n")
        elif kind == "connect":
            _, name, pin, bit, net = edit
            handle.write(f"eco_connect {{{name}}} {pin} {bit} {{{net}}}\n")

groups = collections.Counter(re.sub(r"\[\d+\].*$", "", name) for name, _, _ in changed)
with open(args.report, "w") as handle:
    handle.write(f"released synthesis   {len(released.instances):8d} cells\n")
    handle.write(f"patched synthesis    {len(patched.instances):8d} cells\n")
    handle.write(f"changed endpoints    {len(changed):8d}\n")
    handle.write(f"new registers        {len(new_registers):8d}\n")
    handle.write(f"cells copied         {len(created_cells):8d}\n")
    handle.write(f"routed nets reused   {len(reused_nets):8d}\n")
    handle.write("\nchanged endpoints by register\n")
    for group, count in sorted(groups.items()):
        handle.write(f"  {group:50s} {count:6d}\n")
    handle.write("\ncells copied by function\n")
    for function, count in sorted(collections.Counter(function_of(cell) for _, cell in created_cells).items()):
        handle.write(f"  {function:20s} {count:6d}\n")
print(open(args.report).read())
