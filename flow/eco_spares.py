#!/usr/bin/env python3
# Physical spare choice of a metal-only ECO

"""Choose the spare cells of a metal-only ECO by place and drive.

The logical mapping (flow/eco_metal.py) gives the change as cells of the
spare kinds. This step takes the frozen layout's free spares with their
places, the boundary nets with their drivers and loads, and the kit's slow
Liberty, and chooses for each cell a spare:

* an XOR or XNOR cell takes the nearest of four forms: its own kind, the
  other kind with one operand of the other polarity (a net that the change
  already holds, or one spare inverter), a nor2 with an a21oi, or a nand2
  with an o21ai (Floorplan, Metal-only ECO);
* each spare must drive its output net within the transition limit, so its
  reach follows its drive rather than a fixed distance;
* a changed net that its driver cannot carry within the limit gets spare
  buf_4 cells, or a pair of spare inv_2 cells, along its route;
* a new register takes a free spare flop of its own clock branch.

An assignment file may seed the choice; each of its entries is checked for
kind, being free, reach and transition.

Every transition here is an estimate from placement: the driver's Liberty
table at the net's capacitance, and the Elmore delay of a rectilinear
spanning tree over the pins with the layout's wire resistance and
capacitance. The layout stage times the result and holds every changed net
to the limit.
"""

import argparse
import json
import math
import re
import sys
from collections import defaultdict

LIMIT = 1.0          # ns, the transition limit of every net (Floorplan, Data transitions)
PLAN_MARGIN = 0.9    # ns, the estimate that a choice must meet, below the limit
INPUT_SLEW = 0.2     # ns, the input transition of the drive table
LOAD_CAP = 0.005     # pF, the one load of the drive table
RAMP = math.log(4.0)  # 20% to 80% of a first-order ramp, the kit's slew thresholds, in time constants
MAX_RC = 1.12        # the slow corner's wire capacitance against the nominal extraction

XOR_KINDS = ("xor2", "xnor2")
SPARE = re.compile(r"^spare_(?P<group>.+)_(?P<kind>[a-z0-9]+)_(?P<number>\d+)$")
# The forms of an XOR-type cell: kinds, and whether one operand is inverted.
# XOR(a, b) = XNOR(!a, b) = a21oi(a, b, nor2(a, b)) = o21ai(!a, b, nand2(!a, b))
FORMS = {
    "xor2": [("xor2", False), ("xnor2", True), ("nor2+a21oi", False), ("nand2+o21ai", True)],
    "xnor2": [("xnor2", False), ("xor2", True), ("nand2+o21ai", False), ("nor2+a21oi", True)],
}


class Refused(Exception):
    """A choice that breaks a rule of the stage."""


def fail(message):
    sys.exit(f"eco spares: {message}")


# Liberty drive tables -------------------------------------------------------

def _group_body(text, start):
    depth = 1
    index = start
    while depth:
        brace = text.find("}", index)
        opening = text.find("{", index)
        if opening != -1 and opening < brace:
            depth += 1
            index = opening + 1
        else:
            depth -= 1
            index = brace + 1
    return text[start:index - 1]


def _numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", text)]


class Cell:
    """A Liberty cell: input capacitances and output transition tables."""

    def __init__(self, name):
        self.name = name
        self.inputs = {}
        self.tables = defaultdict(list)

    def slew(self, load, input_slew, pin=None):
        """Worst output transition in ns at a load in pF and an input transition in ns."""
        tables = self.tables[pin] if pin else [table for pin_tables in self.tables.values() for table in pin_tables]
        if not tables:
            raise Refused(f"{self.name} has no transition table")
        return max(_lookup(table, input_slew, load) for table in tables)

    def capacity(self, input_slew=INPUT_SLEW, limit=LIMIT):
        """The largest load in pF that the cell drives within the limit."""
        low, high = 0.0, 5.0
        for _ in range(50):
            middle = (low + high) / 2
            if self.slew(middle, input_slew) <= limit:
                low = middle
            else:
                high = middle
        return low


def _interpolate(axis, value):
    """Index and fraction of a value on an axis, extrapolating at the ends."""
    if len(axis) == 1:
        return 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def _lookup(table, slew, load):
    first, second, values = table
    i, fi = _interpolate(first, slew)
    j, fj = _interpolate(second, load)
    width = len(second)

    def at(a, b):
        return values[a * width + b]

    if len(first) == 1:
        return at(0, j) + fj * (at(0, j + 1) - at(0, j))
    low = at(i, j) + fj * (at(i, j + 1) - at(i, j))
    high = at(i + 1, j) + fj * (at(i + 1, j + 1) - at(i + 1, j))
    return low + fi * (high - low)


