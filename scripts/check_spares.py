#!/usr/bin/env python3

import argparse
import fnmatch
import math
import re
import statistics
import sys
from collections import defaultdict

import numpy as np

from check_results import InputError, Results, fail_input

# Roles of a spare module and their masters
MODULE_CELLS = {
    "inv_0": "sg13g2_inv_1",
    "inv_1": "sg13g2_inv_1",
    "nand2_0": "sg13g2_nand2_1",
    "nor2_0": "sg13g2_nor2_1",
    "a21oi_0": "sg13g2_a21oi_1",
    "o21ai_0": "sg13g2_o21ai_1",
    "mux2_0": "sg13g2_mux2_1",
    "xor2_0": "sg13g2_xor2_1",
    "buf_0": "sg13g2_buf_2",
    "diode_0": "sg13g2_antennanp",
    "tie_0": "sg13g2_tielo",
    "tie_1": "sg13g2_tielo",
    "tie_2": "sg13g2_tielo",
}

# Inputs and output of each master that a module or the revision code holds
CELL_PINS = {
    "sg13g2_inv_1": (("A",), "Y"),
    "sg13g2_nand2_1": (("A", "B"), "Y"),
    "sg13g2_nor2_1": (("A", "B"), "Y"),
    "sg13g2_a21oi_1": (("A1", "A2", "B1"), "Y"),
    "sg13g2_o21ai_1": (("A1", "A2", "B1"), "Y"),
    "sg13g2_mux2_1": (("A0", "A1", "S"), "X"),
    "sg13g2_xor2_1": (("A", "B"), "X"),
    "sg13g2_buf_2": (("A",), "X"),
    "sg13g2_antennanp": (("A",), None),
    "sg13g2_tielo": ((), "L_LO"),
    "sg13g2_tiehi": ((), "L_HI"),
}

SPARE_HEADER = ["#", "instance", "master", "module", "x_um", "y_um", "state"]
SPARE_NAME = re.compile(r"spare_(\d+_\d+)_([a-z0-9]+_\d+)$")
STATES = ("free", "used", "tie")
REVISION_CELL = "u_register_file.u_revision_code.pair[{bit}].{side}"
REVISION_BITS = 8
TIE_PATTERN = "sg13g2_tie*"

