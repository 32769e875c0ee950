#!/usr/bin/env python3
"""Spare-cell check of the placed and final layouts."""

import argparse
import collections
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLAN = ROOT / "flow" / "spare_plan.txt"

# Names that the flow gives its spare cells and nets
SPARE_NAME = re.compile(r"^spare_(\d{2})_([a-z0-9]+)_(\d+)$")
TIE_LEVELS = {"tielo": "low", "tiehi": "high"}

# Cells by master name: registers are flip-flops and latches, never the clock gates
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[lh])")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
BUFFER = re.compile(r"^sg13g2_(buf_|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")

# The specification's tie bounds (Tie cells)
TIE_FANOUT_BOUND = 8
TIE_DISTANCE_BOUND = 60.0

# Scan chains of the core clock
CORE_CHAINS = 8

# Control units, whose registers most need a module near them; a cluster's own registers only
CONTROL_UNITS = (
    ("u_regs", re.compile(r"^u_regs\.")),
    ("u_seq", re.compile(r"^u_seq\.")),
    ("u_reduce", re.compile(r"^u_reduce\.")),
    ("u_obj_in", re.compile(r"^u_obj_in\.")),
    ("u_cluster0", re.compile(r"^u_cluster0\.[^.]+$")),
    ("u_cluster1", re.compile(r"^u_cluster1\.[^.]+$")),
)

# DEF statements outside sections, and the sections
DEF_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
                  "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
                "SCANCHAINS", "GROUPS"}
PLACEMENT_STATUSES = {"PLACED", "FIXED", "FIRM", "COVER"}
ROTATED = {"E", "W", "FE", "FW"}

Component = collections.namedtuple("Component", "master x y orientation status")
Macro = collections.namedtuple("Macro", "width height pins")
Plan = collections.namedtuple("Plan", "modules distance mix")
Spare = collections.namedtuple("Spare", "module kind index role")


class SpareError(Exception):
    """An input that can't be read as a whole."""


def say(message):
    print(f"check_spares: {message}", flush=True)


def kind_of(master):
    """Kind of a master as spare names give it: no library prefix, no drive suffix."""
    return re.sub(r"_\d+$", "", re.sub(r"^sg13g2_", "", master))


def read_plan(path):
    """Module count, distance bound and module mix of the plan."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise SpareError(f"plan {path} not found")
    modules = distance = None
    mix = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "modules" and len(words) == 2 and words[1].isdigit():
            modules = int(words[1])
        elif words[0] == "register_distance_um" and len(words) == 2 and re.fullmatch(r"\d+(\.\d+)?", words[1]):
            distance = float(words[1])
        elif words[0] == "cell" and len(words) == 3 and words[2].isdigit() and words[1] not in mix:
            mix[words[1]] = int(words[2])
        else:
            raise SpareError(f"{path}:{number}: unparsed plan line {line.strip()!r}")
    if modules is None or distance is None or not mix:
        raise SpareError(f"{path}: the plan needs modules, register_distance_um and at least one cell line")
    kinds = collections.Counter(kind_of(master) for master in mix)
    if any(count > 1 for count in kinds.values()) or set(kinds) & set(TIE_LEVELS):
        raise SpareError(f"{path}: two cells of the plan share a kind, or a cell is a tie")
    return Plan(modules, distance, mix)


def read_lefs(paths):
    """Size and signal pin directions of every macro in the LEF files."""
    macros = {}
    for path in paths:
        path = pathlib.Path(path)
        if not path.is_file():
            raise SpareError(f"LEF {path} not found")
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            if not size:
                raise SpareError(f"{path}: macro {name} has no size")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                if not direction:
                    raise SpareError(f"{path}: pin {pin.group(1)} of {name} has no direction")
                pins[pin.group(1)] = direction.group(1)
            macros[name] = Macro(float(size.group(1)), float(size.group(2)), pins)
    if not macros:
        raise SpareError("the LEF files hold no macros")
    return macros


def def_sections(path):
    """Distance units and the text of each section of a DEF; any other statement that isn't known fails."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise SpareError(f"DEF {path} not found")
    lines = path.read_text(errors="replace").split("\n")
    sections = {}
    units = None
    index = 0
    ended = False
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words or words[0].startswith("#"):
            continue
        if words == ["END", "DESIGN"]:
            ended = True
            break
        if words[0] in DEF_SECTIONS:
            start = index
            closing = f"END {words[0]}"
            while index < len(lines) and lines[index].strip() != closing:
                index += 1
            if index == len(lines):
                raise SpareError(f"{path}: section {words[0]} is not closed")
            count = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
            sections[words[0]] = (count, "\n".join(lines[start:index]))
            index += 1
        elif words[0] in DEF_STATEMENTS and words[-1] == ";":
            if words[0] == "UNITS":
                units = int(words[3])
        else:
            raise SpareError(f"{path}:{index}: unparsed statement {' '.join(words[:5])!r}")
    if not ended or units is None:
        raise SpareError(f"{path}: no END DESIGN or no distance units")
    return units, sections