def read_drive(path, masters, optional=()):
    """Return {master: Cell} for the named masters of a Liberty file, and those of the optional ones that it has."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        if match.group(1) not in masters and match.group(1) not in optional:
            continue
        cell = Cell(match.group(1))
        body = _group_body(text, match.end())
        # The scan model's pins carry no capacitance; leave them out
        test_cell = re.search(r'\btest_cell\s*\(\s*\)\s*\{', body)
        if test_cell:
            body = body[:test_cell.start()] + body[test_cell.end() + len(_group_body(body, test_cell.end())) + 1:]
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = _group_body(body, pin.end())
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            if not direction:
                continue
            if direction.group(1) == "input":
                capacitance = re.search(r'\n\s*capacitance\s*:\s*([0-9.eE+-]+)', pin_body)
                cell.inputs[pin.group(1)] = float(capacitance.group(1)) if capacitance else 0.0
            elif direction.group(1) == "output":
                for table in re.finditer(r'\b(rise|fall)_transition\s*\(\s*\w*\s*\)\s*\{', pin_body):
                    table_body = _group_body(pin_body, table.end())
                    first = re.search(r'index_1\s*\(\s*"([^"]*)"', table_body)
                    second = re.search(r'index_2\s*\(\s*"([^"]*)"', table_body)
                    values = re.search(r'values\s*\((.*?)\)\s*;', table_body, re.S)
                    if not (first and second and values):
                        raise Refused(f"{cell.name}/{pin.group(1)}: a transition table without its indices")
                    cell.tables[pin.group(1)].append((_numbers(first.group(1)), _numbers(second.group(1)),
                                                      _numbers(values.group(1))))
        cells[cell.name] = cell
    missing = set(masters) - set(cells)
    if missing:
        raise Refused(f"no Liberty cell for {' '.join(sorted(missing))} in {path}")
    return cells


def read_wire(path):
    """Return the signal wire's resistance (kOhm/um) and capacitance (pF/um) from the platform's RC script."""
    match = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", open(path).read())
    if not match:
        raise Refused(f"{path} sets no signal wire RC")
    return float(match.group(1)), float(match.group(2))


# Nets -------------------------------------------------------------------

def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def spanning_tree(points):
    """Rectilinear minimum spanning tree from points[0]: {child: parent} and length in um."""
    parent = {}
    best = {index: (distance(points[0], point), 0) for index, point in enumerate(points) if index}
    length = 0.0
    while best:
        index = min(best, key=lambda key: best[key][0])
        gap, source = best.pop(index)
        parent[index] = source
        length += gap
        for other in best:
            gap = distance(points[index], points[other])
            if gap < best[other][0]:
                best[other] = (gap, index)
    return parent, length


class Model:
    """Slew estimates of nets from the drive tables and the wire."""

    def __init__(self, cells, resistance, capacitance, limit=LIMIT, margin=PLAN_MARGIN):
        self.cells = cells
        self.r = resistance
        self.c = capacitance
        self.limit = limit
        self.margin = margin
        self._reach = {}

    def net(self, master, source, loads, input_slew=INPUT_SLEW):
        """Estimate a net: loads are (point, capacitance). Return (worst slew, capacitance, length)."""
        points = [source] + [point for point, _ in loads]
        parent, length = spanning_tree(points)
        total = sum(cap for _, cap in loads) + self.c * length
        # Each node holds its pin and half of each wire that meets it; the
        # subtree below a node is charged through the wire above it
        node = [0.0] + [cap for _, cap in loads]
        for child, up in parent.items():
            half = self.c * distance(points[child], points[up]) / 2
            node[child] += half
            node[up] += half
        depth = {}
        for child in parent:
            walk, steps = child, 0
            while walk in parent:
                walk, steps = parent[walk], steps + 1
            depth[child] = steps
        subtree = list(node)
        for child in sorted(parent, key=lambda index: -depth[index]):
            subtree[parent[child]] += subtree[child]
        worst_elmore = 0.0
        for child in parent:
            delay, walk = 0.0, child
            while walk in parent:
                delay += self.r * distance(points[walk], points[parent[walk]]) * subtree[walk]
                walk = parent[walk]
            worst_elmore = max(worst_elmore, delay)
        gate = self.cells[master].slew(total, input_slew)
        return math.hypot(gate, RAMP * worst_elmore), total, length

    def reach(self, master, input_slew=INPUT_SLEW, load=LOAD_CAP):
        """The longest wire in um over which the cell drives one load within the plan's margin."""
        key = (master, input_slew, load)
        if key not in self._reach:
            self._reach[key] = self._reach_of(master, input_slew, load)
        return self._reach[key]

    def _reach_of(self, master, input_slew, load):
        low, high = 0.0, 10000.0
        for _ in range(40):
            middle = (low + high) / 2
            slew, _, _ = self.net(master, (0.0, 0.0), [((middle, 0.0), load)], input_slew)
            if slew <= self.margin:
                low = middle
            else:
                high = middle
        return low


# The choice ---------------------------------------------------------------