STATEMENT = re.compile(r"^\s*-\s+(\S+)([^;]*);", re.M)
NET_HEAD = re.compile(r"^\s*-\s+(\S+)([^;+]*)", re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\w+\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+(\d+)\s+\d+", re.M)
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", re.M)
LEF_MACRO = re.compile(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", re.M | re.S)


def normal_name(name):
    """A name without its Verilog or DEF escapes."""
    name = name.strip()
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


# LEF
def read_lef(paths):
    """CLASS and SIZE of every macro, in microns."""
    masters = {}
    for path in paths:
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            raise InputError(f"{path} cannot be read: {error.strerror}") from None
        for match in LEF_MACRO.finditer(text):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", match.group(2), re.M)
            if not size or not kind:
                raise InputError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            masters[match.group(1)] = (" ".join(kind.group(1).split()), float(size.group(1)), float(size.group(2)))
    if not masters:
        raise InputError(f"no macro read from {' '.join(paths)}")
    return masters


# DEF
# Sections are found by their header and END lines. A section's statement
# count must match its header, so that a statement that the patterns miss
# stops the run.
class Layout:

    def __init__(self, path, sections=("COMPONENTS", "NETS")):
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            raise InputError(f"{path} cannot be read: {error.strerror}") from None
        self.path = path
        units = UNITS.search(text)
        if not units:
            raise InputError(f"{path} has no UNITS DISTANCE MICRONS line")
        self.units = int(units.group(1))
        row = ROW.search(text)
        if not row:
            raise InputError(f"{path} has no ROW")
        self.site = int(row.group(1))

        self.components = {}
        self.regions = {}
        self.nets = {}
        if "COMPONENTS" in sections:
            for name, rest in self.statements(text, "COMPONENTS", STATEMENT):
                words = rest.split()
                place = PLACEMENT.search(rest)
                if not words or not place:
                    raise InputError(f"{path}: component {name} has no master or place")
                self.components[name] = (words[0], int(place.group(1)), int(place.group(2)), place.group(3))
        if "REGIONS" in sections:
            for name, rest in self.statements(text, "REGIONS", STATEMENT):
                points = [(int(x), int(y)) for x, y in POINT.findall(rest.split("+", 1)[0])]
                if not points or len(points) % 2:
                    raise InputError(f"{path}: region {name} has no boxes")
                self.regions[name] = [(*points[k], *points[k + 1]) for k in range(0, len(points), 2)]
        if "NETS" in sections:
            for name, head in self.statements(text, "NETS", NET_HEAD):
                self.nets[name] = CONNECTION.findall(head)
        self.pin_net = {}
        for net, pins in self.nets.items():
            for pin in pins:
                self.pin_net[pin] = net
        self.normal = {normal_name(name): name for name in self.components if "\\" in name}

    def statements(self, text, name, pattern):
        start = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
        if not start:
            raise InputError(f"{self.path} has no {name} section")
        end = re.compile(rf"^END\s+{name}\s*$", re.M).search(text, start.end())
        if not end:
            raise InputError(f"{self.path}: the {name} section has no end")
        statements = [(match.group(1), match.group(2)) for match in pattern.finditer(text, start.end(), end.start())]
        if len(statements) != int(start.group(1)):
            raise InputError(f"{self.path}: {name} holds {len(statements)} statements, not {start.group(1)}")
        return statements

    def find(self, name):
        """The layout's name of a component, from any escaped form."""
        if name in self.components:
            return name
        return self.normal.get(normal_name(name))

    def um(self, value):
        return value / self.units


# SPARE LIST
class Spare:

    def __init__(self, words, number):
        self.instance, self.master, self.module, self.x_text, self.y_text, self.state = words
        self.instance = normal_name(self.instance)
        self.x = float(self.x_text)
        self.y = float(self.y_text)
        self.number = number
        match = SPARE_NAME.match(self.instance)
        self.role = match.group(2) if match and match.group(1) == self.module else None

    def line(self):
        return f"{self.instance} {self.master} {self.module} {self.x_text} {self.y_text} {self.state}"


def read_spares(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise InputError(f"{path} cannot be read: {error.strerror}") from None
    spares = []
    names = set()
    header = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if not header:
            if words != SPARE_HEADER:
                raise InputError(f"{path}:{number}: expected the header '{' '.join(SPARE_HEADER)}'")
            header = True
            continue
        if len(words) != 6 or words[5] not in STATES:
            raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
        try:
            spare = Spare(words, number)
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed place: {line.strip()}") from None
        if spare.instance in names:
            raise InputError(f"{path}:{number}: {spare.instance} is listed twice")
        names.add(spare.instance)
        spares.append(spare)
    if not spares:
        raise InputError(f"{path} lists no spare cell")
    return spares


# GEOMETRY
def cell_box(layout, masters, name):
    master, x, y, orient = layout.components[name]
    if master not in masters:
        raise InputError(f"no LEF macro {master}, the master of {name}")
    width, height = (round(size * layout.units) for size in masters[master][1:])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def nearest_distances(points, targets, chunk=20000):
    """Distance from each point to its nearest target, and that target's index."""
    targets = np.asarray(targets, dtype=float)
    distances = []
    indices = []
    for start in range(0, len(points), chunk):
        block = np.asarray(points[start:start + chunk], dtype=float)
        squared = ((block[:, None, :] - targets[None, :, :]) ** 2).sum(axis=2)
        index = squared.argmin(axis=1)
        indices.append(index)
        distances.append(np.sqrt(squared[np.arange(len(block)), index]))
    return np.concatenate(distances), np.concatenate(indices)


def counted(number, word):
    return f"{number} {word}" + ("" if number == 1 else "s")


def listing(items, limit=4):
    items = list(items)
    return ", ".join(items[:limit]) + (f" and {len(items) - limit} more" if len(items) > limit else "")


# CHECKS
def check_list(results, layout, spares):
    problems = []
    for spare in spares:
        name = layout.find(spare.instance)
        if spare.role is None or MODULE_CELLS.get(spare.role) != spare.master:
            problems.append(f"{spare.instance} is no {spare.master} role of module {spare.module}")
        elif (spare.state == "tie") != spare.role.startswith("tie_"):
            problems.append(f"{spare.instance} is {spare.state}")
        if name is None:
            problems.append(f"{spare.instance} is not in the layout")
            continue
        master, x, y, _ = layout.components[name]
        if master != spare.master:
            problems.append(f"{spare.instance} is a {master} in the layout")
        if abs(x - spare.x * layout.units) > 0.5 or abs(y - spare.y * layout.units) > 0.5:
            problems.append(f"{spare.instance} lies at ({layout.um(x):.3f}, {layout.um(y):.3f}) in the layout")
    listed = {spare.instance for spare in spares}
    unlisted = [name for name in layout.components if normal_name(name).startswith("spare_") and normal_name(name) not in listed]
    problems += [f"{name} is not listed" for name in sorted(unlisted)]
    results.item(not problems, "spare list",
                 f"{len(spares)} spare cells agree with the layout" if not problems
                 else f"{counted(len(problems), 'disagreement')}: {listing(problems)}")


def check_modules(results, layout, masters, modules, minimum, span_um):
    results.item(len(modules) >= minimum, "modules", f"{len(modules)} spare modules, at least {minimum}")
    complete = True
    widest = (0.0, "")
    for module, members in sorted(modules.items()):
        roles = [spare.role for spare in members]
        missing = [role for role in MODULE_CELLS if role not in roles]
        extra = sorted({role for role in roles if roles.count(role) > 1 or role not in MODULE_CELLS})
        points = [centre(cell_box(layout, masters, layout.find(spare.instance))) for spare in members]
        spread = max((math.dist(a, b) for a in points for b in points), default=0.0) / layout.units
        widest = max(widest, (spread, module))
        faults = []
        if missing:
            faults.append(f"lacks {' '.join(missing)}")
        if extra:
            faults.append(f"holds more than one {' '.join(extra)}")
        if spread > span_um:
            faults.append(f"cells spread over {spread:.1f} um, limit {span_um:g} um")
        if faults:
            complete = False
            results.item(False, f"module {module}", ", ".join(faults))
    if complete and modules:
        results.item(True, "module contents",
                     f"every module holds its {len(MODULE_CELLS)} cells within {span_um:g} um "
                     f"(widest {widest[0]:.1f} um, module {widest[1]})")


def check_grid(results, layout, centres, grid_um, reach_um, near_um, masters, spare_names):
    names = sorted(centres)
    points = [centres[name] for name in names]
    if len(points) < 2:
        results.item(False, "grid", f"{len(points)} modules give no spacing")
    else:
        array = np.asarray(points, dtype=float)
        squared = ((array[:, None, :] - array[None, :, :]) ** 2).sum(axis=2)
        np.fill_diagonal(squared, np.inf)
        median = statistics.median(np.sqrt(squared.min(axis=1))) / layout.units
        low, high = 0.75 * grid_um, 1.25 * grid_um
        results.figure("spare_spacing_um", f"{median:.1f}")
        results.item(low <= median <= high, "grid",
                     f"median distance to the nearest module {median:.1f} um, grid {grid_um:g} um ({low:g} to {high:g} um)")

    unknown = sorted({master for master, *_rest in layout.components.values() if master not in masters})
    if unknown:
        raise InputError(f"no LEF macro for {listing(unknown)}")
    cells = []
    for name, (master, *_rest) in layout.components.items():
        kind = masters[master][0]
        if kind != "CORE" or fnmatch.fnmatchcase(master, TIE_PATTERN) or normal_name(name) in spare_names:
            continue
        cells.append(name)
    if not cells or not points:
        results.item(False, "reach", f"{len(cells)} standard cells and {len(points)} modules")
        return
    distances, indices = nearest_distances([centre(cell_box(layout, masters, name)) for name in cells], points)
    worst = int(distances.argmax())
    largest = distances[worst] / layout.units
    share = 100.0 * float((distances <= near_um * layout.units).mean())
    results.figure("spare_reach_um", f"{largest:.1f}")
    results.figure(f"spare_share_{near_um:g}um", f"{share:.1f}%")
    results.item(largest <= reach_um, "reach",
                 f"{len(cells)} standard cells, farthest {largest:.1f} um from a module centre "
                 f"({normal_name(cells[worst])} to module {names[indices[worst]]}), limit {reach_um:g} um; "
                 f"{share:.1f}% within {near_um:g} um")


def check_keepouts(results, layout, masters, spares, room, keepout_um):
    if room not in layout.regions:
        raise InputError(f"{layout.path} has no region {room}")
    boxes = {spare.instance: cell_box(layout, masters, layout.find(spare.instance)) for spare in spares}
    inside = [name for name, box in boxes.items() if any(overlaps(box, area) for area in layout.regions[room])]
    results.item(not inside, "ECO room",
                 f"no spare cell in region {room}" if not inside
                 else f"{counted(len(inside), 'spare cell')} in region {room}: {listing(inside)}")

    margin = round(keepout_um * layout.units)
    keepouts = []
    for name, (master, *_rest) in layout.components.items():
        if master in masters and masters[master][0].startswith("BLOCK"):
            x0, y0, x1, y1 = cell_box(layout, masters, name)
            keepouts.append((normal_name(name), (x0 - margin, y0 - margin, x1 + margin, y1 + margin)))
    near = [f"{name} ({macro})" for name, box in boxes.items() for macro, area in keepouts if overlaps(box, area)]
    results.item(not near, "macro keep-out",
                 f"no spare cell within {keepout_um:g} um of a macro ({counted(len(keepouts), 'macro')})" if not near
                 else f"{counted(len(near), 'spare cell')} within {keepout_um:g} um of a macro: {listing(near)}")


def check_ties(results, layout, spares, max_fanout):
    tie_nets = defaultdict(set)
    loads = {}
    for spare in spares:
        if spare.state != "tie":
            continue
        output = CELL_PINS[spare.master][1]
        net = layout.pin_net.get((layout.find(spare.instance), output))
        if net is None:
            continue
        tie_nets[spare.module].add(net)
        loads[spare.instance] = (net, len(layout.nets[net]) - 1)
    if loads:
        largest = max(loads, key=lambda name: loads[name][1])
        over = [f"{net} ({count})" for net, count in sorted(loads.values()) if count > max_fanout]
        results.figure("spare_tie_fanout", str(loads[largest][1]))
        results.item(not over, "tie fanout",
                     f"{len(loads)} tie nets, the largest ({loads[largest][0]}) drives {loads[largest][1]} pins, "
                     f"limit {max_fanout}" if not over
                     else f"{counted(len(over), 'tie net')} past {max_fanout} pins: {listing(over)}")
    else:
        results.item(False, "tie fanout", "no spare tie cell drives a net")

    untied = []
    driven = []
    diodes = []
    inputs = 0
    for spare in spares:
        if spare.state != "free" or spare.master not in CELL_PINS:
            continue
        name = layout.find(spare.instance)
        pins, output = CELL_PINS[spare.master]
        if output is None:
            if (name, pins[0]) in layout.pin_net:
                diodes.append(f"{spare.instance} on {layout.pin_net[(name, pins[0])]}")
            continue
        for pin in pins:
            inputs += 1
            net = layout.pin_net.get((name, pin))
            if net not in tie_nets[spare.module]:
                untied.append(f"{spare.instance}/{pin} on {net or 'no net'}")
        net = layout.pin_net.get((name, output))
        if net is not None and len(layout.nets[net]) > 1:
            driven.append(f"{spare.instance}/{output} drives {counted(len(layout.nets[net]) - 1, 'pin')} of {net}")
    results.item(not untied, "tied inputs",
                 f"the {inputs} inputs of free spare gates sit on their module's tie nets" if not untied
                 else f"{counted(len(untied), 'input')} of free spare gates off their module's tie nets: {listing(untied)}")
    results.item(not driven, "open outputs",
                 "free spare gates drive nothing" if not driven
                 else f"{counted(len(driven), 'free spare gate')} with loads: {listing(driven)}")
    results.item(not diodes, "free diodes",
                 "free spare diodes are unconnected" if not diodes
                 else f"{counted(len(diodes), 'free spare diode')} connected: {listing(diodes)}")


def check_revision(results, layout, masters, expected, box_um):
    cells = {}
    missing = []
    for bit in range(REVISION_BITS):
        for side, master in (("high", "sg13g2_tiehi"), ("low", "sg13g2_tielo")):
            wanted = REVISION_CELL.format(bit=bit, side=side)
            name = layout.find(wanted)
            if name is None:
                missing.append(wanted)
            elif layout.components[name][0] != master:
                missing.append(f"{wanted} (a {layout.components[name][0]})")
            else:
                cells[(bit, side)] = name
    results.item(not missing, "revision cells",
                 f"{len(cells)} tie cells of the revision code" if not missing
                 else f"{len(missing)} of 16 tie cells missing: {listing(missing)}")

    code = 0
    known = True
    for bit in range(REVISION_BITS):
        high = cells.get((bit, "high"))
        low = cells.get((bit, "low"))
        if high is None or low is None:
            results.item(False, f"revision pair {bit}", "lacks a cell")
            results.item(False, f"revision bit {bit}", "lacks a cell")
            known = False
            continue

        high_box = cell_box(layout, masters, high)
        low_box = cell_box(layout, masters, low)
        left, right = sorted((high_box, low_box))
        gap = layout.um(right[0] - left[2])
        beside = left[1] == right[1] and 0 <= right[0] - left[2] <= layout.site
        results.item(beside, f"revision pair {bit}",
                     f"side by side, {gap:.2f} um apart" if beside
                     else f"cells at ({layout.um(high_box[0]):.2f}, {layout.um(high_box[1]):.2f}) and "
                          f"({layout.um(low_box[0]):.2f}, {layout.um(low_box[1]):.2f}) are not side by side")

        readers = {}
        for side, name in (("high", high), ("low", low)):
            output = CELL_PINS[layout.components[name][0]][1]
            net = layout.pin_net.get((name, output))
            pins = [pin for pin in layout.nets.get(net, []) if pin != (name, output)]
            readers[side] = (net, [f"{normal_name(inst)}/{pin}" for inst, pin in pins])
        driving = [side for side in ("high", "low") if readers[side][1]]
        if len(driving) != 1:
            text = "both cells drive loads" if driving else "neither cell drives a load"
            results.item(False, f"revision bit {bit}",
                         text + "".join(f"; {side} reads {' '.join(readers[side][1])}" for side in driving))
            known = False
            continue
        side = driving[0]
        code |= (side == "high") << bit
        net, pins = readers[side]
        results.item(True, f"revision bit {bit}",
                     f"reads {int(side == 'high')} from the {side} cell on net {normal_name(net)}, "
                     f"read by {' '.join(pins)}")

    placed = [cell_box(layout, masters, name) for name in cells.values()]
    if placed:
        width = layout.um(max(box[2] for box in placed) - min(box[0] for box in placed))
        height = layout.um(max(box[3] for box in placed) - min(box[1] for box in placed))
        results.item(width <= box_um and height <= box_um, "revision box",
                     f"{len(placed)} cells within {width:.2f} x {height:.2f} um, limit {box_um:g} um")
    if known:
        results.figure("revision_code", f"0x{code:02X}")
        results.item(code == expected, "revision code", f"reads 0x{code:02X}, expected 0x{expected:02X}")
    else:
        results.item(False, "revision code", f"cannot be read, expected 0x{expected:02X}")


def main():
    parser = argparse.ArgumentParser(
        description="Spare modules, their ties and the revision code's tie pairs in a layout.")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the routed layout")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF of the standard cells and macros, for sizes and classes (repeatable)")
    parser.add_argument("--spares", required=True, help="list of spare instances")
    parser.add_argument("--revision", required=True, help="expected revision code, such as 0x02")
    parser.add_argument("--grid-um", type=float, default=200.0)
    parser.add_argument("--max-tie-fanout", type=int, default=8)
    parser.add_argument("--reach-um", type=float, default=300.0, help="largest distance from a cell to a module centre")
    parser.add_argument("--near-um", type=float, default=150.0, help="distance whose share of cells is reported")
    parser.add_argument("--min-modules", type=int, required=True)
    parser.add_argument("--module-span-um", type=float, default=40.0)
    parser.add_argument("--keepout-um", type=float, required=True, help="macro halo of the floorplan")
    parser.add_argument("--room", default="density_eco", help="region that no spare may enter")
    parser.add_argument("--revision-box-um", type=float, default=20.0)
    args = parser.parse_args()

    results = Results()
    try:
        expected = int(args.revision, 0)
        if not 0 <= expected < 1 << REVISION_BITS:
            raise ValueError
    except ValueError:
        fail_input(results, f"--revision {args.revision} is no 8-bit code")

    # The connections come from the DEF's NETS section and not from the
    # netlist, so that places and pins are read from one database and agree
    # in their names' escapes.
    try:
        masters = read_lef(args.lef)
        layout = Layout(args.layout, ("COMPONENTS", "REGIONS", "NETS"))
        spares = read_spares(args.spares)
        for spare in spares:
            if spare.master not in CELL_PINS:
                raise InputError(f"{args.spares}:{spare.number}: {spare.master} is no spare master")
        modules = defaultdict(list)
        for spare in spares:
            modules[spare.module].append(spare)
        results.note(f"layout: {args.layout}, {len(layout.components)} components, {len(layout.nets)} nets")
        results.note(f"spares: {len(spares)} cells in {len(modules)} modules, "
                     + ", ".join(f"{sum(s.state == state for s in spares)} {state}" for state in STATES))

        check_list(results, layout, spares)
        known = [spare for spare in spares if layout.find(spare.instance) is not None]
        placed = defaultdict(list)
        for spare in known:
            placed[spare.module].append(spare)
        check_modules(results, layout, masters, placed, args.min_modules, args.module_span_um)
        centres = {}
        for module, members in placed.items():
            points = [centre(cell_box(layout, masters, layout.find(spare.instance))) for spare in members]
            centres[module] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        check_grid(results, layout, centres, args.grid_um, args.reach_um, args.near_um, masters,
                   {spare.instance for spare in spares})
        check_keepouts(results, layout, masters, known, args.room, args.keepout_um)
        check_ties(results, layout, known, args.max_tie_fanout)
        check_revision(results, layout, masters, expected, args.revision_box_um)
    except InputError as error:
        fail_input(results, str(error))
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