def section_statements(path, sections, name):
    """Statements of one section, each as its text after the leading dash, checked against the section's count."""
    if name not in sections:
        raise SpareError(f"{path}: no {name} section")
    count, text = sections[name]
    statements = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            raise SpareError(f"{path}: unparsed {name} statement {statement[:60]!r}")
        statements.append(statement[2:].replace("\\", ""))
    if count is not None and count != len(statements):
        raise SpareError(f"{path}: {name} announces {count} statements and holds {len(statements)}")
    return statements


def parse_component(path, statement, units):
    """Name and placement of one component statement."""
    words = statement.split()
    if len(words) < 2:
        raise SpareError(f"{path}: unparsed component {statement[:60]!r}")
    name, master = words[0], words[1]
    x = y = orientation = None
    status = "UNPLACED"
    position = 2
    while position < len(words):
        if words[position] != "+" or position + 1 >= len(words):
            raise SpareError(f"{path}: unparsed component {name}: {' '.join(words[position:position + 4])!r}")
        keyword = words[position + 1]
        position += 2
        if keyword in PLACEMENT_STATUSES:
            place = words[position:position + 5]
            if len(place) < 5 or place[0] != "(" or place[3] != ")":
                raise SpareError(f"{path}: unparsed place of component {name}")
            x, y, orientation = int(place[1]) / units, int(place[2]) / units, place[4]
            status = keyword
            position += 5
        elif keyword == "UNPLACED":
            status = keyword
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
            position += 1
        elif keyword == "HALO":
            position += 5 if words[position] == "SOFT" else 4
        else:
            raise SpareError(f"{path}: component {name} has the unknown attribute {keyword}")
    return name, Component(master, x, y, orientation, status)


def parse_net(path, statement):
    """Name and pins of one net statement; the routing after the first '+' is not read."""
    connections = re.split(r"\s\+\s", statement, maxsplit=1)[0].split()
    name = connections[0]
    pins = []
    position = 1
    while position < len(connections):
        group = connections[position:position + 4]
        if len(group) < 4 or group[0] != "(" or group[3] != ")":
            raise SpareError(f"{path}: unparsed connection of net {name}: {' '.join(group)!r}")
        pins.append((group[1], group[2]))
        position += 4
    return name, pins