class Stage:
    """The change, the layout's free spares and the choices made so far."""

    def __init__(self, change, site, model, prefix):
        self.model = model
        self.prefix = prefix
        self.cells = {cell["name"]: dict(cell) for cell in change["cells"]}
        self.changed = {register["name"]: register for register in change["changed_registers"]}
        self.new_registers = {register["name"]: dict(register, branch=site["branches"].get(register["name"]))
                              for register in change["new_registers"]}
        self.boundary = change["boundary"]
        self.site = site
        self.spares = {}
        for spare in site["spares"]:
            match = SPARE.match(spare["name"])
            if not match:
                raise Refused(f"{spare['name']} is not named as a spare")
            self.spares[spare["name"]] = dict(spare, group=match.group("group"), kind=match.group("kind"))
        self.master_of_kind = {spare["kind"]: spare["master"] for spare in self.spares.values()}
        self.used = {}
        self.taken = {}          # object -> list of spares
        self.forms = {}          # XOR object -> (form, inverted operand key or None)
        self.notes = []
        self.buffers = []        # (object, spare names, key in, key out)
        self.counter = 0
        self.slews_in = {}

    # Keys and points
    def new_key(self, hint):
        self.counter += 1
        return f"{self.prefix}_spare_net_{self.counter}"

    def drivers(self):
        """{key: (object, pin)} of the objects, and {key: [(object, pin)]} of their inputs."""
        driven, users = {}, defaultdict(list)
        for name, cell in self.cells.items():
            for pin, key in cell["pins"].items():
                if pin in cell["outputs"]:
                    driven[key] = (name, pin)
                else:
                    users[key].append((name, pin))
        for name, register in self.new_registers.items():
            for pin, key in register["pins"].items():
                if pin == "Q":
                    driven[key] = (name, pin)
                else:
                    users[key].append((name, pin))
        for name, register in self.changed.items():
            for pin, key in register["pins"].items():
                users[key].append((name, pin))
        return driven, users

    def fixed_point(self, key):
        entry = self.site["keys"].get(key)
        if entry and entry.get("driver"):
            return tuple(entry["driver"]["point"])
        return None

    def point_of(self, name, estimates):
        if name in self.changed:
            return tuple(self.site["registers"][name]["point"])
        if name in self.taken:
            spares = [self.spares[spare] for spare in self.taken[name]]
            return (sum(spare["x"] for spare in spares) / len(spares), sum(spare["y"] for spare in spares) / len(spares))
        return estimates.get(name)

    def estimate(self):
        """Estimate where each object belongs: the centre of what it joins."""
        driven, users = self.drivers()
        objects = list(self.cells) + list(self.new_registers)
        estimates = {}
        for _ in range(30):
            for name in objects:
                if name in self.taken:
                    continue
                pins = self.pins_of(name)
                points = []
                for pin, key in pins.items():
                    fixed = self.fixed_point(key)
                    if fixed:
                        points.append(fixed)
                    for other, _ in users.get(key, []):
                        if other != name:
                            point = self.point_of(other, estimates)
                            if point:
                                points.append(point)
                    if key in driven and driven[key][0] != name:
                        point = self.point_of(driven[key][0], estimates)
                        if point:
                            points.append(point)
                if points:
                    estimates[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        missing = [name for name in objects if name not in estimates and name not in self.taken]
        if missing:
            raise Refused(f"{len(missing)} objects join nothing placed: {' '.join(missing[:5])}")
        return estimates

    def pins_of(self, name):
        if name in self.cells:
            return self.cells[name]["pins"]
        if name in self.new_registers:
            return self.new_registers[name]["pins"]
        return self.changed[name]["pins"]

    def free_of(self, kind, branch=None):
        return [spare for name, spare in self.spares.items()
                if spare["kind"] == kind and name not in self.used and (branch is None or spare.get("branch") == branch)]

    def take(self, name, spares):
        for spare in spares:
            if spare in self.used:
                raise Refused(f"spare {spare} for {name} is already taken by {self.used[spare]}")
            self.used[spare] = name
        self.taken[name] = list(spares)

    # Polarity
    def complement(self, key, group=None):
        """The net of the other polarity of a key, if the change already holds
        one: an inverter of the mapped logic, or one that the polarity of an
        earlier XOR added in the same group."""
        for cell in self.cells.values():
            if cell["kind"] != "inv":
                continue
            if cell.get("group") is None or cell["group"] == group:
                if cell["pins"].get("A") == key:
                    return cell["pins"]["Y"]
                if cell["pins"].get("Y") == key and cell.get("group") is None:
                    return cell["pins"]["A"]
        return None

    def reach_of(self, kind):
        return self.model.reach(self.master_of_kind[kind])

    def driver_of_key(self, key):
        """The fixed driver of a boundary key: (master, point, input slew,
        load), the load being one more pin beside the wire and pins that the
        driver keeps."""
        entry = self.site["keys"].get(key)
        if not (entry and entry.get("driver") and entry["driver"]["master"] in self.model.cells):
            return None
        driver = entry["driver"]
        source = tuple(driver["point"])
        kept = [load for load in entry.get("loads", [])
                if not (load["inst"] in self.changed and self.changed[load["inst"]]["pins"].get(load["pin"], key) != key)]
        load = LOAD_CAP + sum(self.load_cap(entry) for entry in kept)
        load += self.model.c * spanning_tree([source] + [tuple(entry["point"]) for entry in kept])[1]
        return driver["master"], source, max(INPUT_SLEW, driver.get("slew", INPUT_SLEW)), round(load, 4)

    def load_cap(self, load):
        cell = self.model.cells.get(load["master"])
        return cell.inputs.get(load["pin"], LOAD_CAP) if cell else LOAD_CAP

    def within_reach(self, name, kind, spare):
        """Whether a spare for a cell lies within its own reach of the cell's
        fixed loads and within the reach of the cell's fixed drivers."""
        return self.reach_misses(name, kind, spare) == 0

    def reach_misses(self, name, kind, spare):
        """How many of the cell's fixed drivers and register loads a spare
        stands beyond the reach of."""
        point = (spare["x"], spare["y"])
        outputs = self.cells[name]["outputs"] if name in self.cells else ["Q"]
        misses = 0
        for pin, key in self.pins_of(name).items():
            if pin in outputs:
                for register, register_pin in self.register_loads(key):
                    gap = distance(point, tuple(self.site["registers"][register]["point"]))
                    misses += gap > self.model.reach(spare["master"])
                continue
            driver = self.driver_of_key(key)
            if driver:
                misses += distance(point, driver[1]) > self.model.reach(driver[0], driver[2], driver[3])
        return misses

    def register_loads(self, key):
        return [(name, pin) for name, register in self.changed.items() for pin, other in register["pins"].items()
                if other == key]

    def criticality(self, name):
        """The least start slack of the changed registers that a cell drives straight."""
        output = self.cells[name]["pins"][self.cells[name]["output"]]
        slacks = [self.site["registers"][register].get("slack", 1e9) for register, _ in self.register_loads(output)]
        return min(slacks, default=1e9)

    def form_choices(self, name, point, allow_forms=True):
        """Each form of an XOR-type cell with its nearest free spares within
        reach: (distance, gates, form, inverted operand, spares)."""
        kind = self.cells[name]["kind"]
        choices = []
        for form, inverted in FORMS[kind] if allow_forms else [(kind, False)]:
            kinds = form.split("+")
            operand = None
            if inverted:
                operand = self.inverted_operand(name)
                if operand is None:
                    continue

            def gates(group):
                return len(kinds) + (operand is not None and self.complement(operand, group) is None)

            if len(kinds) == 1:
                candidates = [spare for spare in self.free_of(kinds[0]) if self.within_reach(name, kinds[0], spare)]
                if candidates:
                    nearest = min(candidates, key=lambda spare: (distance(point, (spare["x"], spare["y"])), spare["name"]))
                    choices.append((round(distance(point, (nearest["x"], nearest["y"])), 1), gates(nearest["group"]),
                                    form, operand, [nearest["name"]]))
                continue
            # A pair from one group, both within reach
            inner, outer = kinds
            pairs = []
            for first in self.free_of(inner):
                if not self.within_reach(name, inner, first):
                    continue
                for second in self.free_of(outer):
                    if second["group"] != first["group"] or not self.within_reach(name, outer, second):
                        continue
                    gap = max(distance(point, (first["x"], first["y"])), distance(point, (second["x"], second["y"])))
                    pairs.append((round(gap, 1), first["name"], second["name"]))
            if pairs:
                gap, first, second = min(pairs)
                choices.append((gap, gates(self.spares[first]["group"]), form, operand, [first, second]))
        return sorted(choices, key=lambda choice: (choice[0], choice[1], choice[2]))

    def inverted_operand(self, name):
        """The operand of an XOR cell to take in the other polarity: one with a complement, else the one of more users."""
        pins = self.cells[name]["pins"]
        operands = [pins[pin] for pin in ("A", "B") if pin in pins]
        for key in operands:
            if any(cell["kind"] == "inv" and cell.get("group") is None and key in cell["pins"].values()
                   for cell in self.cells.values()):
                return key
        if not self.master_of_kind.get("inv"):
            return None
        # Else the operand of more users, so that one inverter serves them
        # all, and of two alike the one that the change drives itself, away
        # from the layout's own paths
        _, users = self.drivers()
        return max(operands, key=lambda key: (len(users.get(key, [])), self.driver_of_key(key) is None, key))

    def choose_xor(self, estimates, allow_forms=True):
        """Give every XOR-type cell the nearest of its single forms within
        reach, and a pair only where no single one is; the cells on the
        least setup slack choose first."""
        waiting = [name for name, cell in self.cells.items() if cell["kind"] in XOR_KINDS and name not in self.taken]
        for name in sorted(waiting, key=lambda name: (self.criticality(name), name)):
            choices = self.form_choices(name, estimates[name], allow_forms)
            singles = [choice for choice in choices if "+" not in choice[2]]
            if not choices:
                raise Refused(f"no free XOR form within reach for {name}")
            gap, gates, form, operand, spares = (singles or choices)[0]
            self.apply_form(name, form, operand, spares)
            self.notes.append((name, form, operand, spares, gap))

    def apply_form(self, name, form, operand, spares):
        """Rewrite an XOR-type cell into its form, taking its spares."""
        cell = self.cells[name]
        pins = dict(cell["pins"])
        output = pins.pop(cell["output"])
        a, b = pins["A"], pins["B"]
        if operand is not None:
            group = self.spares[spares[0]]["group"]
            other = self.complement(operand, group)
            if other is None:
                if "inv" not in self.master_of_kind:
                    raise Refused(f"{name} needs {operand} inverted, and the layout has no spare inverter")
                other = self.new_key("inverted")
                inverter = f"{name}_polarity"
                self.cells[inverter] = {"name": inverter, "master": self.master_of_kind["inv"], "kind": "inv",
                                        "pins": {"A": operand, "Y": other}, "outputs": ["Y"], "output": "Y",
                                        "group": group}
            a, b = (other, b) if a == operand else (a, other)
        parts = form.split("+")
        self.forms[name] = (form, operand)
        if len(parts) == 1:
            master = self.master_of_kind[parts[0]]
            output_pin = "X" if parts[0] == "xor2" else "Y"
            self.cells[name] = {"name": name, "master": master, "kind": parts[0], "pins": {"A": a, "B": b, output_pin: output},
                                "outputs": [output_pin], "output": output_pin}
            self.take(name, spares)
            return
        # A composite pair: the inner gate of both operands, and the outer
        # AOI/OAI of the operands and the inner output
        inner, outer = parts
        middle = self.new_key("inner")
        inner_name, outer_name = f"{name}_inner", name
        self.cells[inner_name] = {"name": inner_name, "master": self.master_of_kind[inner], "kind": inner,
                                  "pins": {"A": a, "B": b, "Y": middle}, "outputs": ["Y"], "output": "Y", "pair": name}
        self.cells[outer_name] = {"name": outer_name, "master": self.master_of_kind[outer], "kind": outer,
                                  "pins": {"A1": a, "A2": b, "B1": middle, "Y": output}, "outputs": ["Y"], "output": "Y",
                                  "pair": name}
        self.take(inner_name, [spares[0]])
        self.take(outer_name, [spares[1]])

    def choose_rest(self, estimates):
        """Give every other cell and new register the nearest free spare of its kind, nearest pair first."""
        def candidates(name, spares):
            """The spares beyond the fewest reaches, whose nets the buffers
            then carry, and of those a polarity inverter's own group"""
            if not spares:
                return []
            misses = {spare["name"]: self.reach_misses(name, spare["kind"], spare) for spare in spares}
            near = [spare for spare in spares if misses[spare["name"]] == min(misses.values())]
            group = self.cells[name].get("group") if name in self.cells else None
            return [spare for spare in near if spare["group"] == group] or near

        def pairs():
            result = []
            for name, cell in self.cells.items():
                if name in self.taken:
                    continue
                for spare in candidates(name, self.free_of(cell["kind"])):
                    result.append((distance(estimates[name], (spare["x"], spare["y"])), name, spare["name"]))
            for name, register in self.new_registers.items():
                if name in self.taken:
                    continue
                flops = self.free_of(register["kind"], register["branch"])
                if not flops:
                    raise Refused(f"no free spare flop on {register['branch']} for {name}")
                for spare in candidates(name, flops):
                    result.append((distance(estimates[name], (spare["x"], spare["y"])), name, spare["name"]))
            return sorted(result)

        # A cell whose candidates others took looks again among the free ones
        while True:
            progress = False
            for gap, name, spare in pairs():
                if name in self.taken or spare in self.used:
                    continue
                self.take(name, [spare])
                progress = True
            waiting = [name for name in list(self.cells) + list(self.new_registers) if name not in self.taken]
            if not waiting:
                return
            if not progress:
                raise Refused(f"no free spare is left for {' '.join(waiting)}")

    # Nets
    def nets(self):
        """Every changed net: {key: (driver master, driver point, [(object or load, pin, point, cap)])}."""
        driven, users = self.drivers()
        result = {}
        keys = set(users) | set(driven)
        for key in sorted(keys):
            entry = self.site["keys"].get(key, {})
            if entry.get("constant") is not None:
                continue
            if key in driven:
                name, pin = driven[key]
                if name not in self.taken:
                    continue
                master = self.object_master(name)
                source = self.point_of(name, {})
            elif entry.get("driver"):
                master = entry["driver"]["master"]
                source = tuple(entry["driver"]["point"])
            else:
                continue
            loads = []
            for name, pin in users.get(key, []):
                if name not in self.taken and name not in self.changed:
                    continue
                master_of_load = self.object_master(name)
                loads.append((name, pin, self.point_of(name, {}), self.model.cells[master_of_load].inputs.get(pin, 0.005)))
            # The layout's own loads of a reused net stay on it, less the
            # changed registers' pins that leave it
            layout_loads = list(entry.get("loads", []))
            if key in driven and driven[key][0] in self.new_registers:
                layout_loads += self.spares[self.taken[driven[key][0]][0]].get("loads", [])
            for load in layout_loads:
                if load["inst"] in self.changed and self.changed[load["inst"]]["pins"].get(load["pin"], key) != key:
                    continue
                if any(load["inst"] == name and load["pin"] == pin for name, pin, _, _ in loads):
                    continue
                cap = self.model.cells[load["master"]].inputs.get(load["pin"], LOAD_CAP) \
                    if load["master"] in self.model.cells else LOAD_CAP
                loads.append((load["inst"], load["pin"], tuple(load["point"]), cap))
            result[key] = (master, source, loads)
        return result

    def object_master(self, name):
        if name in self.cells:
            return self.cells[name]["master"]
        if name in self.new_registers:
            return self.spares[self.taken[name][0]]["master"]
        return self.site["registers"][name]["master"]

    def input_slews(self, nets, slews):
        """The worst estimated input transition of each object."""
        result = defaultdict(lambda: INPUT_SLEW)
        for key, (master, source, loads) in nets.items():
            for name, pin, point, cap in loads:
                result[name] = max(result[name], slews.get(key, INPUT_SLEW))
        return result

    def estimate_nets(self):
        """Estimate every changed net, each driver at the estimated transition of its inputs."""
        nets = self.nets()
        driven, _ = self.drivers()
        slews = {}
        self.slews_in = {}
        for _ in range(len(nets) + 1):
            before = dict(slews)
            inputs = self.input_slews(nets, slews)
            for key, (master, source, loads) in nets.items():
                driver_slew = inputs[driven[key][0]] if key in driven else self.site["keys"][key]["driver"].get("slew", INPUT_SLEW)
                self.slews_in[key] = max(INPUT_SLEW, driver_slew)
                slews[key] = self.model.net(master, source, [(point, cap) for _, _, point, cap in loads],
                                            self.slews_in[key])[0]
            if slews == before:
                break
        return nets, slews

    def buffer_nets(self, timed_late=()):
        """Put spare buffers on every changed net whose estimate misses the
        margin, and on every net that the layout stage timed over it."""
        names = {}
        for key in self.nets():
            names[key] = key
            names[key.replace("[", "\\[").replace("]", "\\]")] = key
            entry = self.site["keys"].get(key, {})
            if entry.get("net"):
                names[entry["net"]] = key
        for name in self.new_registers:
            spare = self.spares[self.taken[name][0]]
            if spare.get("q_net"):
                names[spare["q_net"]] = self.new_registers[name]["pins"]["Q"]
        unknown = [name for name in timed_late if name not in names]
        if unknown:
            raise Refused(f"nets timed late are not nets of the change: {' '.join(unknown[:5])}")
        forced = {names[name] for name in timed_late}
        done = set()
        for _ in range(40):
            nets, slews = self.estimate_nets()
            late = sorted((slew, key) for key, slew in slews.items()
                          if slew > self.model.margin or (key in forced and key not in done))
            if not late:
                return
            slew, key = late[-1]
            self.buffer(key, nets[key], slew)
            done.add(key)
        raise Refused("buffering did not settle in 40 rounds")

    def buffer(self, key, net, slew):
        """Drive the change's loads of a net from the best free buf_4 or inv_2 pair."""
        master, source, loads = net
        driven, _ = self.drivers()
        # The loads that move: those of the change; the layout's stay
        moving = [(name, pin, point, cap) for name, pin, point, cap in loads
                  if name in self.cells or name in self.new_registers or name in self.changed]
        staying = [(point, cap) for name, pin, point, cap in loads
                   if not (name in self.cells or name in self.new_registers or name in self.changed)]
        if not moving:
            raise Refused(f"net {key} misses the limit ({slew:.2f} ns) on the layout's own loads")
        driver_slew = self.slews_in.get(key, INPUT_SLEW)
        best = None
        for kind, count in (("buf", 1), ("inv", 2), ("buf", 2)):
            if kind not in self.master_of_kind:
                continue
            cell = self.master_of_kind[kind]
            pin_cap = self.model.cells[cell].inputs["A"]
            free = self.free_of(kind)
            # The nearest candidates to the driver and to the loads
            centre = (sum(p[0] for _, _, p, _ in moving) / len(moving), sum(p[1] for _, _, p, _ in moving) / len(moving))
            near_source = sorted(free, key=lambda s: distance(source, (s["x"], s["y"])))[:12]
            near_loads = sorted(free, key=lambda s: distance(centre, (s["x"], s["y"])))[:12]
            near_middle = sorted(free, key=lambda s: distance(((source[0] + centre[0]) / 2, (source[1] + centre[1]) / 2),
                                                              (s["x"], s["y"])))[:12]
            candidates = {s["name"]: s for s in near_source + near_loads + near_middle}
            names = sorted(candidates)
            chains = [[name] for name in names] if count == 1 else \
                [[first, second] for first in names for second in names if first != second
                 and (kind == "buf" or candidates[first]["group"] == candidates[second]["group"])]
            for chain in chains:
                points = [(candidates[name]["x"], candidates[name]["y"]) for name in chain]
                first_slew, _, _ = self.model.net(master, source, staying + [(points[0], pin_cap)], driver_slew)
                worst = first_slew
                for index in range(1, len(chain)):
                    stage_slew, _, _ = self.model.net(cell, points[index - 1], [(points[index], pin_cap)], worst)
                    worst = max(worst, stage_slew)
                last_slew, _, _ = self.model.net(cell, points[-1], [(point, cap) for _, _, point, cap in moving], worst)
                worst = max(worst, last_slew)
                wire = distance(source, points[0]) + sum(distance(points[i - 1], points[i]) for i in range(1, len(points)))
                wire += spanning_tree([points[-1]] + [point for _, _, point, _ in moving])[1]
                score = (worst > self.model.margin, len(chain), round(wire), worst)
                if best is None or score < best[0]:
                    best = (score, kind, cell, chain)
            if best and not best[0][0]:
                break
        if best is None or best[0][0]:
            worst = best[0][3] if best else slew
            raise Refused(f"net {key} ({slew:.2f} ns) finds no spare buffer that meets {self.model.margin} ns "
                          f"(best {worst:.2f} ns)")
        _, kind, cell, chain = best
        # Chain: key -> first -> ... -> last -> new key on the moving loads
        current = key
        names = []
        for index, spare in enumerate(chain):
            name = f"{self.prefix}_buffer_{len(self.buffers)}_{index}"
            output = self.new_key("buffer")
            self.cells[name] = {"name": name, "master": cell, "kind": kind, "pins": {"A": current, ("X" if kind == "buf" else "Y"): output},
                                "outputs": ["X" if kind == "buf" else "Y"], "output": "X" if kind == "buf" else "Y",
                                "buffer_of": key}
            self.take(name, [spare])
            names.append(name)
            current = output
        for name, pin, point, cap in moving:
            self.pins_of(name)[pin] = current
        self.buffers.append((key, chain, kind, current))

    # Seed
    def apply_seed(self, entries, estimates):
        """Take the seeded spares, each entry checked for its object, kind,
        being free, one group for a pair, and reach by the choice's own rule."""
        objects = set(self.cells) | set(self.new_registers)
        seeded = set()
        for line_number, words in entries:
            name, spares = words[0], words[1:]
            where = f"seed line {line_number}"
            if name not in objects:
                raise Refused(f"{where}: {name} is no object of the change")
            if name in seeded:
                raise Refused(f"{where}: {name} is seeded twice")
            seeded.add(name)
            if len(set(spares)) != len(spares):
                raise Refused(f"{where}: a spare is named twice")
            for spare in spares:
                if spare not in self.spares:
                    raise Refused(f"{where}: {spare} is no free spare of the layout")
                if spare in self.used:
                    raise Refused(f"{where}: {spare} is already taken by {self.used[spare]}")
            kinds = [self.spares[spare]["kind"] for spare in spares]
            point = estimates[name]
            if name in self.new_registers:
                register = self.new_registers[name]
                if kinds != [register["kind"]] or self.spares[spares[0]].get("branch") != register["branch"]:
                    raise Refused(f"{where}: {spares[0]} is no spare flop on {register['branch']}")
                self.seed_reach(where, name, kinds[0], spares[0], point)
                self.take(name, spares)
                continue
            kind = self.cells[name]["kind"]
            form = "+".join(kinds)
            if kind in XOR_KINDS:
                allowed = {f: inv for f, inv in FORMS[kind]}
                if form not in allowed:
                    raise Refused(f"{where}: {form} is no form of {kind} for {name}")
                if len(spares) == 2 and self.spares[spares[0]]["group"] != self.spares[spares[1]]["group"]:
                    raise Refused(f"{where}: the pair {spares[0]} and {spares[1]} is not of one group")
                operand = self.inverted_operand(name) if allowed[form] else None
                if allowed[form] and operand is None:
                    raise Refused(f"{where}: {form} needs an operand of {name} inverted, and no spare inverter gives it")
                for spare, part in zip(spares, form.split("+")):
                    self.seed_reach(where, name, part, spare, point)
                self.apply_form(name, form, operand, spares)
                self.notes.append((name, form, operand, spares,
                                   distance(point, (self.spares[spares[0]]["x"], self.spares[spares[0]]["y"]))))
                continue
            if kinds != [kind]:
                raise Refused(f"{where}: {spares[0]} is a {kinds[0]}, and {name} is a {kind}")
            self.seed_reach(where, name, kind, spares[0], point)
            self.take(name, spares)
        return seeded

    def seed_reach(self, where, name, kind, spare_name, point):
        """Refuse a seeded spare beyond its own reach from the cell's place or
        beyond the reach of its fixed drivers and register loads."""
        spare = self.spares[spare_name]
        gap = distance(point, (spare["x"], spare["y"]))
        reach = self.model.reach(spare["master"])
        if gap > reach:
            raise Refused(f"{where}: {spare_name} is {gap:.1f} um from {name}, beyond the reach of {reach:.0f} um "
                          f"of {kind}")
        if not self.within_reach(name, kind, spare):
            raise Refused(f"{where}: {spare_name} is beyond the reach of a fixed driver or register of {name}")

    def check_transitions(self, names=None, limit=None):
        """Refuse any net that the named objects drive or load whose estimate
        misses the limit."""
        limit = self.model.limit if limit is None else limit
        nets, slews = self.estimate_nets()
        driven, _ = self.drivers()
        for key, slew in slews.items():
            if slew <= limit:
                continue
            owner = driven.get(key, (None,))[0]
            loads = {load[0] for load in nets[key][2]}
            if names is None or owner in names or loads & set(names):
                raise Refused(f"net {key} of {owner or 'the layout'} is estimated at {slew:.2f} ns, over "
                              f"{limit} ns")


def read_seed(path):
    entries = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].split()
        if line:
            if len(line) < 2:
                raise Refused(f"seed line {number}: an object and its spares are needed")
            entries.append((number, line))
    return entries


