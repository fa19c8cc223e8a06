#!/usr/bin/env python3

import argparse
import math
import sys

import numpy as np

from check_results import InputError
from check_spares import SPARE_HEADER, Layout, counted, normal_name, read_spares
from eco_patch import Library, PatchError, pin_base

BUFFER = "sg13g2_buf_2"
DIODE = "sg13g2_antennanp"
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
ESTIMATE_ROUNDS = 8

# NETWORKS OF SPARE MASTERS
# A cell whose master no module holds is built from the modules' gates.
# Each step is (name, master, {pin: source}), where a source is an input pin
# of the cell or an earlier step's name, and the last step drives the
# cell's output. The networks are checked against the Liberty functions
# before use.
NETWORKS = {
    "sg13g2_and2_1": [("nand", "sg13g2_nand2_1", {"A": "A", "B": "B"}), ("out", "sg13g2_inv_1", {"A": "nand"})],
    "sg13g2_or2_1": [("nor", "sg13g2_nor2_1", {"A": "A", "B": "B"}), ("out", "sg13g2_inv_1", {"A": "nor"})],
    "sg13g2_and3_1": [("nand", "sg13g2_nand2_1", {"A": "A", "B": "B"}), ("invert", "sg13g2_inv_1", {"A": "C"}),
                      ("out", "sg13g2_nor2_1", {"A": "nand", "B": "invert"})],
    "sg13g2_nand3_1": [("nand", "sg13g2_nand2_1", {"A": "A", "B": "B"}), ("invert", "sg13g2_inv_1", {"A": "nand"}),
                       ("out", "sg13g2_nand2_1", {"A": "invert", "B": "C"})],
    "sg13g2_nor3_1": [("nor", "sg13g2_nor2_1", {"A": "A", "B": "B"}), ("invert", "sg13g2_inv_1", {"A": "nor"}),
                      ("out", "sg13g2_nor2_1", {"A": "invert", "B": "C"})],
    "sg13g2_nor4_1": [("low", "sg13g2_nor2_1", {"A": "A", "B": "B"}), ("high", "sg13g2_nor2_1", {"A": "C", "B": "D"}),
                      ("nand", "sg13g2_nand2_1", {"A": "low", "B": "high"}), ("out", "sg13g2_inv_1", {"A": "nand"})],
    "sg13g2_nand2b_1": [("invert", "sg13g2_inv_1", {"A": "A_N"}), ("out", "sg13g2_nand2_1", {"A": "invert", "B": "B"})],
    "sg13g2_nor2b_1": [("invert", "sg13g2_inv_1", {"A": "B_N"}), ("out", "sg13g2_nor2_1", {"A": "A", "B": "invert"})],
    "sg13g2_xnor2_1": [("xor", "sg13g2_xor2_1", {"A": "A", "B": "B"}), ("out", "sg13g2_inv_1", {"A": "xor"})],
    "sg13g2_a21o_1": [("aoi", "sg13g2_a21oi_1", {"A1": "A1", "A2": "A2", "B1": "B1"}), ("out", "sg13g2_inv_1", {"A": "aoi"})],
    "sg13g2_o21a_1": [("oai", "sg13g2_o21ai_1", {"A1": "A1", "A2": "A2", "B1": "B1"}), ("out", "sg13g2_inv_1", {"A": "oai"})],
}


class MapError(Exception):
    pass


class Cell:

    def __init__(self, master, pins, number):
        self.master = master
        self.pins = pins
        self.number = number