class Layout:
    """Components, ports and nets of a DEF, with the LEF's sizes and pin directions."""

    def __init__(self, path, macros):
        self.path = str(path)
        self.macros = macros
        units, sections = def_sections(path)
        self.components = dict(parse_component(path, statement, units)
                               for statement in section_statements(path, sections, "COMPONENTS"))
        self.ports = {}
        for statement in section_statements(path, sections, "PINS"):
            words = statement.split()
            if "DIRECTION" not in words:
                raise SpareError(f"{path}: pin {words[0]} has no direction")
            self.ports[words[0]] = words[words.index("DIRECTION") + 1]
        self.nets = dict(parse_net(path, statement) for statement in section_statements(path, sections, "NETS"))
        missing = sorted({component.master for component in self.components.values() if component.master not in macros})
        if missing:
            raise SpareError(f"{path}: masters that no LEF holds: {', '.join(missing[:8])}")
        self.pin_net = {}
        for net, pins in self.nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    if pin not in self.ports:
                        raise SpareError(f"{path}: net {net} names the unknown port {pin}")
                elif instance not in self.components:
                    raise SpareError(f"{path}: net {net} names the unknown component {instance}")
                elif pin not in macros[self.components[instance].master].pins:
                    raise SpareError(f"{path}: net {net} names the unknown pin {pin} of {instance}")
                self.pin_net[(instance, pin)] = net

    def pins(self, instance, direction):
        """Signal pins of an instance in one direction."""
        macro = self.macros[self.components[instance].master]
        return [pin for pin, pin_direction in macro.pins.items() if pin_direction == direction]

    def is_driver(self, instance, pin):
        if instance == "PIN":
            return self.ports[pin] == "INPUT"
        return self.macros[self.components[instance].master].pins[pin] == "OUTPUT"

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, ()) if self.is_driver(instance, pin)]

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, ()) if not self.is_driver(instance, pin)]

    def box(self, instance):
        """Lower left and upper right corners of a placed instance, in microns."""
        component = self.components[instance]
        macro = self.macros[component.master]
        width, height = (macro.height, macro.width) if component.orientation in ROTATED else (macro.width, macro.height)
        return component.x, component.y, component.x + width, component.y + height

    def centre(self, instance):
        x0, y0, x1, y1 = self.box(instance)
        return (x0 + x1) / 2, (y0 + y1) / 2


def read_layout(path, macros):
    say(f"reading {path}")
    return Layout(path, macros)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def find_spares(layout):
    """Spare cells and ties by name, and the names that break the naming."""
    spares = {}
    misnamed = []
    for name, component in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        kind = kind_of(component.master)
        if not match or match.group(2) != kind:
            misnamed.append(f"{name} ({component.master})")
            continue
        if kind in TIE_LEVELS:
            role = "tie"
        elif SEQUENTIAL.match(component.master):
            role = "flop"
        elif CLOCK_GATE.match(component.master):
            role = "clock gate"
        else:
            role = "gate"
        spares[name] = Spare(int(match.group(1)), kind, int(match.group(3)), role)
    return spares, misnamed


def check_modules(layout, spares, misnamed, plan):
    """Faults of the module count and of each module's mix."""
    faults = [f"{name} does not follow the spare naming" for name in misnamed]
    modules = collections.defaultdict(collections.Counter)
    ties = collections.defaultdict(collections.Counter)
    for name, spare in spares.items():
        master = layout.components[name].master
        (ties if spare.role == "tie" else modules)[spare.module][master] += 1
    numbers = set(modules) | set(ties)
    expected = set(range(plan.modules))
    for number in sorted(expected - numbers):
        faults.append(f"module {number:02d} is missing")
    for number in sorted(numbers - expected):
        faults.append(f"module {number:02d} is outside the plan's {plan.modules}")
    for number in sorted(numbers & expected):
        for master in sorted(set(plan.mix) | set(modules[number])):
            have, want = modules[number][master], plan.mix.get(master, 0)
            if have != want:
                faults.append(f"module {number:02d} holds {have} of {master}, the plan {want}")
        if not ties[number]["sg13g2_tielo"] or not ties[number]["sg13g2_tiehi"]:
            faults.append(f"module {number:02d} lacks a tie-low or a tie-high cell")
    tie_counts = [sum(counter.values()) for counter in ties.values()] or [0]
    tie_range = f"{min(tie_counts)}" if min(tie_counts) == max(tie_counts) else f"{min(tie_counts)} to {max(tie_counts)}"
    summary = (f"{len(numbers)} modules of {sum(sum(counter.values()) for counter in modules.values())} cells "
               f"and {sum(tie_counts)} ties ({tie_range} a module), plan {plan.modules} modules of {sum(plan.mix.values())} cells")
    return summary, faults


