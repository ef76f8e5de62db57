#!/usr/bin/env python3
import argparse
import collections
import csv
import itertools
import json
import math
import re
import sys
from pathlib import Path

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_COLUMNS = ["instance", "pin", "toggles_per_second", "duty"]
FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "leakage_power_mw", "internal_power_mw", "switching_power_mw"]
FIGURE_TOLERANCE = 0.001
SUM_TOLERANCE = 1e-9


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def sums_agree(a, b):
    return abs(a - b) <= SUM_TOLERANCE * max(1.0, abs(a), abs(b))


# LIBERTY FUNCTIONS
# A Liberty function is parsed into a callable of a dict from pin to 0 or 1. Precedence from the
# highest: ' and !, ^, & * and juxtaposition, | +.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!'^&*|+]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"Liberty function '{text}' has characters that it does not parse")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            inner = primary()
            node = lambda values: 1 - inner(values)
        elif token == "(":
            node = disjunction()
            if take() != ")":
                fail(f"Liberty function '{text}' has an unbalanced parenthesis")
        elif token in ("0", "1"):
            node = lambda values, value=int(token): value
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = lambda values, name=token: values[name]
        else:
            fail(f"Liberty function '{text}' does not parse")
        while peek() == "'":
            take()
            node = (lambda inner: lambda values: 1 - inner(values))(node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            left, right = node, primary()
            node = (lambda left, right: lambda values: left(values) ^ right(values))(left, right)
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            left, right = node, exclusive()
            node = (lambda left, right: lambda values: left(values) & right(values))(left, right)
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("|", "+"):
            take()
            left, right = node, conjunction()
            node = (lambda left, right: lambda values: left(values) | right(values))(left, right)
        return node

    function = disjunction()
    if position != len(tokens):
        fail(f"Liberty function '{text}' does not parse")
    names = sorted({token for token in tokens if re.match(r"[A-Za-z_]", token)})
    return function, names


def depends_on(function, names, pin, constants):
    free = [name for name in names if name != pin and name not in constants]
    for values in itertools.product((0, 1), repeat=len(free)):
        assignment = dict(zip(free, values))
        assignment.update({name: constants[name] for name in names if name in constants})
        assignment[pin] = 0
        low = function(assignment)
        assignment[pin] = 1
        if function(assignment) != low:
            return True
    return False


def unate_in(function, names, pin):
    rising = falling = False
    free = [name for name in names if name != pin]
    for values in itertools.product((0, 1), repeat=len(free)):
        assignment = dict(zip(free, values))
        assignment[pin] = 0
        low = function(assignment)
        assignment[pin] = 1
        high = function(assignment)
        rising |= high > low
        falling |= high < low
    return rising != falling


# NETLIST
class Master:
    def __init__(self, name, lef_type):
        self.name = name
        self.lef_type = lef_type
        self.directions = {}
        self.functions = {}
        self.arcs = []
        self.kind = None
        self.clock_pins = set()
        self.enable_pins = set()
        self.data_output = None

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def classify(self):
        roles = collections.defaultdict(set)
        for source, target, role in self.arcs:
            roles[role].add((source, target))
        if self.lef_type == "BLOCK":
            self.kind = "macro"
            self.clock_pins = set(self.inputs())
        elif roles["Reg Clk to Q"]:
            self.kind = "register"
            self.clock_pins = {source for source, _ in roles["Reg Clk to Q"]}
        elif roles["Latch En to Q"]:
            self.kind = "latch"
            self.clock_pins = {source for source, _ in roles["Latch En to Q"]}
        elif roles["setup"] and roles["combinational"]:
            self.kind = "clock_gate"
            self.clock_pins = {source for source, _ in roles["setup"]}
            self.enable_pins = {target for _, target in roles["setup"]}
            if len(self.clock_pins) != 1:
                fail(f"clock gate {self.name} has setup checks against {sorted(self.clock_pins)}")
        elif not self.directions:
            self.kind = "physical"
        else:
            self.kind = "combinational"
        if self.kind in ("register", "latch"):
            plain = [pin for pin in self.outputs() if self.functions.get(pin) == "IQ"]
            self.data_output = (plain or sorted(self.outputs()) or [None])[0]

    def sequential(self):
        return self.kind in ("register", "latch")


class Netlist:
    def __init__(self):
        self.masters = {}
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.port_loads = collections.defaultdict(list)
        self.parsed = {}

    def master(self, cell):
        return self.masters[self.cells[cell]]

    def kind(self, cell):
        return self.master(cell).kind

    def output_nets(self, cell):
        pins = self.pins[cell]
        return [(pin, pins[pin]) for pin in self.master(cell).outputs() if pin in pins]

    def function(self, master, pin):
        key = (master.name, pin)
        if key not in self.parsed:
            text = master.functions.get(pin, "")
            self.parsed[key] = parse_function(text) if text else None
        return self.parsed[key]


def read_netlist(path):
    netlist = Netlist()
    count = None
    with open_input(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            tag = fields[0]
            if tag == "master" and len(fields) == 3:
                netlist.masters[fields[1]] = Master(fields[1], fields[2])
            elif tag == "port" and len(fields) == 5 and fields[1] in netlist.masters:
                master = netlist.masters[fields[1]]
                if fields[3] in ("input", "output"):
                    master.directions[fields[2]] = fields[3]
                    if fields[4]:
                        master.functions[fields[2]] = fields[4]
            elif tag == "pin" and len(fields) == 4 and fields[1] in netlist.masters:
                netlist.masters[fields[1]].directions[fields[2]] = fields[3]
            elif tag == "arc" and len(fields) == 5 and fields[1] in netlist.masters:
                netlist.masters[fields[1]].arcs.append((fields[2], fields[3], fields[4]))
            elif tag == "pad" and len(fields) == 4:
                netlist.ports[fields[1]] = (fields[2].lower(), fields[3])
            elif tag == "inst" and len(fields) >= 3 and len(fields) % 2 == 1 and fields[2] in netlist.masters:
                netlist.cells[fields[1]] = fields[2]
                netlist.pins[fields[1]] = dict(zip(fields[3::2], fields[4::2]))
            elif tag == "end" and len(fields) == 2 and fields[1].isdigit():
                count = int(fields[1])
            else:
                fail(f"{path}:{number}: unparsed line")
    if count is None or count != len(netlist.cells):
        fail(f"{path} is incomplete: no end line or a count other than its {len(netlist.cells)} instances")

    for master in netlist.masters.values():
        master.classify()
    for cell, pins in netlist.pins.items():
        master = netlist.master(cell)
        for pin, net in pins.items():
            direction = master.directions.get(pin)
            if direction is None:
                fail(f"{path}: pin {pin} of {cell} is missing from the pins of {master.name}")
            if direction == "output":
                if net in netlist.driver:
                    fail(f"{path}: net {net} has two drivers")
                netlist.driver[net] = (cell, pin)
            else:
                netlist.loads[net].append((cell, pin))
    for port, (direction, net) in netlist.ports.items():
        if not net:
            continue
        if direction == "input":
            if net in netlist.driver:
                fail(f"{path}: net {net} has two drivers")
            netlist.driver[net] = (None, port)
        else:
            netlist.port_loads[net].append(port)
    return netlist


def open_input(path):
    try:
        return open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# POWER AND ACTIVITY
def read_table(path, columns):
    with open_input(path) as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        missing = [column for column in columns if column not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        index = [header.index(column) for column in columns]
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                fail(f"{path}:{number}: unparsed line, {len(row)} fields against {len(header)} columns")
            yield number, [row[position] for position in index]


def number_in(path, line, text):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}:{line}: unparsed number '{text}'")
    if not math.isfinite(value):
        fail(f"{path}:{line}: number '{text}' is not finite")
    return value


def read_power(path, netlist):
    power = {}
    for line, (instance, cell, *figures) in read_table(path, POWER_COLUMNS):
        internal, switching, leakage, total = (number_in(path, line, figure) for figure in figures)
        if instance in power:
            fail(f"{path}:{line}: second row for {instance}")
        if instance not in netlist.cells:
            fail(f"{path}:{line}: {instance} is not in the netlist")
        if cell != netlist.cells[instance]:
            fail(f"{path}:{line}: {instance} is {cell} here and {netlist.cells[instance]} in the netlist")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{path}:{line}: total of {instance} is not internal + switching + leakage")
        power[instance] = (internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3)
    missing = [cell for cell in netlist.cells if cell not in power]
    if missing:
        fail(f"{path} has no row for {len(missing)} of the netlist's {len(netlist.cells)} instances "
             f"(first {missing[0]})")
    return power


# Sign-off names a pin as instance.pin with every '/' written as '.', so each pin of the netlist is
# looked up under that name. Two pins under one name would be ambiguous, and are refused when named.
def pin_names(netlist):
    names = {}
    ambiguous = set()
    for cell, master_name in netlist.cells.items():
        stem = cell.replace("/", ".")
        for pin in netlist.masters[master_name].directions:
            name = f"{stem}.{pin}"
            if name in names:
                ambiguous.add(name)
            names[name] = (cell, pin)
    for port in netlist.ports:
        if port in names:
            ambiguous.add(port)
        names[port] = (None, port)
    return names, ambiguous


ACTIVITY_LINE = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)*)\)" \{(\S+) (\S+)\}')