def prepare(change, site, liberty, rc, seed=None):
    """Read the change and the site, build the stage and its model."""
    for cell in change["cells"]:
        cell.setdefault("outputs", [pin for pin in cell["pins"] if pin in ("X", "Y", "Q")])
        cell["output"] = cell["outputs"][0]
    masters = {spare["master"] for spare in site["spares"]}
    masters |= {cell["master"] for cell in change["cells"]}
    masters |= {entry["driver"]["master"] for entry in site["keys"].values() if entry.get("driver")}
    masters |= {register["master"] for register in site["registers"].values()}
    load_masters = {load["master"] for entry in site["keys"].values() for load in entry.get("loads", [])}
    load_masters |= {load["master"] for spare in site["spares"] for load in spare.get("loads", [])}
    cells = read_drive(liberty, masters, optional=load_masters - masters)
    resistance, capacitance = rc
    model = Model(cells, resistance, capacitance * MAX_RC)
    return model


def run(change, site, model, prefix, seed_entries=(), allow_forms=True, buffers=True, timed_late=()):
    """Choose every spare; return the stage."""
    stage = Stage(change, site, model, prefix)
    estimates = stage.estimate()
    if seed_entries:
        seeded = stage.apply_seed(seed_entries, estimates)
        stage.check_transitions(seeded | set(stage.taken), model.margin)
        estimates = stage.estimate()
    stage.choose_xor(estimates, allow_forms)
    estimates = stage.estimate()
    stage.choose_rest(estimates)
    if buffers:
        stage.buffer_nets(timed_late)
    stage.check_transitions()
    return stage