def module_boxes(layout, spares):
    """Bounding box of each module's cells and ties."""
    boxes = {}
    for name, spare in spares.items():
        x0, y0, x1, y1 = layout.box(name)
        if spare.module in boxes:
            bx0, by0, bx1, by1 = boxes[spare.module]
            x0, y0, x1, y1 = min(x0, bx0), min(y0, by0), max(x1, bx1), max(y1, by1)
        boxes[spare.module] = (x0, y0, x1, y1)
    return boxes


def register_distances(layout, spares):
    """Each register's distance to the centre of its nearest module, and that module."""
    centres = {module: ((x0 + x1) / 2, (y0 + y1) / 2) for module, (x0, y0, x1, y1) in module_boxes(layout, spares).items()}
    distances = {}
    for name, component in layout.components.items():
        if name in spares or not SEQUENTIAL.match(component.master):
            continue
        if component.x is None:
            raise SpareError(f"{layout.path}: register {name} is not placed")
        here = layout.centre(name)
        distances[name] = min((distance(here, centre), module) for module, centre in centres.items())
    return distances


def spare_tie_nets(layout, spares):
    """Nets driven by a spare tie, with the tie and its level, and the faults of those nets."""
    nets = {}
    faults = []
    for name, spare in spares.items():
        if spare.role != "tie":
            continue
        level = TIE_LEVELS[spare.kind]
        for pin in layout.pins(name, "OUTPUT"):
            net = layout.pin_net.get((name, pin))
            if net is None:
                continue
            if not re.fullmatch(rf"spare_{spare.module:02d}_{level}_\d+", net):
                faults.append(f"{name} drives {net}, not a net spare_{spare.module:02d}_{level}_K")
            if len(layout.drivers(net)) != 1:
                faults.append(f"{net} has {len(layout.drivers(net))} drivers")
            nets[net] = (name, level)
    return nets, faults


def check_tie_bounds(layout, tie_nets):
    """Inputs and farthest input of the spare tie nets, and the nets beyond the bounds."""
    faults = []
    inputs = 0
    worst = (0.0, "none")
    for net, (tie, _) in sorted(tie_nets.items()):
        loads = layout.loads(net)
        inputs += len(loads)
        if len(loads) > TIE_FANOUT_BOUND:
            faults.append(f"{net} holds {len(loads)} inputs, bound {TIE_FANOUT_BOUND}")
        tie_centre = layout.centre(tie)
        for instance, pin in loads:
            if instance == "PIN":
                faults.append(f"{net} reaches the port {pin}")
                continue
            reach = distance(layout.centre(instance), tie_centre)
            worst = max(worst, (reach, f"{instance}/{pin} on {net}"))
            if reach > TIE_DISTANCE_BOUND:
                faults.append(f"{instance}/{pin} is {reach:.1f} um from {tie}, bound {TIE_DISTANCE_BOUND:g} um")
    summary = (f"{len(tie_nets)} spare tie nets hold {inputs} inputs, farthest {worst[0]:.1f} um ({worst[1]}), "
               f"bounds {TIE_FANOUT_BOUND} inputs and {TIE_DISTANCE_BOUND:g} um")
    return summary, faults


def pin_summary(layout, instance):
    """What each signal pin of an instance connects to."""
    parts = []
    for pin in layout.pins(instance, "INPUT") + layout.pins(instance, "OUTPUT"):
        net = layout.pin_net.get((instance, pin))
        if net is None:
            parts.append(f"{pin} open")
            continue
        others = [f"{i}/{p}" if i != "PIN" else f"port {p}" for i, p in layout.nets[net] if (i, p) != (instance, pin)]
        parts.append(f"{pin}={net} ({', '.join(others[:3])}{', ...' if len(others) > 3 else ''})")
    return "; ".join(parts)