def read_signoff_activity(path, netlist):
    names, ambiguous = pin_names(netlist)
    activity = {}
    depth = None
    with open_input(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip("\n")

            # The file ends with the loop that applies the table, which holds no figure.
            if depth is not None:
                depth += text.count("{") - text.count("}")
                if "::so::activity(" in text and text.lstrip().startswith("set \""):
                    fail(f"{path}:{number}: activity line after the loop that applies them")
                continue
            if text.startswith("foreach "):
                depth = text.count("{") - text.count("}")
                continue

            match = ACTIVITY_LINE.fullmatch(text)
            if not match:
                fail(f"{path}:{number}: unparsed line")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            if name not in names:
                fail(f"{path}:{number}: {name} is no pin or port of the netlist")
            if name in ambiguous:
                fail(f"{path}:{number}: {name} names more than one pin of the netlist")
            toggles = number_in(path, number, match.group(2))
            duty = number_in(path, number, match.group(3))
            activity[names[name]] = (toggles, duty)
    if depth is None or depth != 0:
        fail(f"{path} does not end with its complete loop that applies the table")
    return activity


def read_project_activity(path, netlist):
    activity = {}
    for line, (instance, pin, toggles, duty) in read_table(path, ACTIVITY_COLUMNS):
        if instance:
            if instance not in netlist.cells:
                fail(f"{path}:{line}: {instance} is not in the netlist")
            if pin not in netlist.master(instance).directions:
                fail(f"{path}:{line}: {instance} has no pin {pin}")
            key = (instance, pin)
        else:
            if pin not in netlist.ports:
                fail(f"{path}:{line}: {pin} is no port of the netlist")
            key = (None, pin)
        if key in activity:
            fail(f"{path}:{line}: second row for {instance}/{pin}")
        activity[key] = (number_in(path, line, toggles), number_in(path, line, duty))
    return activity


def read_clocks_log(path):
    groups = {"sequential": set(), "clock": set()}
    sources = {}
    finished = False
    with open_input(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip("\n")
            fields = text.split(" ")
            if finished:
                fail(f"{path}:{number}: line after SCRIPT FINISHED")
            if text == "SCRIPT FINISHED":
                finished = True
            elif len(fields) >= 3 and fields[0] == "GROUP" and fields[1] in groups:
                groups[fields[1]].add(" ".join(fields[2:]))
            elif len(fields) == 4 and fields[0] == "CLOCK" and fields[3].isdigit():
                sources[fields[1]] = number_in(path, number, fields[2])
            else:
                fail(f"{path}:{number}: unparsed line")
    if not finished:
        fail(f"{path} ends before SCRIPT FINISHED")
    return groups, sources


def read_figures(path):
    try:
        with open_input(path) as stream:
            report = json.load(stream)
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} has no figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


class Run:
    pass


def read_run(folder, netlist):
    run = Run()
    folder = Path(folder)
    if (folder / "power" / "instances.tsv").exists():
        run.layout = "sign-off"
        run.power = read_power(folder / "power" / "instances.tsv", netlist)
        run.activity = read_signoff_activity(folder / "activity" / "activity.tcl", netlist)
        run.groups, run.sources = read_clocks_log(folder / "power" / "clocks.log")
        run.figures = read_figures(folder / "report.json")
    elif (folder / "instances.tsv").exists():
        run.layout = "project"
        run.power = read_power(folder / "instances.tsv", netlist)
        run.activity = read_project_activity(folder / "activity.tsv", netlist)
        run.groups = run.sources = run.figures = None
    else:
        fail(f"{folder} holds neither power/instances.tsv (a sign-off run) nor instances.tsv")
    return run


def toggles(run, cell, pin):
    if (cell, pin) not in run.activity:
        fail(f"no activity on {cell}/{pin}")
    return run.activity[(cell, pin)][0]


# CLOCK NETWORK
# The clock sources are the input ports that reach a register, latch or gate clock pin backwards
# through cells whose output is unate in the pin taken. A mux select is binate, so a port that only
# selects never counts as a clock.
def clock_sources(netlist):
    start = []
    for cell, master_name in netlist.cells.items():
        master = netlist.masters[master_name]
        if master.kind in ("register", "latch", "clock_gate"):
            start.extend(netlist.pins[cell][pin] for pin in master.clock_pins if pin in netlist.pins[cell])
    sources = set()
    seen = set(start)
    stack = list(start)
    while stack:
        net = stack.pop()
        if net not in netlist.driver:
            continue
        cell, pin = netlist.driver[net]
        if cell is None:
            sources.add(pin)
            continue
        master = netlist.master(cell)
        if master.kind == "clock_gate":
            followed = master.clock_pins
        elif master.kind == "combinational":
            parsed = netlist.function(master, pin)
            if parsed is None:
                followed = master.inputs()
            else:
                function, names = parsed
                followed = [name for name in names if unate_in(function, names, name)]
        else:
            continue
        for input_pin in followed:
            input_net = netlist.pins[cell].get(input_pin)
            if input_net and input_net not in seen:
                seen.add(input_net)
                stack.append(input_net)
    return sorted(sources)


class ClockWalk:
    def __init__(self):
        self.nets = set()
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        self.port_sinks = collections.defaultdict(list)


# A clock passes a cell from an input to an output unless the output does not depend on that input
# with the constant side inputs held. Constants come from the run's activity (no toggle, duty 0 or 1)
# on nets that carry no clock, the way the mode's case analysis holds the unused mux legs.
def walk_clocks(netlist, sources, constant=None):
    walk = ClockWalk()
    stack = []
    for port in sources:
        net = netlist.ports[port][1]
        if net and net not in walk.nets:
            walk.nets.add(net)
            stack.append(net)
    while stack:
        net = stack.pop()
        walk.port_sinks[net].extend(netlist.port_loads.get(net, []))
        for cell, pin in netlist.loads.get(net, []):
            master = netlist.master(cell)
            if master.kind in ("register", "latch", "macro"):
                if pin in master.clock_pins:
                    walk.sinks[net].append((cell, pin))
                continue
            if master.kind == "clock_gate":
                if pin not in master.clock_pins:
                    continue
                passed = master.outputs()
            elif master.kind == "combinational":
                passed = []
                for output in master.outputs():
                    parsed = netlist.function(master, output)
                    if parsed is not None:
                        function, names = parsed
                        if pin not in names:
                            continue
                        if constant is not None:
                            held = {}
                            for name in names:
                                if name != pin:
                                    value = constant(cell, name)
                                    if value is not None:
                                        held[name] = value
                            if not depends_on(function, names, pin, held):
                                continue
                    passed.append(output)
            else:
                continue
            if passed:
                walk.inputs[cell].append(pin)
            for output in passed:
                if output not in walk.outputs[cell]:
                    walk.outputs[cell].append(output)
                output_net = netlist.pins[cell].get(output)
                if output_net and output_net not in walk.nets:
                    walk.nets.add(output_net)
                    stack.append(output_net)
    return walk


def clock_network(netlist, run):
    sources = clock_sources(netlist)
    if not sources:
        fail("no input port reaches a register clock pin")
    structure = walk_clocks(netlist, sources)

    def constant(cell, pin):
        net = netlist.pins[cell].get(pin)
        if net is None or net in structure.nets:
            return None
        if (cell, pin) not in run.activity:
            fail(f"no activity on {cell}/{pin}, a side input on the clock path")
        count, duty = run.activity[(cell, pin)]
        if count == 0 and duty in (0.0, 1.0):
            return int(duty)
        return None

    walk = walk_clocks(netlist, sources, constant)
    walk.sources = sources
    walk.structure = structure
    walk.cells = set(walk.outputs)
    for cell in walk.cells:
        if netlist.master(cell).kind not in ("combinational", "clock_gate"):
            fail(f"clock walk passed through {cell}, a {netlist.master(cell).kind}")
        for pin in walk.outputs[cell]:
            toggles(run, cell, pin)
    return walk


# CLOCK TREE
# A cell with two or more clock inputs in the unconstrained walk is a mux. Every other clock cell
# belongs to the domain of its nearest mux above, or of its source port, and the domain with the
# most sinks is the core's. Muxes fed from the core domain start the side domains.
class ClockTree:
    def __init__(self, netlist, walk):
        self.netlist = netlist
        self.walk = walk
        self.muxes = {cell for cell in walk.cells if len(set(walk.structure.inputs[cell])) >= 2}
        self.parents = {cell: self.drivers(walk.inputs[cell], cell) for cell in walk.cells}

        # A side domain's test leg is held off by the mode, so muxes keep the inputs of the walk
        # without constants.
        self.mux_inputs = {mux: self.drivers(walk.structure.inputs[mux], mux) for mux in self.muxes}

        self.children = collections.defaultdict(list)
        for cell in sorted(walk.cells - self.muxes):
            parent = self.parents[cell][0]
            self.children[parent].append(cell)
        self.direct_sinks = {}
        self.direct_ports = {}
        for cell in walk.cells:
            nets = [net for _, net in netlist.output_nets(cell)]
            self.direct_sinks[cell] = [sink for net in nets for sink in walk.sinks.get(net, [])]
            self.direct_ports[cell] = [port for net in nets for port in walk.port_sinks.get(net, [])]

        self.domain = {}
        for cell in sorted(walk.cells):
            self.domain_of(cell)
        sink_count = collections.Counter()
        for cell in walk.cells:
            sink_count[self.root_of(cell)] += len(self.direct_sinks[cell])
        for port in walk.sources:
            net = netlist.ports[port][1]
            sink_count["port " + port] += len(walk.sinks.get(net, []))
        self.core = max(sorted(sink_count), key=lambda root: sink_count[root])
        if self.core not in walk.cells:
            fail(f"the core clock starts at {self.core}, not at a clock cell")
        self.sides = {}
        for mux in sorted(self.muxes):
            parents = [parent for parent in self.mux_inputs[mux]
                       if parent.startswith("port ") or parent in walk.cells]
            if self.core in map(self.root_of, parents):
                names = sorted({self.root_of(parent).removeprefix("port ") for parent in parents
                                if self.root_of(parent) != self.core})
                self.sides[mux] = " and ".join(names) if names else mux

    def drivers(self, pins, cell):
        parents = []
        for pin in dict.fromkeys(pins):
            cell_above, pin_above = self.netlist.driver[self.netlist.pins[cell][pin]]
            parents.append(cell_above if cell_above is not None else "port " + pin_above)
        return parents

    def domain_of(self, cell):
        if cell in self.domain:
            return self.domain[cell]
        chain = []
        while True:
            if cell in self.domain:
                root = self.domain[cell]
                break
            parent = self.parents[cell][0]
            chain.append(cell)
            if parent.startswith("port ") or parent in self.muxes:
                root = parent
                break
            cell = parent
        for member in chain:
            self.domain[member] = root
        return root

    def root_of(self, cell):
        if cell.startswith("port ") or cell in self.muxes:
            return cell
        return self.domain[cell]

    def subtree(self, cell, stop=lambda cell: False):
        cells = []
        stack = [cell]
        while stack:
            current = stack.pop()
            cells.append(current)
            stack.extend(child for child in self.children.get(current, []) if not stop(child))
        return cells

    def sinks_below(self, cell, stop=lambda cell: False):
        return [sink for member in self.subtree(cell, stop) for sink in self.direct_sinks[member]]


SEGMENTS = ["trunk", "distribution", "tap", "pads before gates", "pads before free leaves", "gate",
            "pads behind gates", "below the gate", "leaf", "free-running leaves", "test legs", "forwarded clock",
            "clock muxes"]
SHARED_SEGMENTS = ("pads behind gates", "below the gate", "leaf", "free-running leaves")
NAMED_SEGMENTS = [("clock_trunk_", "trunk"), ("clock_tree_", "distribution"), ("clock_tap_", "tap")]


# Segments of the core domain, from the core root down. The trunk, the distribution and the taps
# look alike in the netlist, so their names decide, and so do the pads.
def core_segments(tree):
    netlist = tree.netlist
    segment = {}
    gates_below = {}
    sinks_below = {}
    sides_below = {}
    ports_below = {}

    def is_gate(cell):
        return netlist.kind(cell) == "clock_gate"

    order = []
    stack = [tree.core]
    while stack:
        cell = stack.pop()
        order.append(cell)
        stack.extend(tree.children.get(cell, []))
    for cell in reversed(order):
        children = tree.children.get(cell, [])
        gates_below[cell] = any(is_gate(child) or gates_below[child] for child in children)
        sinks_below[cell] = len(tree.direct_sinks[cell]) + sum(sinks_below[child] for child in children)
        sides_below[cell] = any(sides_below[child] for child in children) or any(
            cell in tree.mux_inputs[side] for side in tree.sides)
        ports_below[cell] = bool(tree.direct_ports[cell]) or any(ports_below[child] for child in children)

    under_gate = {tree.core: False}
    for cell in order:
        for child in tree.children.get(cell, []):
            under_gate[child] = under_gate[cell] or is_gate(cell)
    segment[tree.core] = "clock muxes"
    for cell in order[1:]:
        parent = tree.parents[cell][0]
        empty = not (tree.children.get(cell) or tree.direct_sinks[cell] or tree.direct_ports[cell]
                     or sides_below[cell])
        named = [name for prefix, name in NAMED_SEGMENTS if cell.startswith(prefix)]
        if is_gate(cell):
            segment[cell] = "gate"
        elif under_gate[cell] and cell.startswith("clock_pad_"):
            segment[cell] = "pads behind gates"
        elif under_gate[cell]:
            segment[cell] = "leaf" if tree.direct_sinks[cell] or empty else "below the gate"
        elif named:
            segment[cell] = named[0]

        # A dummy load takes the segment of the cell that drives it.
        elif empty:
            segment[cell] = segment[parent]
        elif not gates_below[cell] and not sinks_below[cell]:
            if sides_below[cell]:
                segment[cell] = "test legs"
            elif ports_below[cell]:
                segment[cell] = "forwarded clock"
            else:
                fail(f"clock cell {cell} drives neither a gate, a sink, a side domain nor a port")
        elif cell.startswith("clock_pad_"):
            segment[cell] = "pads before gates" if gates_below[cell] else "pads before free leaves"
        elif not gates_below[cell]:
            segment[cell] = "free-running leaves"
        else:
            fail(f"clock cell {cell} stands above the gates and matches no segment")
    return segment


def clock_segments(tree):
    segment = core_segments(tree)
    for cell in tree.walk.cells:
        if cell in segment:
            continue
        root = tree.root_of(cell)
        if cell in tree.muxes or root not in tree.sides:
            segment[cell] = "clock muxes"
        else:
            segment[cell] = f"{tree.sides[root]} domain"
    return segment


# GROUPS
def power_groups(netlist, run, walk):
    group = {}
    for cell in netlist.cells:
        kind = netlist.kind(cell)
        if cell in walk.cells:
            group[cell] = "clock"
        elif kind == "macro":
            group[cell] = "macro"
        elif kind in ("register", "latch"):
            group[cell] = "sequential"
        else:
            group[cell] = "combinational"

    if run.groups is not None:
        compare_sets("sequential cells and macros", {cell for cell, name in group.items()
                                                       if name in ("sequential", "macro")},
                     run.groups["sequential"])
        compare_sets("clock cells", walk.cells, run.groups["clock"])
        compare_sets("clock sources", set(walk.sources), set(run.sources))
    return group


def compare_sets(what, ours, theirs):
    if ours == theirs:
        return
    extra = sorted(ours - theirs)
    missing = sorted(theirs - ours)
    fail(f"the netlist walk and clocks.log disagree on the {what}: {len(extra)} only in the walk "
         f"{extra[:5]}, {len(missing)} only in clocks.log {missing[:5]}")


def add(total, figures):
    return tuple(a + b for a, b in zip(total, figures))


ZERO = (0.0, 0.0, 0.0, 0.0)


def group_table(run, group):
    sums = {name: ZERO for name in ("clock", "sequential", "combinational", "macro")}
    for cell, name in group.items():
        sums[name] = add(sums[name], run.power[cell])
    total = ZERO
    for figures in sums.values():
        total = add(total, figures)
    everything = ZERO
    for figures in run.power.values():
        everything = add(everything, figures)
    if not all(sums_agree(a, b) for a, b in zip(total, everything)):
        fail("the groups do not sum to the power of all instances")

    ours = {"power_mw": total[3], "clock_power_mw": sums["clock"][3],
            "sequential_power_mw": sums["sequential"][3], "combinational_power_mw": sums["combinational"][3],
            "macro_power_mw": sums["macro"][3], "leakage_power_mw": total[2],
            "internal_power_mw": total[0], "switching_power_mw": total[1]}
    if run.figures is not None:
        for name in FIGURES:
            theirs = run.figures[name]
            if abs(ours[name] - theirs) > FIGURE_TOLERANCE * abs(theirs):
                fail(f"{name} is {theirs:.4f} mW in report.json and {ours[name]:.4f} mW in the table, "
                     f"more than {FIGURE_TOLERANCE:.1%} apart")
    return sums, total, ours


# UNITS
def unit_of(name):
    return name.split("/", 1)[0] if "/" in name else "top"


# A combinational cell without hierarchy goes to the unit of the endpoint that its output reaches
# first through combinational cells, and failing that, of the endpoint that reaches it first. At one
# depth the unit that most endpoints name wins, and then the first by name.
def assign_units(netlist, group, gate_unit):
    def endpoint_unit(cell):
        kind = netlist.kind(cell)
        if kind in ("register", "latch", "macro"):
            return unit_of(cell)
        if kind == "clock_gate":
            return gate_unit.get(cell)
        return None

    def traversable(cell):
        return group[cell] == "combinational" and netlist.kind(cell) == "combinational"

    def forward(cell):
        for _, net in netlist.output_nets(cell):
            for load, _ in netlist.loads.get(net, []):
                yield load

    def backward(cell):
        pins = netlist.pins[cell]
        for pin in netlist.master(cell).inputs():
            net = pins.get(pin)
            if net in netlist.driver and netlist.driver[net][0] is not None:
                yield netlist.driver[net][0]

    def search(neighbours):
        found = {}
        for start in netlist.cells:
            if start in found or not traversable(start):
                continue
            stack = [(start, iter(list(neighbours(start))))]
            on_stack = {start}
            while stack:
                cell, pending = stack[-1]
                advanced = False
                for neighbour in pending:
                    if traversable(neighbour) and neighbour not in found and neighbour not in on_stack:
                        stack.append((neighbour, iter(list(neighbours(neighbour)))))
                        on_stack.add(neighbour)
                        advanced = True
                        break
                if advanced:
                    continue
                stack.pop()
                on_stack.discard(cell)
                options = []
                for neighbour in neighbours(cell):
                    unit = endpoint_unit(neighbour)
                    if unit is not None:
                        options.append((1, unit))
                    elif traversable(neighbour) and found.get(neighbour):
                        depth, unit = found[neighbour]
                        options.append((depth + 1, unit))
                if options:
                    nearest = min(depth for depth, _ in options)
                    votes = collections.Counter(unit for depth, unit in options if depth == nearest)
                    best = max(sorted(votes), key=lambda unit: votes[unit])
                    found[cell] = (nearest, best)
                else:
                    found[cell] = None
        return found

    ahead = search(forward)
    behind = search(backward)
    unit = {}
    for cell in netlist.cells:
        if group[cell] != "combinational":
            continue
        if netlist.kind(cell) == "physical":
            unit[cell] = "fill"
        elif "/" in cell:
            unit[cell] = unit_of(cell)
        elif ahead.get(cell):
            unit[cell] = ahead[cell][1]
        elif behind.get(cell):
            unit[cell] = behind[cell][1]
        else:
            unit[cell] = "unassigned"
    return unit


# CLOCK GATES
# Clones share the nets of their enables with the RTL gate when the tree is built, but repair later
# buffers those nets, clones their drivers and swaps their pins. Two enables are therefore taken as
# one when they compute the same function of the same cones, down to registers and ports. Buffers
# and inverter pairs are passed through.
def enable_signatures(netlist):
    known = {}
    interned = {}
    inverse = {}

    def cone(cell, pin):
        master = netlist.master(cell)
        function, _ = netlist.function(master, pin)
        pins = master.inputs()
        nets = [netlist.pins[cell].get(name) for name in pins]
        order = sorted(range(len(pins)), key=lambda index: known.get(nets[index], -1))
        inputs = tuple(known.get(nets[index], -1) for index in order)
        table = tuple(function({pins[index]: value for index, value in zip(order, values)})
                      for values in itertools.product((0, 1), repeat=len(pins)))
        if table == (0, 1):
            return inputs[0]
        if table == (1, 0) and inputs[0] in inverse:
            return inverse[inputs[0]]
        number = interned.setdefault(("logic", inputs, table), len(interned))
        if table == (1, 0):
            inverse[number] = inputs[0]
        return number

    def signature(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in known:
                stack.pop()
                continue
            cell, pin = netlist.driver.get(current, (None, None))
            master = netlist.master(cell) if cell is not None else None
            if master is None or master.kind != "combinational" or netlist.function(master, pin) is None:
                known[current] = interned.setdefault(("source", current), len(interned))
                stack.pop()
                continue
            pending = [input_net for input_net in (netlist.pins[cell].get(name) for name in master.inputs())
                       if input_net and input_net not in known]
            if pending:
                stack.extend(pending)
                continue
            known[current] = cone(cell, pin)
            stack.pop()
        return known[net]

    return signature


def gate_groups(netlist, walk):
    signature = enable_signatures(netlist)
    groups = collections.defaultdict(list)
    for cell in sorted(walk.cells):
        master = netlist.master(cell)
        if master.kind == "clock_gate":
            key = tuple(sorted((pin, signature(netlist.pins[cell][pin])) for pin in master.enable_pins
                               if pin in netlist.pins[cell]))
            groups[key].append(cell)
    named = {}
    for key, cells in groups.items():
        rtl = [cell for cell in cells if "/" in cell]
        label = ", ".join(rtl) if rtl else f"{cells[0]} and its clones"
        if label in named:
            fail(f"two groups of clock gates are both named {label}")
        named[label] = cells
    return named


def gate_table(netlist, run, tree, segment, gates, frequency):
    def is_gate(cell):
        return netlist.kind(cell) == "clock_gate"

    rows = []
    for label, cells in gates.items():
        members = [member for cell in cells for member in tree.subtree(cell, is_gate)]
        sinks = [sink for cell in cells for sink in tree.sinks_below(cell, is_gate)]
        registers = [cell for cell, _ in sinks if netlist.master(cell).sequential()]
        srams = [cell for cell, _ in sinks if netlist.kind(cell) == "macro"]
        clock = sum(run.power[member][3] for member in members)
        loads = sum(run.power[cell][3] for cell, _ in sinks)
        master = netlist.master(cells[0])
        clock_pin = next(iter(master.clock_pins))
        gated_pin = master.outputs()[0]
        input_toggles = sum(toggles(run, cell, clock_pin) for cell in cells)
        gated_toggles = sum(toggles(run, cell, gated_pin) for cell in cells)
        cycles = frequency.get(tree.root_of(cells[0]))
        per_cycle = []
        per_edge = []
        for cell in cells:
            edges = toggles(run, cell, gated_pin) / 2
            for sink, _ in tree.sinks_below(cell, is_gate):
                sink_master = netlist.master(sink)
                if not sink_master.sequential():
                    continue
                count = toggles(run, sink, sink_master.data_output)
                if cycles:
                    per_cycle.append(count / cycles)
                if edges > 0:
                    per_edge.append(count / edges)
        rows.append({
            "gate": label, "cells": len(cells), "registers": len(registers), "srams": len(srams),
            "domain": "core" if tree.root_of(cells[0]) == tree.core else tree.sides.get(tree.root_of(cells[0])),
            "clock_mw": clock, "sinks_mw": loads, "total_mw": clock + loads,
            "open_fraction": gated_toggles / input_toggles if input_toggles else 0.0,
            "q_toggles_per_cycle": mean(per_cycle), "q_toggles_per_open_edge": mean(per_edge),
        })
    rows.sort(key=lambda row: (-row["total_mw"], row["gate"]))

    core_rows = sum(row["clock_mw"] for row in rows if row["domain"] == "core")
    core_cells = sum(run.power[cell][3] for cell, name in segment.items()
                     if name in ("gate", "pads behind gates", "below the gate", "leaf"))
    if not sums_agree(core_rows, core_cells):
        fail(f"the core gates carry {core_rows:.4f} mW, their segments {core_cells:.4f} mW")
    return rows


def mean(values):
    return sum(values) / len(values) if values else None


# CLOCK POWER BY SINK
# Each cell below a gate or in a free-running leaf shares its power equally among the register and
# SRAM clock pins below it. A dummy load shares that of the cell that drives it.
def sink_shares(netlist, run, tree, segment):
    shares = collections.defaultdict(lambda: {"gated": 0.0, "free": 0.0})
    memo = {}

    def sinks_of(cell):
        if cell not in memo:
            memo[cell] = tree.sinks_below(cell)
        return memo[cell]

    for cell, name in segment.items():
        if name not in SHARED_SEGMENTS:
            continue
        holder = cell
        while not sinks_of(holder):
            holder = tree.parents[holder][0]
        sinks = sinks_of(holder)
        bucket = "free" if name == "free-running leaves" else "gated"
        for sink, _ in sinks:
            shares[sink][bucket] += run.power[cell][3] / len(sinks)
    return shares


def register_stem(name):
    name = re.sub(r"\$.*$", "", name)
    match = re.match(r"^(.*?)((?:\[\d+\])+)$", name)
    if match:
        return match.group(1) + "[*]" * match.group(2).count("[")
    return name


# TABLES
def analyse(netlist, run):
    walk = clock_network(netlist, run)
    group = power_groups(netlist, run, walk)
    sums, total, figures = group_table(run, group)

    tree = ClockTree(netlist, walk)
    segment = clock_segments(tree)

    # A side clock may stand still in a run, and its domain then has no cycle figures.
    frequency = {root: toggles(run, root, walk.outputs[root][0]) / 2 or None
                 for root in [tree.core, *tree.sides]}
    if frequency[tree.core] is None:
        fail(f"the core clock at {tree.core} does not toggle in this run")

    # Segments
    segment_names = SEGMENTS + sorted({name for name in segment.values() if name not in SEGMENTS})
    segment_rows = []
    for name in segment_names:
        cells = [cell for cell, value in segment.items() if value == name]
        if not cells and name not in SEGMENTS:
            continue
        figures_sum = ZERO
        for cell in cells:
            figures_sum = add(figures_sum, run.power[cell])
        rates = []
        for cell in cells:
            cycles = frequency.get(tree.root_of(cell), frequency[tree.core])
            if cycles:
                rates.append(toggles(run, cell, walk.outputs[cell][0]) / cycles)
        segment_rows.append({"segment": name, "cells": len(cells), "internal_mw": figures_sum[0],
                             "switching_mw": figures_sum[1], "leakage_mw": figures_sum[2],
                             "total_mw": figures_sum[3], "toggles_per_cycle": mean(rates)})
    if sum(row["cells"] for row in segment_rows) != len(walk.cells):
        fail("the clock tree segments do not hold every clock cell once")
    if not sums_agree(sum(row["total_mw"] for row in segment_rows), sums["clock"][3]):
        fail("the clock tree segments do not sum to the clock group")

    # Gates
    gates = gate_groups(netlist, walk)
    gate_unit = {}
    for cells in gates.values():
        named = [cell for cell in cells if "/" in cell]
        for cell in cells:
            gate_unit[cell] = unit_of(named[0]) if named else None
    gate_rows = gate_table(netlist, run, tree, segment, gates, frequency)

    # Units
    unit = assign_units(netlist, group, gate_unit)
    shares = sink_shares(netlist, run, tree, segment)
    units = collections.defaultdict(lambda: {"registers": 0, "srams": 0, "cells": 0, "sequential_mw": 0.0,
                                             "combinational_mw": 0.0, "macro_mw": 0.0, "gated_clock_mw": 0.0,
                                             "free_clock_mw": 0.0})
    for cell, name in group.items():
        if name == "sequential":
            row = units[unit_of(cell)]
            row["registers"] += 1
            row["sequential_mw"] += run.power[cell][3]
        elif name == "macro":
            row = units[unit_of(cell)]
            row["srams"] += 1
            row["macro_mw"] += run.power[cell][3]
        elif name == "combinational":
            row = units[unit[cell]]
            row["cells"] += 1
            row["combinational_mw"] += run.power[cell][3]
    for sink, share in shares.items():
        row = units[unit_of(sink)]
        row["gated_clock_mw"] += share["gated"]
        row["free_clock_mw"] += share["free"]
    unit_rows = []
    for name in sorted(units, key=lambda name: (name in ("unassigned", "fill"), name)):
        row = dict(units[name], unit=name)
        row["total_mw"] = (row["sequential_mw"] + row["combinational_mw"] + row["macro_mw"]
                           + row["gated_clock_mw"] + row["free_clock_mw"])
        unit_rows.append(row)
    shared = sum(row["total_mw"] for row in segment_rows if row["segment"] in SHARED_SEGMENTS)
    checks = [("sequential_mw", sums["sequential"][3]), ("combinational_mw", sums["combinational"][3]),
              ("macro_mw", sums["macro"][3])]
    for column, expected in checks:
        if not sums_agree(sum(row[column] for row in unit_rows), expected):
            fail(f"the units' {column} does not sum to its group")
    if not sums_agree(sum(row["gated_clock_mw"] + row["free_clock_mw"] for row in unit_rows), shared):
        fail("the units' clock shares do not sum to the segments below the gates and in free leaves")

    # Free-running registers
    free_power = next(row["total_mw"] for row in segment_rows if row["segment"] == "free-running leaves")
    free_sinks = sorted(sink for sink, share in shares.items() if share["free"] > 0)
    by_unit = collections.defaultdict(list)
    by_stem = collections.defaultdict(list)
    for sink in free_sinks:
        master = netlist.master(sink)
        rate = None
        if master.sequential():
            rate = toggles(run, sink, master.data_output) / frequency[tree.core]
        entry = (shares[sink]["free"], rate, run.power[sink][3])
        by_unit[unit_of(sink)].append(entry)
        by_stem[register_stem(sink)].append(entry)

    def free_rows(table, key):
        rows = []
        for name, entries in table.items():
            power = sum(share for share, _, _ in entries)
            rates = [rate for _, rate, _ in entries if rate is not None]
            rows.append({key: name, "sinks": len(entries), "q_toggles_per_cycle": mean(rates),
                         "clock_mw": power, "share": power / free_power if free_power else 0.0,
                         "sinks_mw": sum(own for _, _, own in entries)})
        rows.sort(key=lambda row: (-row["clock_mw"], row[key]))
        if free_power and not sums_agree(sum(row["clock_mw"] for row in rows), free_power):
            fail("the free-running registers do not carry the whole free-leaf clock power")
        return rows

    return {
        "walk": walk, "tree": tree, "segment": segment, "frequency": frequency,
        "groups": sums, "total": total, "figures": figures,
        "segments": segment_rows, "gates": gate_rows, "units": unit_rows,
        "free_units": free_rows(by_unit, "unit"), "free_stems": free_rows(by_stem, "stem"),
    }


# OUTPUT
def table(headers, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[index]), *(len(row[index]) for row in cells)) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        parts = []
        for index, (value, width) in enumerate(zip(values, widths)):
            parts.append(value.ljust(width) if index == 0 else value.rjust(width))
        return "  ".join(parts).rstrip()

    return "\n".join([rule, line(headers), rule, *(line(row) for row in cells), rule])


def milliwatts(value):
    return f"{value:.3f}"


def ratio(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def percent(value):
    return f"{100 * value:.1f}"


def render(result, source, netlist_name):
    tree = result["tree"]
    core_mhz = result["frequency"][tree.core] / 1e6
    text = ["Power by group, unit and clock tree segment", "=" * 43, ""]
    text.append(f"Power from {source}, netlist from {netlist_name}. The core clock runs at {core_mhz:.2f} MHz "
                f"at {tree.core} in this run, and a clock net that no gate stops toggles twice a cycle. "
                "Figures are in mW.")

    text += ["", "Groups", "------", ""]
    sums = result["groups"]
    signoff = result["signoff"]
    rows = []
    for name, figure in [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                         ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")]:
        internal, switching, leakage, total = sums[name]
        rows.append([name, milliwatts(internal), milliwatts(switching), milliwatts(leakage), milliwatts(total),
                     milliwatts(signoff[figure]) if signoff else "-"])
    internal, switching, leakage, total = result["total"]
    rows.append(["total", milliwatts(internal), milliwatts(switching), milliwatts(leakage), milliwatts(total),
                 milliwatts(signoff["power_mw"]) if signoff else "-"])
    text.append(table(["group", "internal", "switching", "leakage", "total", "sign-off"], rows))
    if signoff:
        text += ["", f"Sign-off gives {signoff['internal_power_mw']:.3f} mW internal, "
                     f"{signoff['switching_power_mw']:.3f} mW switching and {signoff['leakage_power_mw']:.3f} mW "
                     "leakage."]

    text += ["", "Units", "-----", ""]
    rows = []
    totals = collections.Counter()
    for row in result["units"]:
        rows.append([row["unit"], row["registers"], row["srams"], row["cells"], milliwatts(row["sequential_mw"]),
                     milliwatts(row["combinational_mw"]), milliwatts(row["macro_mw"]),
                     milliwatts(row["gated_clock_mw"]), milliwatts(row["free_clock_mw"]), milliwatts(row["total_mw"])])
        for key in ("registers", "srams", "cells", "sequential_mw", "combinational_mw", "macro_mw",
                    "gated_clock_mw", "free_clock_mw", "total_mw"):
            totals[key] += row[key]
    rows.append(["total", totals["registers"], totals["srams"], totals["cells"],
                 *(milliwatts(totals[key]) for key in ("sequential_mw", "combinational_mw", "macro_mw",
                                                       "gated_clock_mw", "free_clock_mw", "total_mw"))])
    text.append(table(["unit", "registers", "SRAMs", "logic cells", "sequential", "combinational", "SRAM",
                       "gated clock", "free clock", "total"], rows))
    unassigned = next((row["cells"] for row in result["units"] if row["unit"] == "unassigned"), 0)
    fill = next((row["cells"] for row in result["units"] if row["unit"] == "fill"), 0)
    unshared = sums["clock"][3] - totals["gated_clock_mw"] - totals["free_clock_mw"]
    text += ["", f"Logic cells without hierarchy go to the unit of the register that they reach first, "
                 f"forward and then backward. {unassigned} cells reach none and stay unassigned, and the "
                 f"{fill} fill cells have no signal pin. The clock columns share the power below the gates "
                 "and in the free-running leaves among the clock pins that each cell drives. The other "
                 f"{unshared:.3f} mW of the clock group, from the muxes to the gates and in the side domains, "
                 "is not shared out."]

    text += ["", "Clock tree segments", "-------------------", ""]
    rows = []
    count = 0
    total = ZERO
    for row in result["segments"]:
        rows.append([row["segment"], row["cells"], milliwatts(row["internal_mw"]), milliwatts(row["switching_mw"]),
                     milliwatts(row["total_mw"]), ratio(row["toggles_per_cycle"])])
        count += row["cells"]
        total = add(total, (row["internal_mw"], row["switching_mw"], row["leakage_mw"], row["total_mw"]))
    rows.append(["total", count, milliwatts(total[0]), milliwatts(total[1]), milliwatts(total[3]), ""])
    text.append(table(["segment", "cells", "internal", "switching", "total", "toggles per cycle"], rows))
    text += ["", "Toggles per cycle are the mean over a segment's cells, in cycles of the segment's own "
                 "domain clock. The side domains hold their gates and leaves too."]

    text += ["", "Clock gates", "-----------", ""]
    rows = []
    for row in result["gates"]:
        rows.append([row["gate"], row["cells"], row["registers"], row["srams"], milliwatts(row["clock_mw"]),
                     milliwatts(row["sinks_mw"]), milliwatts(row["total_mw"]), percent(row["open_fraction"]),
                     ratio(row["q_toggles_per_cycle"]), ratio(row["q_toggles_per_open_edge"])])
    text.append(table(["gate", "gates", "registers", "SRAMs", "clock", "sinks", "total", "open %",
                       "Q per cycle", "Q per open edge"], rows))
    text += ["", "A gate's clock power holds its clones and every clock cell below them, and its sink power "
                 "the registers and SRAMs behind them. The open fraction is the gated clock's toggles over "
                 "the input clock's, and the Q columns give the mean toggles of the registers' outputs per "
                 "clock cycle and per gated edge."]

    text += ["", "Free-running registers", "----------------------", ""]
    for key, title in (("unit", "unit"), ("stem", "register")):
        rows = [[row[key], row["sinks"], ratio(row["q_toggles_per_cycle"]), milliwatts(row["clock_mw"]),
                 percent(row["share"]), milliwatts(row["sinks_mw"])] for row in result[f"free_{key}s"]]
        text.append(table([title, "sinks", "Q per cycle", "clock", "share %", "own"], rows))
        text.append("")
    text += ["Each sink carries its share of the free-leaf clock power, and the last column gives the "
             "sinks' own power. An SRAM on a free leaf is listed by its instance, without a Q figure."]
    return "\n".join(text) + "\n"


def summary(result, source, netlist_name):
    segment = result["segment"]
    return {
        "source": source,
        "netlist": netlist_name,
        "core_clock_mhz": result["frequency"][result["tree"].core] / 1e6,
        "figures": result["figures"],
        "signoff_figures": result["signoff"],
        "groups": {name: dict(zip(("internal_mw", "switching_mw", "leakage_mw", "total_mw"), values))
                   for name, values in result["groups"].items()},
        "units": result["units"],
        "segments": result["segments"],
        "gates": result["gates"],
        "free_units": result["free_units"],
        "free_stems": result["free_stems"],
        "clock_cells": dict(sorted(segment.items())),
    }


def main():
    parser = argparse.ArgumentParser(description="Power table by group, unit and clock tree segment.")
    parser.add_argument("--power", required=True, help="a sign-off output folder or a project power run")
    parser.add_argument("--netlist", required=True, help="the dump of scripts/power_tree.tcl")
    parser.add_argument("--odb", required=True, help="the database that the dump was written from")
    parser.add_argument("--out", required=True, help="folder for report.rst and report.json")
    arguments = parser.parse_args()
    try:
        netlist = read_netlist(arguments.netlist)
        run = read_run(arguments.power, netlist)
        result = analyse(netlist, run)
        result["signoff"] = run.figures
        source = f"the {run.layout} run in {arguments.power}"
        text = render(result, source, arguments.odb)
        out = Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)
        (out / "report.rst").write_text(text)
        (out / "report.json").write_text(json.dumps(summary(result, source, arguments.odb), indent=1) + "\n")
    except ReportError as error:
        print(f"power_report: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
