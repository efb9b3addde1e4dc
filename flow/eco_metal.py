#!/usr/bin/env python3
# Spare mapping of a metal-only ECO

"""Map the new cones of a functional change onto the free spare cells of a
frozen layout, and write them for the metal-only ECO stage."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from collections import Counter, defaultdict

from eco_cones import read_liberty, read_netlist, register_name

TIE_CELLS = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
SPARE = re.compile(r"^spare_(?P<group>.+)_(?P<kind>[a-z0-9]+)_(?P<number>\d+)$")
SPARE_TIE = re.compile(r"^spare_(?P<group>.+)_tie_(?P<level>hi|lo)_(?P<number>\d+)$")
SCAN_FLOP = "sg13g2_sdfrbpq_"

# Cells that the mapper needs before it maps anything, and the one of each
# that stands in where the layout has no free spare of that kind
MAPPER_NEEDS = {"inv": "sg13g2_inv_1", "buf": "sg13g2_buf_1", "nand2": "sg13g2_nand2_1"}


def fail(message):
    sys.exit(f"eco metal: {message}")


def find_spares(path, library):
    """Return the free spares of a layout netlist as {name: (master, kind)}."""
    ports, instances = read_netlist(path)
    tie_nets = {}
    pins_of = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            pins_of[net].append((name, pin))
            if master in TIE_CELLS:
                tie_nets[net] = TIE_CELLS[master]
    free = {}
    used = 0
    for name, (master, pins) in instances.items():
        match = SPARE.match(name)
        if not match or SPARE_TIE.match(name):
            continue
        cell = library.get(master)
        if cell is None:
            fail(f"no Liberty for spare {name} ({master})")
        if cell["sequential"]:
            is_free = pins.get("D") in tie_nets
        else:
            inputs_tied = all(pins.get(pin) in (None, *tie_nets) for pin in cell["inputs"])
            outputs_open = all(pins.get(pin) is None or (len(pins_of[pins[pin]]) == 1 and pins[pin] not in ports)
                               for pin in cell["outputs"])
            is_free = inputs_tied and outputs_open
        if is_free:
            free[name] = (master, match.group("kind"))
        else:
            used += 1
    return free, used


def cone_module(cones, library, path):
    """Write the cones as one combinational module; return its inputs and outputs as cone net names."""
    identifiers = {}

    def wire(net):
        if net not in identifiers:
            identifiers[net] = f"w{len(identifiers)}"
        return identifiers[net]

    driven = set()
    body = []
    for cell in cones["cells"]:
        outputs = library[cell["master"]]["outputs"]
        for pin, function in outputs.items():
            if function is None or pin not in cell["pins"]:
                continue
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Za-z_]\w*)\b",
                                lambda name: wire(cell["pins"][name.group(1)]), expression)
            body.append(f"  assign {wire(cell['pins'][pin])} = {expression};")
            driven.add(cell["pins"][pin])
    # The data pins of the registers are the outputs, unless a boundary net
    # feeds them straight. The new registers' outputs join the boundary.
    targets = []
    sources = dict(cones["boundary"])
    for register in cones["changed_registers"] + cones["new_registers"]:
        master = register.get("master")
        for pin, net in register["pins"].items():
            if master and pin in library[master]["outputs"]:
                sources[net] = ["register", register["name"]]
            elif net not in cones["boundary"] and net not in targets:
                targets.append(net)
    inputs = []
    header = []
    for net, key in sources.items():
        if net in driven:
            fail(f"boundary net {net} is driven inside the cones")
        if net not in identifiers:
            continue
        if key[0] == "constant":
            header.append(f"  assign {wire(net)} = 1'b{key[1]};")
        else:
            inputs.append(net)
            header.append(f"  assign {wire(net)} = i{len(inputs) - 1};")
    for net in targets:
        if net not in driven:
            fail(f"target net {net} has no driver in the cones")
    ports = [f"i{index}" for index in range(len(inputs))] + [f"o{index}" for index in range(len(targets))]
    lines = [f"module eco_cone({', '.join(ports)});"]
    lines += [f"  input i{index};" for index in range(len(inputs))]
    lines += [f"  output o{index};" for index in range(len(targets))]
    lines += [f"  wire {name};" for name in identifiers.values()]
    lines += header + body
    lines += [f"  assign o{index} = {wire(net)};" for index, net in enumerate(targets)]
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return inputs, targets


def read_mapped(path):
    """Return the instances and the assigns of the mapped module."""
    ports, instances = read_netlist(path)
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M))
    return instances, assigns


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--cones", required=True, help="the cones as JSON, from eco_cones.py")
    parser.add_argument("--layout", required=True, help="netlist of the frozen layout, with its spares")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed design")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files of the cells")
    parser.add_argument("--map-run", required=True, help="mapping command: OUT MODULE MASTERS THREADS follow it")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--prefix", required=True, help="name prefix of new nets")
    parser.add_argument("--work", required=True, help="folder for the module and the mapped netlist")
    parser.add_argument("--out", required=True, help="Tcl file for the layout stage")
    parser.add_argument("--report", required=True, help="text report of the mapping")
    parser.add_argument("--json", required=True, help="the mapped change as JSON, for the physical choice")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    library = read_liberty(arguments.lib)
    with open(arguments.cones) as handle:
        cones = json.load(handle)
    print(f"eco metal: {len(cones['cells'])} cone cells, {len(cones['changed_registers'])} changed and "
          f"{len(cones['new_registers'])} new registers", flush=True)

    # Count the free spares of each master
    free, used = find_spares(arguments.layout, library)
    if not free:
        fail(f"{arguments.layout} has no free spare cell")
    free_count = Counter(master for master, kind in free.values())
    kind_of = {master: kind for master, kind in free.values()}
    print(f"eco metal: {len(free)} free spares, {used} in use: "
          + " ".join(f"{kind_of[master]} {count}" for master, count in sorted(free_count.items())), flush=True)

    # Map the cones onto the masters that have free spares
    # A master short of spares is barred and the cones mapped again, until
    # every master fits or the mapper has too few kinds left.
    module = os.path.join(arguments.work, "cone.v")
    inputs, targets = cone_module(cones, library, module)
    allowed = sorted(master for master in free_count if not library[master]["sequential"])
    for kind, stand_in in MAPPER_NEEDS.items():
        if not any(kind_of[master] == kind for master in allowed):
            allowed.append(stand_in)
    shortage = {}
    attempt = 0
    while True:
        attempt += 1
        mapped = os.path.join(arguments.work, f"mapped_{attempt}.v")
        log = os.path.join(arguments.work, f"map_{attempt}.log")
        command = shlex.split(arguments.map_run) + [mapped, module, " ".join(allowed), arguments.threads]
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode or not os.path.isfile(mapped):
            if shortage:
                break
            fail(f"the cones cannot be mapped onto {' '.join(allowed)}, see {log}")
        instances, assigns = read_mapped(mapped)
        need = Counter(master for master, pins in instances.values() if master not in TIE_CELLS)
        shortage = {master: count for master, count in need.items() if count > free_count.get(master, 0)}
        print(f"eco metal: mapping {attempt}: " + " ".join(f"{master} {count}" for master, count in sorted(need.items())),
              flush=True)
        if not shortage:
            break
        allowed = [master for master in allowed if master not in shortage]
    if shortage:
        fail("the change needs more spares than the layout has free: "
             + ", ".join(f"{count} {master} ({kind_of.get(master, 'no such spare kind')}), "
                         f"{free_count.get(master, 0)} free" for master, count in sorted(shortage.items())))

    # Check the spare flops for the new registers
    flops = sorted(name for name, (master, kind) in free.items() if master.startswith(SCAN_FLOP))
    if len(cones["new_registers"]) > len(flops):
        fail(f"the change adds {len(cones['new_registers'])} registers, and {len(flops)} spare flops are free")

    # Name the mapped nets by the cones' nets
    key = {f"i{index}": net for index, net in enumerate(inputs)}
    key.update({f"o{index}": net for index, net in enumerate(targets)})
    boundary = dict(cones["boundary"])
    cells = []
    for index, (name, (master, pins)) in enumerate(sorted(instances.items())):
        if master in TIE_CELLS:
            for net in pins.values():
                key[net] = f"{arguments.prefix}_constant_{TIE_CELLS[master]}"
                boundary[key[net]] = ["constant", TIE_CELLS[master]]
            continue
        for net in pins.values():
            key.setdefault(net, f"{arguments.prefix}_net_{len(key)}")
        cells.append((f"{arguments.prefix}_{len(cells)}", master, kind_of.get(master), pins))
    for target, source in assigns.items():
        if source in ("1'b0", "1'b1", "1'h0", "1'h1"):
            key[target] = f"{arguments.prefix}_constant_{source[-1]}"
            boundary[key[target]] = ["constant", source[-1]]
    resolved = {}
    for index, net in enumerate(targets):
        port = f"o{index}"
        while port in assigns and not assigns[port].startswith("1'"):
            port = assigns[port]
        resolved[net] = key[port]

    # Find a register of the same clock for each new one
    _, new_instances = read_netlist(arguments.changed)
    clock_loads = defaultdict(list)
    for name, (master, pins) in new_instances.items():
        if "CLK" in pins:
            clock_loads[pins["CLK"]].append(register_name(name))
    new_plain = {register_name(register["name"]) for register in cones["new_registers"]}

    def pin_words(pins):
        return " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))

    lines = ["# generated by flow/eco_metal.py from the cones and the free spares"]
    lines.append("set eco_spare_cells {")
    for name, master, kind, pins in cells:
        lines.append(f"    {{{name} {master} {{{pin_words({pin: key[net] for pin, net in pins.items()})}}}}}")
    lines.append("}")
    lines.append("set eco_changed_registers {")
    for register in cones["changed_registers"]:
        pins = {pin: resolved.get(net, net) for pin, net in register["pins"].items()}
        lines.append(f"    {{{{{register['name']}}} {{{pin_words(pins)}}}}}")
    lines.append("}")
    lines.append("set eco_new_registers {")
    for register in cones["new_registers"]:
        siblings = [name for name in clock_loads.get(register["clock"], []) if name not in new_plain]
        if not siblings:
            fail(f"new register {register['name']} shares its clock with no frozen register")
        pins = {pin: resolved.get(net, net) for pin, net in register["pins"].items()}
        lines.append(f"    {{{{{register['name']}}} {{{pin_words(pins)}}} {{{sorted(siblings)[0]}}}}}")
    lines.append("}")
    lines.append("set eco_boundary {")
    for net, entry in sorted(boundary.items()):
        lines.append(f"    {{{{{net}}} " + " ".join(f"{{{part}}}" for part in entry) + "}")
    lines.append("}")
    lines.append("set eco_free_spares {")
    for name, (master, kind) in sorted(free.items()):
        lines.append(f"    {{{name} {master}}}")
    lines.append("}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # The same change as JSON, for the choice of spares by place and drive
    change = {"cells": [], "changed_registers": [], "new_registers": [], "boundary": boundary}
    for name, master, kind, pins in cells:
        change["cells"].append({"name": name, "master": master, "kind": kind,
                                "pins": {pin: key[net] for pin, net in pins.items()},
                                "outputs": sorted(pin for pin in pins if pin in library[master]["outputs"])})
    for register in cones["changed_registers"]:
        change["changed_registers"].append({"name": register["name"],
                                            "pins": {pin: resolved.get(net, net) for pin, net in register["pins"].items()}})
    for register in cones["new_registers"]:
        siblings = [name for name in clock_loads.get(register["clock"], []) if name not in new_plain]
        change["new_registers"].append({"name": register["name"], "kind": SPARE.match(flops[0]).group("kind"),
                                        "sibling": sorted(siblings)[0],
                                        "pins": {pin: resolved.get(net, net) for pin, net in register["pins"].items()}})
    with open(arguments.json, "w") as handle:
        json.dump(change, handle, indent=1, sort_keys=True)

    need = Counter(master for name, master, kind, pins in cells)
    if cones["new_registers"]:
        need[free[flops[0]][0]] += len(cones["new_registers"])
    report = [f"{'kind':<8} {'master':<20} {'needed':>6} {'free':>6}"]
    for master in sorted(set(need) | set(free_count)):
        report.append(f"{kind_of.get(master, '-'):<8} {master:<20} {need.get(master, 0):>6} {free_count.get(master, 0):>6}")
    report.append("")
    report.append(f"cone cells before mapping  {len(cones['cells'])}")
    report.append(f"spare gates after mapping  {len(cells)}")
    report.append(f"spare flops for new registers  {len(cones['new_registers'])}")
    report.append(f"mapping attempts  {attempt}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report), flush=True)


if __name__ == "__main__":
    main()