def gate_states(layout, spares, tie_nets):
    """State of each spare gate (free or used), and the faults of the free ones."""
    states = {}
    faults = []
    for name, spare in sorted(spares.items()):
        if spare.role != "gate":
            continue
        outputs = [layout.pin_net.get((name, pin)) for pin in layout.pins(name, "OUTPUT")]
        used = any(net is not None and len(layout.nets[net]) > 1 for net in outputs)
        states[name] = "used" if used else "free"
        for pin in layout.pins(name, "INPUT"):
            net = layout.pin_net.get((name, pin))
            if net is None:
                faults.append(f"{name}/{pin} is open")
            elif not used and net not in tie_nets:
                faults.append(f"{name}/{pin} is on the logic net {net}, its output open")
    return states, faults


def source_fault(layout, net, port):
    """Why a net does not come from a port through buffers and an even number of inverters, or None."""
    inversions = 0
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        drivers = layout.drivers(net)
        if len(drivers) != 1:
            return f"{net} has {len(drivers)} drivers"
        instance, pin = drivers[0]
        if instance == "PIN":
            if pin == port and inversions % 2 == 0:
                return None
            return f"comes from the port {pin}{' inverted' if inversions % 2 else ''}"
        master = layout.components[instance].master
        if not BUFFER.match(master) and not INVERTER.match(master):
            return f"is driven by {instance} ({master})"
        inversions += 1 if INVERTER.match(master) else 0
        inputs = layout.pins(instance, "INPUT")
        net = layout.pin_net.get((instance, inputs[0])) if len(inputs) == 1 else None
    return "has no source"


def flop_states(layout, spares, tie_nets):
    """State of each spare flop and its clock gate, their faults, and how the free flops' gates are held off."""
    states = {}
    faults = []
    forms = collections.Counter()
    gates_seen = set()
    for name, spare in sorted(spares.items()):
        if spare.role != "flop":
            continue
        pin_net = {pin: layout.pin_net.get((name, pin)) for pin in ("D", "SCD", "SCE", "CLK", "RESET_B", "Q")}

        # Find the clock gate that drives the flop
        clock = pin_net["CLK"]
        drivers = layout.drivers(clock) if clock else []
        gate = drivers[0][0] if len(drivers) == 1 else None
        if gate is None or spares.get(gate, Spare(None, None, None, None)).role != "clock gate" or drivers[0][1] != "GCLK":
            faults.append(f"{name}/CLK is on {clock}, not driven by a spare clock gate's GCLK")
            gate = None
        else:
            gates_seen.add(gate)
            if not clock.startswith(f"spare_{spare.module:02d}_clock") or len(layout.nets[clock]) != 2:
                faults.append(f"{name}/CLK is on {clock}, not on a net spare_{spare.module:02d}_clock of the gate and the flop alone")

        # Trace the gate's clock to the core tree and both test enables to scan_en, and check the reset
        checks = [(name, "SCE", "scan_en"), (gate, "SCE", "scan_en"), (gate, "CLK", "core_clk")] if gate else [(name, "SCE", "scan_en")]
        for instance, pin, port in checks:
            net = layout.pin_net.get((instance, pin))
            fault = source_fault(layout, net, port) if net else "is open"
            if fault:
                faults.append(f"{instance}/{pin} {'on ' + net + ' ' if net else ''}{fault}, not from {port}")
        if tie_nets.get(pin_net["RESET_B"], (None, None))[1] != "high":
            faults.append(f"{name}/RESET_B is on {pin_net['RESET_B']}, not a spare tie-high net")

        # Call the flop free while its data is tied low and its gate's enable is held off
        # The enable is held off by a tie-low cell, or by the flop's own output: the tied-low data clears that
        # output at the first edge, and the gate stays shut from then on, while the timer still sees a clock.
        enable = layout.pin_net.get((gate, "GATE")) if gate else None
        if enable is not None and tie_nets.get(enable, (None, None))[1] == "low":
            form = "gate enable tied low"
        elif enable is not None and enable == pin_net["Q"]:
            form = "gate enable from the flop's output"
        else:
            form = None
        free = tie_nets.get(pin_net["D"], (None, None))[1] == "low" and form is not None
        states[name] = "free" if free else "used"
        if free:
            forms[form] += 1
        if gate:
            states[gate] = states[name]
        for pin, net in (("D", pin_net["D"]), ("GATE", enable)):
            if net is None:
                faults.append(f"{name if pin == 'D' else gate}/{pin} is open")
    for name, spare in sorted(spares.items()):
        if spare.role == "clock gate" and name not in gates_seen:
            faults.append(f"{name} clocks no spare flop")
            states[name] = "used" if layout.pin_net.get((name, "GATE")) not in tie_nets else "free"
    return states, faults, forms