def mean(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


# CONNECTIVITY
# The start layout's nets with the patch applied. A new cell's pins stand
# under the cell's own name until it takes a spare, and then under the
# spare's.
class Mapper:

    def __init__(self, layout, spares, library, max_distance_um, max_fanout):
        self.layout = layout
        self.library = library
        self.max_distance = max_distance_um
        self.max_fanout = max_fanout
        self.spares = spares
        self.spare_name = {}
        for spare in spares:
            name = layout.find(spare.instance)
            if name is None:
                raise MapError(f"spare {spare.instance} of the list is not in the layout")
            if layout.components[name][0] != spare.master:
                raise MapError(f"spare {spare.instance} is a {layout.components[name][0]} in the layout, "
                               f"not a {spare.master}")
            self.spare_name[spare.instance] = name
        self.net_pins = {}
        self.pin_moves = {}
        self.changed = []
        self.created = []
        self.cells = {}
        self.report = []
        self.net_names = None
        self.deleted = {}

    def net_of(self, pin):
        if pin in self.pin_moves:
            return self.pin_moves[pin]
        return self.layout.pin_net.get(pin)

    def pins(self, net):
        if net in self.net_pins:
            return self.net_pins[net]
        return self.layout.nets.get(net, [])

    def move(self, pin, net):
        old = self.net_of(pin)
        if old == net:
            return
        if old is not None:
            self.net_pins[old] = [other for other in self.pins(old) if other != pin]
        if net is not None:
            self.net_pins[net] = self.pins(net) + [pin]
        if pin not in self.pin_moves and pin[0] not in self.cells:
            self.changed.append(pin)
        self.pin_moves[pin] = net

    def find_net(self, name):
        if name in self.layout.nets or name in self.created:
            return name
        if self.net_names is None:
            self.net_names = {normal_name(net): net for net in self.layout.nets if "\\" in net}
        found = self.net_names.get(normal_name(name))
        if found is None:
            raise MapError(f"no net {name} in the layout or the patch")
        return found

    def find_instance(self, name):
        if name in self.cells:
            return name
        found = self.layout.find(name)
        if found is None:
            raise MapError(f"no instance {name} in the layout or the patch")
        return found

    def master_of(self, instance):
        if instance in self.cells:
            return self.cells[instance].master
        return self.layout.components[instance][0]

    def is_input(self, pin):
        instance, name = pin
        if instance == "PIN":
            return False
        master = self.master_of(instance)
        if master not in self.library.cells:
            raise MapError(f"no Liberty cell {master}, the master of {normal_name(instance)}")
        data = self.library.cells[master]["pins"].get(pin_base(name))
        if data is None:
            raise MapError(f"{master} has no pin {name}")
        return data["direction"] == "input"

    def place(self, instance):
        """Lower-left corner in microns, or None for a port or a new cell without a spare."""
        if instance == "PIN" or instance in self.cells:
            return None
        _, x, y, _ = self.layout.components[instance]
        return (self.layout.um(x), self.layout.um(y))

    def loads(self, net):
        return [pin for pin in self.pins(net) if self.is_input(pin)]

    # PATCH
    def read(self, path):
        try:
            with open(path) as file:
                lines = file.read().splitlines()
        except OSError as error:
            raise MapError(f"{path} cannot be read: {error.strerror}") from None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            kind, rest = words[0], words[1:]
            where = f"{path}:{number}"
            if kind == "net" and len(rest) == 1:
                if rest[0] in self.layout.nets or rest[0] in self.created:
                    raise MapError(f"{where}: net {rest[0]} exists already")
                self.created.append(rest[0])
            elif kind == "cell" and len(rest) >= 2 and len(rest) % 2 == 0:
                self.add_cell(rest[0], rest[1], rest[2:], number, where)
            elif kind == "connect" and len(rest) == 3:
                instance = self.find_instance(rest[0])
                net = self.find_net(rest[2])
                self.is_input((instance, rest[1]))
                if instance in self.cells:
                    self.cells[instance].pins[rest[1]] = net
                self.move((instance, rest[1]), net)
            elif kind == "delete" and len(rest) == 1:
                instance = self.find_instance(rest[0])
                if instance in self.cells:
                    raise MapError(f"{where}: the patch deletes its own new cell {rest[0]}")
                self.deleted[instance] = self.master_of(instance)
            elif kind == "flop" and len(rest) >= 2:
                raise MapError(f"{where}: flop {rest[0]} ({rest[1]}) is a new register, which needs a base-layer "
                               "change, since the spare modules hold no flip-flops")
            else:
                raise MapError(f"{where}: cannot map the patch line '{line.strip()}'")

    def add_cell(self, name, master, pairs, number, where):
        if master == TIE_HIGH:
            raise MapError(f"{where}: cell {name} ({master}) needs a constant 1, and the spare modules hold only "
                           f"{TIE_LOW} ties, so the change must take its 1 from a spare inverter on a tie net")
        if master not in self.library.cells:
            raise MapError(f"{where}: no Liberty cell {master} for cell {name}")
        if name in self.cells or self.layout.find(name) is not None:
            raise MapError(f"{where}: instance {name} exists already")
        pins = dict(zip(pairs[0::2], pairs[1::2]))
        known = self.library.cells[master]["pins"]
        for pin in pins:
            if pin_base(pin) not in known:
                raise MapError(f"{where}: {master} has no pin {pin}")
        open_inputs = [pin for pin in self.library.inputs(master) if pin not in pins]
        if open_inputs:
            raise MapError(f"{where}: cell {name} ({master}) leaves {' '.join(open_inputs)} open, "
                           "which a spare would keep on its tie net")
        pins = {pin: self.find_net(net) for pin, net in pins.items()}
        self.cells[name] = Cell(master, pins, number)
        for pin, net in pins.items():
            self.move((name, pin), net)

    # SPARES
    def nearest(self, master, target, what):
        free = [spare for spare in self.spares if spare.master == master and spare.state == "free"]
        if not free:
            raise MapError(f"{what}: no free spare {master} is left")
        spare = min(free, key=lambda item: (math.dist((item.x, item.y), target), item.instance))
        distance = math.dist((spare.x, spare.y), target)
        if distance > self.max_distance:
            raise MapError(f"{what}: no free spare {master} lies within {self.max_distance:g} um; the nearest, "
                           f"{spare.instance} in module {spare.module}, is {distance:.1f} um away")
        return spare, distance

    def take(self, spare, pins):
        """Moves the spare's pins off its tie nets and onto the change's nets."""
        name = self.spare_name[spare.instance]
        master_pins = self.library.cells[spare.master]["pins"]
        for pin in master_pins:
            if self.net_of((name, pin)) is not None:
                self.move((name, pin), None)
        for pin, net in pins.items():
            self.move((name, pin), net)
        spare.state = "used"
        return name

    def neighbours(self, cell):
        """Places of the pins that share a net with the cell, and the new cells among them without a spare."""
        points = []
        waiting = []
        for pin, net in self.cells[cell].pins.items():
            for instance, other in self.pins(net):
                if instance == cell:
                    continue
                if instance in self.cells:
                    # A constant pulls nothing, since it maps onto any tie net.
                    if self.cells[instance].master != TIE_LOW:
                        waiting.append(instance)
                    continue
                point = self.place(instance)
                if point is not None:
                    points.append(point)
        return points, waiting

    def estimates(self, pending):
        estimate = {}
        for _ in range(ESTIMATE_ROUNDS):
            following = {}
            for cell in pending:
                points, waiting = self.neighbours(cell)
                points += [estimate[other] for other in waiting if other in estimate]
                if points:
                    following[cell] = mean(points)
            estimate = following
        return estimate

    # NETWORKS
    def check_network(self, master):
        """The network gives the master's function on every input value."""
        output = self.library.outputs(master)[0]
        names, evaluate, _ = self.library.function(master, output)
        width = 2 ** len(names)
        ones = np.array([2 ** width - 1 if width < 64 else 2 ** 64 - 1], dtype=np.uint64)
        zeros = np.zeros(1, dtype=np.uint64)
        values = {}
        for index, name in enumerate(names):
            word = sum(1 << row for row in range(width) if row >> index & 1)
            values[name] = np.array([word], dtype=np.uint64)
        wanted = evaluate(values, ones, zeros) & ones
        for step, step_master, sources in NETWORKS[master]:
            step_names, step_evaluate, _ = self.library.function(step_master, self.library.outputs(step_master)[0])
            values[step] = step_evaluate({pin: values[sources[pin]] for pin in step_names}, ones, zeros) & ones
        if not np.array_equal(values["out"], wanted):
            raise MapError(f"the network of spare gates for {master} does not give its function")

    def expand_networks(self):
        masters = {spare.master for spare in self.spares}
        for name in [name for name, cell in self.cells.items()]:
            cell = self.cells[name]
            if cell.master in masters or cell.master == TIE_LOW or cell.master in self.deleted.values():
                continue
            if cell.master not in NETWORKS:
                raise MapError(f"cell {name} ({cell.master}): no module holds the master, and no network of "
                               "spare gates builds it")
            self.check_network(cell.master)
            output = self.library.outputs(cell.master)[0]
            for pin in cell.pins:
                self.move((name, pin), None)
            del self.cells[name]
            nets = {pin: net for pin, net in cell.pins.items() if pin != output}
            steps = []
            for step, step_master, sources in NETWORKS[cell.master]:
                if step == "out":
                    net = cell.pins[output]
                else:
                    net = f"{name}_{step}"
                    if net in self.layout.nets or net in self.created:
                        raise MapError(f"net {net} exists already")
                    self.created.append(net)
                nets[step] = net
                pairs = [(pin, nets[source]) for pin, source in sources.items()]
                pairs.append((self.library.outputs(step_master)[0], net))
                self.cells[f"{name}_{step}"] = Cell(step_master, dict(pairs), cell.number)
                for pin, pin_net in pairs:
                    self.move((f"{name}_{step}", pin), pin_net)
                steps.append(step_master)
            self.report.append(f"network {name} {cell.master} as {' '.join(steps)}")

    # DELETED CELLS
    # A cell of the start that the patch deletes serves a new cell of its own
    # master in place, nearest first. The others stay placed with their
    # outputs open.
    def reuse(self, name, target):
        cell = self.cells[name]
        choices = [(math.dist(self.place(instance), target), instance)
                   for instance, master in self.deleted.items() if master == cell.master]
        if not choices:
            return None
        distance, instance = min(choices)
        if distance > self.max_distance:
            return None
        for pin in self.library.cells[cell.master]["pins"]:
            if self.net_of((instance, pin)) is not None:
                self.move((instance, pin), None)
        for pin in cell.pins:
            self.move((name, pin), None)
        for pin, net in cell.pins.items():
            self.move((instance, pin), net)
        del self.deleted[instance]
        self.report.append(f"reuse {normal_name(instance)} {cell.master} takes {name} at {distance:.1f} um")
        return instance

    def report_open(self):
        for instance, master in sorted(self.deleted.items()):
            self.report.append(f"open {normal_name(instance)} {master}: stays placed with its output open")

    def map_cells(self):
        self.expand_networks()
        pending = [name for name, cell in self.cells.items() if cell.master != TIE_LOW]
        while pending:
            estimate = self.estimates(pending)

            def readiness(name):
                points, waiting = self.neighbours(name)
                return (len(set(waiting)), -len(points), self.cells[name].number)

            name = min(pending, key=readiness)
            cell = self.cells[name]
            points, waiting = self.neighbours(name)
            points += [estimate[other] for other in waiting if other in estimate]
            if not points:
                raise MapError(f"cell {name} ({cell.master}) connects to nothing placed")
            if self.reuse(name, mean(points)) is not None:
                pending.remove(name)
                del self.cells[name]
                continue
            spare, distance = self.nearest(cell.master, mean(points), f"cell {name} ({cell.master})")
            for pin in cell.pins:
                self.move((name, pin), None)
            self.take(spare, cell.pins)
            self.report.append(f"spare {spare.instance} {spare.master} module {spare.module} "
                               f"takes {name} at {distance:.1f} um")
            pending.remove(name)
            del self.cells[name]

    def map_ties(self):
        for name in [name for name, cell in self.cells.items() if cell.master == TIE_LOW]:
            cell = self.cells[name]
            if "L_LO" not in cell.pins:
                raise MapError(f"cell {name} ({TIE_LOW}) drives no net")
            net = cell.pins["L_LO"]
            loads = [pin for pin in self.pins(net) if pin[0] != name]
            points = [point for point in (self.place(instance) for instance, _ in loads) if point is not None]
            if not points:
                raise MapError(f"cell {name} ({TIE_LOW}) drives nothing placed")
            target = mean(points)
            choices = []
            for spare in self.spares:
                if spare.state != "tie":
                    continue
                tie_net = self.net_of((self.spare_name[spare.instance], "L_LO"))
                if tie_net is None:
                    continue
                used = len(self.pins(tie_net)) - 1
                if used + len(loads) <= self.max_fanout:
                    choices.append((math.dist((spare.x, spare.y), target), spare.instance, spare, tie_net, used))
            if not choices:
                raise MapError(f"cell {name} ({TIE_LOW}): no spare tie net has {len(loads)} free slots")
            distance, _, spare, tie_net, used = min(choices)
            if distance > self.max_distance:
                raise MapError(f"cell {name} ({TIE_LOW}): no spare tie net with {len(loads)} free slots lies within "
                               f"{self.max_distance:g} um; the nearest, {tie_net}, is {distance:.1f} um away")
            self.move((name, "L_LO"), None)
            for pin in loads:
                self.move(pin, tie_net)
            del self.cells[name]
            self.report.append(f"tie {name} {TIE_LOW}: its {counted(len(loads), 'load')} join {tie_net} of module "
                               f"{spare.module}, which had {counted(used, 'load')}, at {distance:.1f} um")

    # FANOUT
    # A net past the limit keeps its old loads, less those nearest to the new
    # ones where the buffer's own input needs the slot, and the rest go behind
    # a spare buffer.
    def map_fanout(self):
        for net in list(self.net_pins):
            loads = self.loads(net)
            if len(loads) <= self.max_fanout:
                continue
            new = [pin for pin in loads if self.layout.pin_net.get(pin) != net]
            if not new:
                continue
            centre = mean([self.place(instance) for instance, _ in new])
            old = sorted((pin for pin in loads if pin not in new),
                         key=lambda pin: (math.dist(self.place(pin[0]), centre), pin))
            moved = list(new)
            while len(loads) - len(moved) + 1 > self.max_fanout and old:
                moved.append(old.pop(0))
            if len(moved) > self.max_fanout:
                raise MapError(f"net {net} would drive {len(loads)} pins, {len(new)} of them new, "
                               "more than one spare buffer can take")
            target = mean([self.place(instance) for instance, _ in moved])
            spare, distance = self.nearest(BUFFER, target, f"net {net} with {len(loads)} loads")
            branch = f"{spare.instance}_out"
            if branch in self.layout.nets or branch in self.created:
                raise MapError(f"net {branch} exists already")
            self.created.append(branch)
            for pin in moved:
                self.move(pin, branch)
            self.take(spare, {"A": net, "X": branch})
            self.report.append(f"spare {spare.instance} {spare.master} module {spare.module} buffers {net} "
                               f"at {distance:.1f} um, and {counted(len(new), 'new load')} and "
                               f"{counted(len(moved) - len(new), 'old load')} move to {branch}")

    def map_diodes(self, nets):
        for name in nets:
            net = self.find_net(name)
            points = [point for point in (self.place(instance) for instance, _ in self.pins(net)) if point is not None]
            if not points:
                raise MapError(f"diode on {name}: the net has no placed pin")
            spare, distance = self.nearest(DIODE, mean(points), f"diode on net {name}")
            self.take(spare, {"A": net})
            if len(self.loads(net)) > self.max_fanout:
                raise MapError(f"diode on net {name}: the net would drive {len(self.loads(net))} pins")
            self.report.append(f"spare {spare.instance} {spare.master} module {spare.module} guards {net} "
                               f"at {distance:.1f} um")

    # RESULT
    def lines(self):
        result = [f"net {net}" for net in self.created if self.pins(net)]
        for pin in self.changed:
            net = self.net_of(pin)
            if net == self.layout.pin_net.get(pin):
                continue
            if net is None:
                raise MapError(f"{pin[0]}/{pin[1]} would be left open")
            result.append(f"connect {pin[0]} {pin[1]} {net}")
        return result

    def rewired(self):
        lines = []
        for net in sorted(self.net_pins):
            now = self.net_pins[net]
            before = self.layout.nets.get(net, [])
            added = [f"{instance}/{pin}" for instance, pin in now if (instance, pin) not in before]
            dropped = [f"{instance}/{pin}" for instance, pin in before if (instance, pin) not in now]
            if not added and not dropped:
                continue
            kind = "new net" if net in self.created else "net"
            text = f"rewired {kind} {net}:"
            if added:
                text += f" adds {' '.join(added)}"
            if dropped:
                text += f"{';' if added else ''} drops {' '.join(dropped)}"
            lines.append(text)
        return lines


def main():
    parser = argparse.ArgumentParser(description="Maps a netlist patch onto free spare cells, in metal alone.")
    parser.add_argument("--patch", required=True, help="netlist patch of the change")
    parser.add_argument("--spares", required=True, help="list of spare instances of the start layout")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the start layout")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--max-distance-um", type=float, default=300.0)
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--diode", action="append", default=[], help="net that takes the nearest free diode (repeatable)")
    parser.add_argument("--out", required=True, help="patch of connections alone")
    parser.add_argument("--report", required=True)
    parser.add_argument("--spares-out", required=True, help="list of spare instances after the change")
    args = parser.parse_args()
    try:
        library = Library(args.lib)
        layout = Layout(args.layout)
        spares = read_spares(args.spares)
        mapper = Mapper(layout, spares, library, args.max_distance_um, args.max_fanout)
        mapper.read(args.patch)
        mapper.map_cells()
        mapper.map_ties()
        mapper.map_fanout()
        mapper.map_diodes(args.diode)
        mapper.report_open()
        lines = mapper.lines()
        rewired = mapper.rewired()
    except (MapError, InputError, PatchError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as file:
        file.write("".join(line + "\n" for line in lines))
    with open(args.report, "w") as file:
        file.write("".join(line + "\n" for line in mapper.report + rewired))
    with open(args.spares_out, "w") as file:
        file.write(" ".join(SPARE_HEADER) + "\n")
        file.write("".join(spare.line() + "\n" for spare in spares))
    taken = sum(line.startswith("spare ") for line in mapper.report)
    print(f"spares_taken {taken}")
    print(f"ties_shared {sum(line.startswith('tie ') for line in mapper.report)}")
    print(f"cells_left_open {sum(line.startswith('open ') for line in mapper.report)}")
    print(f"nets_rewired {len(rewired)}")
    print(f"connections {sum(line.startswith('connect ') for line in lines)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