def write_tcl(stage, path):
    def words(pins):
        return " ".join(f"{pin} {{{key}}}" for pin, key in sorted(pins.items()))

    lines = ["# generated by flow/eco_spares.py from the change, the free spares and the drive tables"]
    lines.append("set eco_taken {")
    for name, spares in sorted(stage.taken.items()):
        if name in stage.new_registers:
            continue
        cell = stage.cells[name]
        lines.append(f"    {{{name} {spares[0]} {cell['master']} {{{words(cell['pins'])}}}}}")
    for name, spares in sorted(stage.taken.items()):
        if name in stage.new_registers:
            lines.append(f"    {{{{{name}}} {spares[0]} {stage.spares[spares[0]]['master']} "
                         f"{{{words(stage.new_registers[name]['pins'])}}}}}")
    lines.append("}")
    lines.append("set eco_changed_registers {")
    for name, register in sorted(stage.changed.items()):
        lines.append(f"    {{{{{name}}} {{{words(register['pins'])}}}}}")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_plan(stage, path):
    nets, slews = stage.estimate_nets()
    lines = [f"{'object':<32} {'form':<12} {'spares':<58} {'distance':>8}  polarity"]
    for name, form, operand, spares, gap in stage.notes:
        polarity = f"other polarity of {operand}" if operand else "as mapped"
        lines.append(f"{name:<32} {form:<12} {' '.join(spares):<58} {gap:>8.1f}  {polarity}")
    lines.append("")
    lines.append(f"{'object':<32} {'kind':<8} {'spare':<36} {'x':>9} {'y':>9}")
    for name, spares in sorted(stage.taken.items()):
        kind = stage.cells[name]["kind"] if name in stage.cells else "flop"
        for spare in spares:
            lines.append(f"{name:<32} {kind:<8} {spare:<36} {stage.spares[spare]['x']:>9.2f} {stage.spares[spare]['y']:>9.2f}")
    lines.append("")
    lines.append(f"{'buffered net':<44} {'kind':<5} {'spares'}")
    for key, chain, kind, output in stage.buffers:
        lines.append(f"{key:<44} {kind:<5} {' '.join(chain)}")
    lines.append("")
    lines.append(f"{'net':<44} {'driver':<18} {'loads':>5} {'estimate ns':>11}")
    for key in sorted(slews, key=lambda key: -slews[key]):
        master, source, loads = nets[key]
        lines.append(f"{key:<44} {master:<18} {len(loads):>5} {slews[key]:>11.3f}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def reach_table(model, masters):
    """Each master's load at the limit, and its reach by drive at the plan's margin."""
    lines = [f"{'master':<20} {'load pF at ' + str(model.limit) + ' ns':>16} {'reach um, input 0.2 ns':>23} "
             f"{'reach um, input 0.5 ns':>23}"]
    for master in masters:
        lines.append(f"{master:<20} {model.cells[master].capacity(limit=model.limit):>16.3f} "
                     f"{model.reach(master, 0.2):>23.0f} {model.reach(master, 0.5):>23.0f}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--change", required=True, help="the change mapped onto spare kinds, as JSON from eco_metal.py")
    parser.add_argument("--site", required=True, help="free spares, boundary nets and registers with places, as JSON")
    parser.add_argument("--lib", required=True, help="the kit's slow Liberty of the cells")
    parser.add_argument("--rc", required=True, help="the platform's RC script, for the signal wire")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--seed", help="assignment file that seeds the choice")
    parser.add_argument("--out", required=True, help="Tcl file of the choices")
    parser.add_argument("--plan", required=True, help="text table of the choices and estimates")
    parser.add_argument("--reach", help="text table of each spare kind's reach by drive")
    parser.add_argument("--late", help="nets that the layout stage timed over the margin, one a line, to buffer")
    arguments = parser.parse_args()
    with open(arguments.change) as handle:
        change = json.load(handle)
    with open(arguments.site) as handle:
        site = json.load(handle)
    try:
        model = prepare(change, site, arguments.lib, read_wire(arguments.rc))
        if arguments.reach:
            masters = sorted({spare["master"] for spare in site["spares"]})
            with open(arguments.reach, "w") as handle:
                handle.write(reach_table(model, masters) + "\n")
        seed = read_seed(arguments.seed) if arguments.seed else ()
        late = open(arguments.late).read().split() if arguments.late else ()
        stage = run(change, site, model, arguments.prefix, seed, timed_late=late)
    except Refused as refusal:
        fail(str(refusal))
    write_tcl(stage, arguments.out)
    write_plan(stage, arguments.plan)
    print(f"eco spares: {len(stage.taken)} objects on {len(stage.used)} spares, {len(stage.buffers)} nets buffered, "
          f"{sum(1 for note in stage.notes if note[2])} XOR cells in the other polarity, "
          f"{sum(1 for note in stage.notes if '+' in note[1])} as pairs")


if __name__ == "__main__":
    main()