def trace_chains(layout):
    """Each core chain's scan flops in order from its scan input, and the faults of the chains."""
    port_nets = {pin: net for net, pins in layout.nets.items() for instance, pin in pins if instance == "PIN"}

    def next_steps(net):
        """Scan inputs and scan outputs that a net reaches through buffers, inverters and hold cells."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in layout.loads(current):
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin))
                    continue
                master = layout.components[instance].master
                if pin == "SCD" and SEQUENTIAL.match(master):
                    found.append((instance, pin))
                elif BUFFER.match(master) or INVERTER.match(master):
                    pending += [layout.pin_net[(instance, out)] for out in layout.pins(instance, "OUTPUT") if (instance, out) in layout.pin_net]
        return found

    chains = {}
    faults = []
    for chain in range(CORE_CHAINS):
        net = port_nets.get(f"scan_in[{chain}]")
        flops = []
        while True:
            if net is None:
                faults.append(f"chain {chain} has no net after {len(flops)} flops")
                break
            steps = next_steps(net)
            if len(steps) != 1:
                faults.append(f"chain {chain} {'breaks' if not steps else 'forks'} after {len(flops)} flops")
                break
            instance, pin = steps[0]
            if instance == "PIN":
                if pin == f"scan_out[{chain}]":
                    chains[chain] = flops
                else:
                    faults.append(f"chain {chain} ends on {pin}")
                break
            if instance in flops:
                faults.append(f"chain {chain} loops at {instance}")
                break
            flops.append(instance)
            net = layout.pin_net.get((instance, "Q"))
    return chains, faults


def tie_states(layout, tie_nets, states):
    """A spare tie is used once its net holds an input of anything but a free spare."""
    result = {}
    for net, (tie, _) in tie_nets.items():
        used = any(states.get(instance) != "free" for instance, _ in layout.loads(net))
        result[tie] = "used" if used else "free"
    return result


def analyse(layout):
    """Spares of a layout with the state of each, its chain, and the faults found on the way."""
    spares, misnamed = find_spares(layout)
    tie_nets, tie_net_faults = spare_tie_nets(layout, spares)
    gates, gate_faults = gate_states(layout, spares, tie_nets)
    flops, flop_faults, flop_forms = flop_states(layout, spares, tie_nets)
    states = {**gates, **flops}
    states.update(tie_states(layout, tie_nets, states))
    for name, spare in spares.items():
        states.setdefault(name, "free")
    chains, chain_faults = trace_chains(layout)
    return {"spares": spares, "misnamed": misnamed, "tie_nets": tie_nets, "tie_net_faults": tie_net_faults,
            "gate_faults": gate_faults, "flop_faults": flop_faults, "flop_forms": flop_forms, "states": states,
            "chains": chains, "chain_faults": chain_faults}


def chain_positions(chains):
    """Chain and position, from 1 at the scan input, of each flop on a core chain."""
    return {flop: (chain, position) for chain, flops in chains.items() for position, flop in enumerate(flops, 1)}


class Check:
    """Collect verdicts and print them as they come."""

    def __init__(self):
        self.failed = []

    def verdict(self, name, tag, faults, detail, notes=()):
        say(f"{name} {tag}: {'FAIL' if faults else 'PASS'} {detail}")
        for line in list(notes) + faults[:12]:
            print(f"    {line}")
        if len(faults) > 12:
            print(f"    and {len(faults) - 12} more")
        if faults:
            self.failed.append(f"{name}:{tag}")


def histogram(values, bound):
    """Counts in bands of a quarter of the bound, then one band to 1.5 times it and one beyond."""
    edges = [0.25 * bound * step for step in range(5)] + [1.5 * bound]
    counts = [0] * len(edges)
    for value in values:
        counts[sum(1 for edge in edges[1:] if value > edge)] += 1
    labels = [f"{edges[i]:g}-{edges[i + 1]:g}" for i in range(len(edges) - 1)] + [f">{edges[-1]:g}"]
    return ", ".join(f"{label} um: {count}" for label, count in zip(labels, counts))


def check_layout(check, layout, tag, plan, used_allowed):
    """Module mix, gates, ties, flops and chains of one layout; its analysis for the checks across layouts."""
    found = analyse(layout)
    spares = found["spares"]

    # Check the module count and each module's mix
    summary, faults = check_modules(layout, spares, found["misnamed"], plan)
    check.verdict("modules", tag, faults, summary)

    # Check that each free gate has its inputs tied and its output open
    states = found["states"]
    used_gates = sorted(name for name, spare in spares.items() if spare.role == "gate" and states[name] == "used")
    free_gates = sum(1 for spare in spares.values() if spare.role == "gate") - len(used_gates)
    faults = list(found["gate_faults"])
    if not used_allowed:
        faults += [f"{name} is used" for name in used_gates]
    notes = [f"used {name} ({layout.components[name].master}): {pin_summary(layout, name)}" for name in used_gates]
    check.verdict("gates", tag, faults, f"{free_gates} free and {len(used_gates)} used spare gates"
                  + (", used ones allowed" if used_allowed else ""), notes)

    # Hold the spare tie nets to their naming and the tie bounds
    summary, faults = check_tie_bounds(layout, found["tie_nets"])
    check.verdict("ties", tag, found["tie_net_faults"] + faults, summary)

    # Check that each spare flop is gated, scanned, held out of reset and tied
    flops = sorted(name for name, spare in spares.items() if spare.role == "flop")
    used_flops = [name for name in flops if states[name] == "used"]
    faults = list(found["flop_faults"])
    if not used_allowed:
        faults += [f"{name} is used" for name in used_flops]
    notes = []
    for name in used_flops:
        gate = layout.drivers(layout.pin_net[(name, "CLK")])[0][0] if layout.pin_net.get((name, "CLK")) else None
        notes.append(f"used {name}: {pin_summary(layout, name)}")
        if gate:
            notes.append(f"its gate {gate}: {pin_summary(layout, gate)}")
    forms = ", ".join(f"{count} {form}" for form, count in sorted(found["flop_forms"].items()))
    check.verdict("flops", tag, faults, f"{len(flops) - len(used_flops)} free ({forms or 'none'}) and {len(used_flops)} used spare flops"
                  + (", used ones allowed" if used_allowed else ""), notes)

    # Check that every spare flop is on a core chain and the core chains stay within one flop
    chains = found["chains"]
    positions = chain_positions(chains)
    faults = list(found["chain_faults"])
    faults += [f"{name} is on no core chain" for name in flops if name not in positions]
    lengths = [len(chains[chain]) for chain in sorted(chains)]
    if len(chains) == CORE_CHAINS and max(lengths) - min(lengths) > 1:
        faults.append(f"core chain lengths differ by {max(lengths) - min(lengths)}")
    spares_per_chain = collections.Counter(positions[name][0] for name in flops if name in positions)
    check.verdict("chains", tag, faults, f"core chain lengths {lengths}, spare flops on them "
                  f"{[spares_per_chain[chain] for chain in range(CORE_CHAINS)]}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell modules of the placed and final layouts against the plan.")
    parser.add_argument("place_def", help="DEF written by the placement stage")
    parser.add_argument("final_def", help="DEF of the final layout")
    parser.add_argument("--plan", default=str(PLAN), help="spare-cell plan")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell or macro LEF, once for each")
    parser.add_argument("--used-allowed", action="store_true", help="let used spares pass, for a layout after a metal-only ECO")
    arguments = parser.parse_args()

    # Read the plan, the views and both layouts
    try:
        plan = read_plan(arguments.plan)
        say(f"plan {arguments.plan}: {plan.modules} modules of {sum(plan.mix.values())} cells, registers within {plan.distance:g} um")
        macros = read_lefs(arguments.lef)
        place = read_layout(arguments.place_def, macros)
        final = read_layout(arguments.final_def, macros)
    except SpareError as error:
        say(f"ERROR {error}")
        say("FAIL cannot run")
        return 1

    # Stop early on a layout without spares, which none of the other checks can judge
    check = Check()
    bare = []
    for tag, layout in (("place", place), ("final", final)):
        spares, misnamed = find_spares(layout)
        if not spares:
            summary, faults = check_modules(layout, spares, misnamed, plan)
            check.verdict("modules", tag, [f"no instance named spare_MM_KIND_K in {layout.path}"], summary)
            bare.append(tag)
    if bare:
        say(f"FAIL no spare cells in the {' and '.join(bare)} layout, so the other checks can't run")
        return 1

    # Judge each layout on its own
    try:
        found = {tag: check_layout(check, layout, tag, plan, arguments.used_allowed)
                 for tag, layout in (("place", place), ("final", final))}
    except SpareError as error:
        say(f"ERROR {error}")
        say("FAIL cannot run")
        return 1

    # Measure each register's distance to its nearest module after placement
    distances = register_distances(place, found["place"]["spares"])
    faults = [f"{name} is {reach:.1f} um from module {module:02d}"
              for name, (reach, module) in sorted(distances.items(), key=lambda item: -item[1][0]) if reach > plan.distance]
    if not distances:
        faults.append("no registers")
    worst = max(distances.items(), key=lambda item: item[1][0]) if distances else ("none", (0.0, 0))
    notes = [f"histogram: {histogram([reach for reach, _ in distances.values()], plan.distance)}"]
    for unit, pattern in CONTROL_UNITS:
        members = {name: value for name, value in distances.items() if pattern.match(name)}
        if not members:
            faults.append(f"{unit}: no registers found")
            continue
        name, (reach, module) = max(members.items(), key=lambda item: item[1][0])
        notes.append(f"{unit}: {len(members)} registers, worst {reach:.1f} um ({name}, module {module:02d})")
    check.verdict("distance", "place", faults, f"{len(distances)} registers ({SEQUENTIAL.pattern} masters, spare flops"
                  f" excepted), worst {worst[1][0]:.1f} um ({worst[0]} to module {worst[1][1]:02d}), bound {plan.distance:g} um", notes)

    # Compare each spare and tie between the layouts: cell, place, orientation and fixed status
    faults = []
    place_spares, final_spares = found["place"]["spares"], found["final"]["spares"]
    for name in sorted(set(place_spares) | set(final_spares)):
        if name not in final_spares:
            faults.append(f"{name} is missing from the final layout")
            continue
        if name not in place_spares:
            faults.append(f"{name} is in the final layout only")
            continue
        before, after = place.components[name], final.components[name]
        if before[:4] != after[:4]:
            faults.append(f"{name} changed from {before.master} at ({before.x:g}, {before.y:g}) {before.orientation}"
                          f" to {after.master} at ({after.x:g}, {after.y:g}) {after.orientation}")
        for tag, component in (("placed", before), ("final", after)):
            if component.status not in ("FIXED", "FIRM"):
                faults.append(f"{name} is {component.status} in the {tag} layout")
    check.verdict("firm", "final", faults, f"{len(place_spares)} spares and ties compared for cell, place, orientation and fixed status",
                  ["DEF writes the database's FIRM and LOCKED both as FIXED, so either status passes here"])

    if check.failed:
        say(f"FAILED {' '.join(check.failed)}")
        return 1
    say("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
