#!/usr/bin/env python3
"""Netlist patch that brings a resynthesized netlist's changed logic into a routed one."""

import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict

import numpy as np


class PatchError(Exception):
    pass


# LIBERTY

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!*\']+|[(){};:,]|\\\n', re.S)


def parse_liberty(path, cells):
    """Cells with their pins (direction, function) and state groups."""
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != "\\\n"]
    position = 0

    def group_body():
        # Returns a list of (name, args, body) for groups and (name, value) for attributes.
        nonlocal position
        items = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return items
            name = token
            position += 1
            following = tokens[position] if position < len(tokens) else ""
            if following == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                items.append((name, " ".join(value).strip('"')))
            elif following == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    if name in ("cell", "pin", "bus", "ff", "latch", "statetable", "library"):
                        items.append((name, args, group_body()))
                    else:
                        skip_group()
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                continue
        return items

    def skip_group():
        nonlocal position
        depth = 1
        while depth:
            token = tokens[position]
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            position += 1

    top = group_body()
    for item in top:
        if item[0] != "library":
            continue
        for cell in item[2]:
            if cell[0] != "cell":
                continue
            info = {"pins": {}, "state": None, "clock_gate": False}
            for entry in cell[2]:
                if len(entry) == 2 and entry[0] == "clock_gating_integrated_cell":
                    info["clock_gate"] = True
                if len(entry) != 3:
                    continue
                kind, args, body = entry
                if kind in ("pin", "bus"):
                    attributes = {name: value for name, value, *_ in [e for e in body if len(e) == 2]}
                    for pin in args:
                        info["pins"][pin] = {
                            "direction": attributes.get("direction", "").strip('"'),
                            "function": attributes.get("function"),
                            "state_function": attributes.get("state_function"),
                            "bus": kind == "bus",
                        }
                elif kind in ("ff", "latch", "statetable"):
                    attributes = {e[0]: e[1] for e in body if len(e) == 2}
                    info["state"] = {"kind": kind, "vars": args, **attributes}
            cells[cell[1][0]] = info
    return cells


# Liberty Boolean expressions become Python expressions over 64-bit words.
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def compile_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise PatchError(f"liberty: cannot read the function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position] == " ":
            position += 1
    index = 0
    names = []

    def peek():
        return tokens[index] if index < len(tokens) else None

    def parse_or():
        nonlocal index
        left = parse_xor()
        while peek() in ("+", "|"):
            index += 1
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        nonlocal index
        left = parse_and()
        while peek() == "^":
            index += 1
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        nonlocal index
        left = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                index += 1
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        nonlocal index
        if peek() == "!":
            index += 1
            result = f"(~{parse_not()})"
        else:
            result = parse_atom()
        while peek() == "'":
            index += 1
            result = f"(~{result})"
        return result

    def parse_atom():
        nonlocal index
        token = peek()
        if token is None:
            raise PatchError(f"liberty: the function '{text}' ends early")
        index += 1
        if token == "(":
            result = parse_or()
            if peek() != ")":
                raise PatchError(f"liberty: unbalanced function '{text}'")
            index += 1
            return result
        if token == "1":
            return "ONES"
        if token == "0":
            return "ZEROS"
        if not re.match(r"[A-Za-z_]", token):
            raise PatchError(f"liberty: unexpected '{token}' in '{text}'")
        if token not in names:
            names.append(token)
        return f"v[{token!r}]"

    body = parse_or()
    if index != len(tokens):
        raise PatchError(f"liberty: cannot read the function '{text}'")
    return names, body


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            parse_liberty(path, self.cells)
        self.compiled = {}

    def kind(self, master):
        """comb, register, blackbox or passive."""
        if master not in self.cells:
            raise PatchError(f"library: no Liberty cell {master}")
        info = self.cells[master]
        outputs = [pin for pin, data in info["pins"].items() if data["direction"] == "output"]
        if not outputs:
            return "passive"
        state = info["state"]
        if state and state["kind"] == "ff":
            return "register"
        if state or info["clock_gate"]:
            return "blackbox"
        if all(info["pins"][pin]["function"] is None for pin in outputs):
            return "blackbox"
        if any(info["pins"][pin]["function"] is None for pin in outputs):
            raise PatchError(f"library: {master} has outputs without a function")
        return "comb"

    def outputs(self, master):
        return [pin for pin, data in self.cells[master]["pins"].items() if data["direction"] == "output"]

    def inputs(self, master):
        return [pin for pin, data in self.cells[master]["pins"].items() if data["direction"] == "input"]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.cells[master]["pins"][pin]["function"]
            names, body = compile_function(text)
            self.compiled[key] = (names, eval(f"lambda v, ONES, ZEROS: {body}"), text)
        return self.compiled[key]

    def clock_pins(self, master):
        state = self.cells[master]["state"]
        names, _ = compile_function(state["clocked_on"])
        return names


# NETLIST

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:#]")


def database_name(token):
    """The database's name of a Verilog identifier: escaped ones keep their brackets escaped."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path):
        with open(path) as file:
            text = file.read()
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = VERILOG_TOKEN.findall(text)
        self.position = 0
        self.path = path
        self.inputs = []
        self.outputs = []
        self.vectors = {}
        self.instances = {}
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, text):
        token = self.next()
        if token != text:
            raise PatchError(f"{self.path}: expected '{text}', read '{token}' (token {self.position})")

    def parse(self):
        while self.next() != "module":
            pass
        self.module = self.next()
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            else:
                self.instance(token)

    def declaration(self, kind):
        bounds = None
        names = []
        token = self.next()
        if token == "[":
            msb = int(self.next())
            self.expect(":")
            lsb = int(self.next())
            self.expect("]")
            bounds = (msb, lsb)
            token = self.next()
        while True:
            names.append(database_name(token))
            token = self.next()
            if token == ";":
                break
            if token != ",":
                raise PatchError(f"{self.path}: unexpected '{token}' in a declaration")
            token = self.next()
        for name in names:
            if bounds:
                self.vectors[name] = bounds
            bits = self.bits(name)
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)
            elif kind == "inout":
                raise PatchError(f"{self.path}: inout port {name} is not handled")

    def bits(self, name):
        if name not in self.vectors:
            return [name]
        msb, lsb = self.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{k}]" for k in range(msb, lsb + step, step)]

    def expression(self):
        """The bits of one connection, most significant first; None stands for a constant 0 and 1 for 1."""
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    raise PatchError(f"{self.path}: unexpected '{token}' in a concatenation")
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [("const", (number >> k) & 1) for k in reversed(range(int(width)))]
        name = database_name(token)
        if self.tokens[self.position] == "[":
            self.position += 1
            first = int(self.next())
            token = self.next()
            if token == ":":
                second = int(self.next())
                self.expect("]")
                step = -1 if first >= second else 1
                return [f"{name}[{k}]" for k in range(first, second + step, step)]
            if token != "]":
                raise PatchError(f"{self.path}: unexpected '{token}' in a bit select")
            return [f"{name}[{first}]"]
        return self.bits(name)

    def instance(self, master):
        name = database_name(self.next())
        if name == "#":
            raise PatchError(f"{self.path}: parameters on {master} are not handled")
        self.expect("(")
        pins = {}
        while True:
            token = self.next()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise PatchError(f"{self.path}: {name} connects by position, which is not handled")
            pin = self.next()
            self.expect("(")
            if self.tokens[self.position] == ")":
                self.position += 1
                continue
            bits = self.expression()
            self.expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                width = len(bits)
                for k, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - k}]"] = bit
        self.expect(";")
        if name in self.instances:
            raise PatchError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (master, pins)


# SIGNATURES

def pin_base(pin):
    return pin.split("[")[0]


class Design:
    """A netlist with its cells' kinds, each net's driver and loads, and random signatures."""

    def __init__(self, netlist, library, words, held=None, sources=(), rare=None):
        self.held = held or {}
        self.netlist = netlist
        self.library = library
        self.words = words
        self.rare = rare
        total = words + (rare.words if rare else 0)
        self.ones = np.full(total, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
        self.zeros = np.zeros(total, dtype=np.uint64)
        self.kind = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        for name, (master, pins) in netlist.instances.items():
            kind = library.kind(master)
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in sources):
                kind = "source"
            self.kind[name] = kind
            info = library.cells[master]["pins"]
            for pin, net in pins.items():
                if pin_base(pin) not in info:
                    raise PatchError(f"{netlist.path}: {master} has no pin {pin} ({name})")
                if isinstance(net, tuple):
                    continue
                direction = info[pin_base(pin)]["direction"]
                if direction == "output":
                    if net in self.driver:
                        raise PatchError(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif kind != "passive":
                    self.loads[net].append((name, pin))
            if kind == "register":
                self.registers[name] = master
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for port in netlist.outputs:
            self.loads[port].append(("port", port))
        self.values = {}

    def source(self, key):
        seed = int.from_bytes(hashlib.blake2b(key.encode(), digest_size=8).digest(), "little")
        value = np.random.default_rng(seed).integers(0, 2**64, self.words, dtype=np.uint64, endpoint=False)
        if self.rare:
            value = np.concatenate([value, self.rare.source(key, value)])
        return value

    def source_key(self, net):
        """The key of the random source behind a net that is no gate's output."""
        driver = self.driver.get(net)
        if driver is None:
            return f"undriven:{net}"
        name, pin = driver
        if name == "port":
            return None if net in self.held else f"port:{net}"
        kind = self.kind[name]
        if kind == "register":
            return f"register:{name}"
        if kind == "blackbox":
            return f"output:{name}/{pin}"
        if kind == "source":
            return f"cell:{name}/{pin}"
        return None

    def support(self, net):
        """The source keys that a net's value depends on."""
        keys = set()
        seen = set()
        work = [net]
        while work:
            current = work.pop()
            if isinstance(current, tuple) or current in seen:
                continue
            seen.add(current)
            key = self.source_key(current)
            if key is not None:
                keys.add(key)
                continue
            driver = self.driver.get(current)
            if driver is None or driver[0] == "port":
                continue
            master, pins = self.netlist.instances[driver[0]]
            names, _, _ = self.library.function(master, driver[1])
            work += [pins[p] for p in names if p in pins]
        return keys

    def value(self, net):
        if isinstance(net, tuple):
            return self.ones if net[1] else self.zeros
        if net in self.values:
            return self.values[net]
        stack = [net]
        expanded = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = self.source(f"undriven:{current}")
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                if current in self.held:
                    self.values[current] = self.ones if self.held[current] else self.zeros
                else:
                    self.values[current] = self.source(f"port:{current}")
                stack.pop()
                continue
            kind = self.kind[name]
            master, pins = self.netlist.instances[name]
            if kind == "register":
                function = self.library.cells[master]["pins"][pin]["function"]
                state = self.library.cells[master]["state"]["vars"]
                base = self.source(f"register:{name}")
                if function == state[0]:
                    self.values[current] = base
                elif len(state) > 1 and function == state[1]:
                    self.values[current] = ~base
                else:
                    raise PatchError(f"library: register output {master}/{pin} reads '{function}'")
                stack.pop()
                continue
            if kind == "blackbox":
                self.values[current] = self.source(f"output:{name}/{pin}")
                stack.pop()
                continue
            # A source cell's output is a value of its own, the same in both
            # netlists, so that its loads can move between such cells.
            if kind == "source":
                self.values[current] = self.source(f"cell:{name}/{pin}")
                stack.pop()
                continue
            names, evaluate, text = self.library.function(master, pin)
            missing = []
            for input_pin in names:
                if input_pin not in pins:
                    raise PatchError(f"{self.netlist.path}: {name} ({master}) leaves input {input_pin} open")
                input_net = pins[input_pin]
                if not isinstance(input_net, tuple) and input_net not in self.values:
                    missing.append(input_net)
            if missing:
                for other in missing:
                    if other in expanded:
                        raise PatchError(f"{self.netlist.path}: combinational loop through {other}")
                expanded.add(current)
                stack.extend(missing)
                continue
            expanded.discard(current)
            self.values[current] = evaluate({p: self.value(pins[p]) for p in names}, self.ones, self.zeros)
            stack.pop()
        return self.values[net]

    def clock_root(self, net):
        """The port or clock gate output behind a clock net, through buffers and inverters."""
        seen = set()
        while True:
            if isinstance(net, tuple) or net in seen:
                return None
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None
            name, pin = driver
            if name == "port":
                return net
            master, pins = self.netlist.instances[name]
            if self.kind[name] != "comb":
                return f"{name}/{pin}"
            names, _, text = self.library.function(master, pin)
            if len(names) != 1:
                return f"{name}/{pin}"
            net = pins[names[0]]


def data_pins(design, name):
    """Inputs of a register, latch, clock gate or macro whose function must be kept, clocks aside."""
    master, pins = design.netlist.instances[name]
    library = design.library
    clocks = set()
    if design.kind[name] == "register":
        clocks = set(library.clock_pins(master))
    info = library.cells[master]
    if info["clock_gate"]:
        clocks = {"CLK"}
    result = []
    for pin, net in pins.items():
        data = info["pins"][pin_base(pin)]
        if data["direction"] != "input" or pin in clocks:
            continue
        if design.kind[name] == "blackbox" and pin_base(pin).endswith("CLK"):
            continue
        result.append(pin)
    return result


def readers(design, nets):
    """The loads that nets reach through logic: (net, instance or "port", pin) for every load that is no gate."""
    work = [net for net in nets if not isinstance(net, tuple)]
    reached = set(work)
    while work:
        net = work.pop()
        for name, pin in design.loads.get(net, []):
            if name != "port" and design.kind[name] == "comb":
                master, pins = design.netlist.instances[name]
                for output in design.library.outputs(master):
                    target = pins.get(output)
                    if target is not None and not isinstance(target, tuple) and target not in reached:
                        reached.add(target)
                        work.append(target)
            else:
                yield net, name, pin


# RARE CHANGES
# A change behind a rare decode (a pass-end event, say) shows in a few of the
# random vectors at one register and in none at another register that reads
# the same decode. Further vectors repeat the values of the sources behind
# such a change where it shows, with every other source random, so that
# both registers are seen to change and matched with care.

class RareVectors:
    def __init__(self, words, keys):
        self.words = words
        self.keys = keys

    def source(self, key, base):
        seed = int.from_bytes(hashlib.blake2b(f"rare:{key}".encode(), digest_size=8).digest(), "little")
        value = np.random.default_rng(seed).integers(0, 2**64, self.words, dtype=np.uint64, endpoint=False)
        slots = self.keys.get(key)
        if slots is None:
            return value
        bits = np.unpackbits(value.view(np.uint8), bitorder="little")
        known = np.unpackbits(base.view(np.uint8), bitorder="little")
        for where, positions in slots:
            bits[where] = known[positions]
        return np.packbits(bits, bitorder="little").view(np.uint64)


def rare_vectors(old, new, words, limit):
    """Further vectors for the paired register pins whose change shows in fewer than limit vectors, or None."""
    changes = []
    for name, kind in sorted(new.kind.items()):
        if kind not in ("register", "blackbox") or old.kind.get(name) != kind:
            continue
        old_pins = old.netlist.instances[name][1]
        new_pins = new.netlist.instances[name][1]
        for pin in data_pins(new, name):
            if pin not in old_pins:
                continue
            difference = np.unpackbits((old.value(old_pins[pin]) ^ new.value(new_pins[pin])).view(np.uint8), bitorder="little")
            positions = np.flatnonzero(difference)
            if 0 < len(positions) < limit:
                changes.append((new_pins[pin], positions))
    if not changes:
        return None, 0
    generator = np.random.default_rng(1)
    count = 64 * words
    owner = np.arange(count) % len(changes)
    keys = defaultdict(list)
    for index, (net, positions) in enumerate(changes):
        where = np.flatnonzero(owner == index)
        picked = positions[generator.integers(0, len(positions), len(where))]
        for key in new.support(net):
            keys[key].append((where, picked))
    return RareVectors(words, keys), len(changes)


# PATCH

class Patcher:
    def __init__(self, old, new, prefix, inverter, inserted=(), max_fanout=8, min_activity=64):
        self.inserted = inserted
        self.max_fanout = max_fanout
        self.min_activity = min_activity
        self.weak = 0
        self.old = old
        self.new = new
        self.prefix = prefix
        self.inverter = inverter
        self.lines = []
        self.created = {}
        self.cells = []
        self.flops = []
        self.new_nets = []
        self.reuse_count = {"direct": 0, "complement": 0}
        self.extra_loads = defaultdict(int)
        self.inverted = {}
        self.counter = 0
        self.rewired = 0
        self.table = {}
        self.table_key = {}
        self.complement = {}
        self.removed = sorted(name for name, kind in old.kind.items() if kind == "register" and name not in new.kind)
        full = old.ones.tobytes()
        empty = old.zeros.tobytes()
        for net in sorted(set(old.driver) | set(old.loads)):
            if self.is_clock(old, net) or old.driver.get(net, ("",))[0] in self.removed:
                continue
            signature = old.value(net).tobytes()
            if signature in (full, empty):
                continue
            self.table.setdefault(signature, []).append(net)
            self.table_key[net] = signature
        for signature, nets in self.table.items():
            nets.sort(key=lambda net: self.preference(net))

    def is_clock(self, design, net):
        for name, pin in design.loads.get(net, []):
            if name == "port":
                continue
            master = design.netlist.instances[name][0]
            kind = design.kind[name]
            if kind == "register" and pin in design.library.clock_pins(master):
                return True
            if design.library.cells[master]["clock_gate"] and pin == "CLK":
                return True
            if kind == "blackbox" and pin_base(pin).endswith("CLK"):
                return True
        return False

    def preference(self, net):
        """Nets of logic come before those of buffers, and fewer loads before more.

        A net that carries a port comes last, as it is held for the port's own
        buffer.
        """
        driver = self.old.driver.get(net)
        buffered = 0
        if driver and driver[0] != "port" and self.old.kind[driver[0]] == "comb":
            master = self.old.netlist.instances[driver[0]][0]
            names, _, text = self.old.library.function(master, driver[1])
            buffered = int(len(names) == 1 and text.strip("() ") == names[0])
        on_port = int(net in self.old.netlist.inputs or net in self.old.netlist.outputs)
        return (on_port, buffered, len(self.old.loads.get(net, [])), net)

    def free(self, net):
        return len(self.old.loads.get(net, [])) + self.extra_loads[net] < self.max_fanout

    def pick(self, nets, copyable):
        """The first net with a free load, else the first net where the gate cannot be copied."""
        for net in nets:
            if self.free(net):
                return net
        return None if copyable else nets[0]

    def fresh(self, kind):
        self.counter += 1
        return f"{self.prefix}_{kind}_{self.counter}"

    def new_net(self, hint=None):
        name = hint if hint and hint not in self.old.driver and hint not in self.old.loads and hint not in self.new_nets else None
        name = name or self.fresh("net")
        self.new_nets.append(name)
        self.lines.append(f"net {name}")
        return name

    def match(self, net):
        """An old net with the same signature, or an inverter on one with the complement.

        A net at the fanout limit is passed over where the new netlist's gate
        can be copied instead.
        """
        signature = self.new.value(net)
        driver = self.new.driver.get(net)
        copyable = driver is not None and driver[0] != "port" and self.new.kind[driver[0]] == "comb"

        # A net that the vectors rarely set or rarely clear, such as an
        # address decode, matches too many others by chance, so its gate is
        # copied.
        ones = int(np.unpackbits(signature.view(np.uint8)).sum())
        if copyable and min(ones, 64 * len(signature) - ones) < self.min_activity:
            self.weak += 1
            return None
        nets = self.table.get(signature.tobytes())
        found = self.pick(nets, copyable) if nets else None
        if found is not None:
            self.reuse_count["direct"] += 1
            self.extra_loads[found] += 1
            return found
        nets = self.table.get((~signature).tobytes())
        inverted = [source for source in nets or [] if source in self.inverted]
        if inverted:
            return self.inverted[inverted[0]]
        found = self.pick(nets, copyable) if nets else None
        if found is not None:
            source = found
            if source not in self.inverted:
                output = self.new_net()
                name = self.fresh("cell")
                self.cells.append((name, self.inverter))
                self.lines.append(f"cell {name} {self.inverter} A {source} Y {output}")
                self.inverted[source] = output
                self.extra_loads[source] += 1
                self.reuse_count["complement"] += 1
            return self.inverted[source]
        return None

    def resolve(self, net):
        """The net of the patched layout that carries the new netlist's net."""
        if isinstance(net, tuple):
            raise PatchError("patch: a constant input of a new cell is not handled")
        if net in self.created:
            return self.created[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.created:
                stack.pop()
                continue
            driver = self.new.driver.get(current)
            if driver is not None and driver[0] != "port" and self.new.kind[driver[0]] == "register" \
                    and driver[0] not in self.old.registers:
                self.created[current] = self.flop_output(driver[0], current)
                stack.pop()
                continue
            found = self.match(current)
            if found is not None:
                self.created[current] = found
                stack.pop()
                continue
            if driver is None or driver[0] == "port":
                raise PatchError(f"patch: {current} of the new netlist has no counterpart in the layout")
            name, pin = driver
            if self.new.kind[name] != "comb":
                raise PatchError(f"patch: {current} comes from {name}, which has no counterpart in the layout")
            master, pins = self.new.netlist.instances[name]
            inputs = [p for p in self.new.library.inputs(master) if p in pins]
            missing = [pins[p] for p in inputs if not isinstance(pins[p], tuple) and pins[p] not in self.created]
            constants = [p for p in inputs if isinstance(pins[p], tuple)]
            if constants:
                raise PatchError(f"patch: {name} has a constant input, which is not handled")
            if missing:
                stack.extend(missing)
                continue
            outputs = [p for p in self.new.library.outputs(master) if p in pins]
            if len(outputs) != 1:
                raise PatchError(f"patch: {name} ({master}) drives {len(outputs)} nets")
            output = self.new_net()
            cell = self.fresh("cell")
            self.cells.append((cell, master))
            connections = " ".join(f"{p} {self.created[pins[p]]}" for p in inputs)
            self.lines.append(f"cell {cell} {master} {connections} {outputs[0]} {output}")
            self.created[current] = output
            stack.pop()
        return self.created[net]

    def flop_output(self, name, net):
        master, pins = self.new.netlist.instances[name]
        output = self.new_net(net)
        self.flops.append(name)
        self.pending_flops.append((name, master, pins, net, output))
        return output

    def new_register_readers(self):
        """Data pins of the new netlist's registers and macros that new registers reach through logic."""
        work = []
        for name, kind in self.new.kind.items():
            if kind == "register" and name not in self.old.kind:
                master, pins = self.new.netlist.instances[name]
                work += [pins[p] for p in self.new.library.outputs(master) if p in pins and not isinstance(pins[p], tuple)]
        found = [(name, pin) for _, name, pin in readers(self.new, work)
                 if name != "port" and self.new.kind[name] in ("register", "blackbox") and pin in data_pins(self.new, name)]
        return sorted(set(found))

    def run(self):
        self.pending_flops = []
        changed = []
        report = []

        # PAIRED REGISTERS AND MACROS
        for name in sorted(self.old.kind):
            kind = self.old.kind[name]
            if kind == "register" and name not in self.new.kind:
                continue
            if kind == "blackbox" and name not in self.new.kind \
                    and not any(fnmatch.fnmatchcase(name, pattern) for pattern in self.inserted):
                raise PatchError(f"patch: {name} of the layout has no pair in the new netlist")
        for name in sorted(self.new.kind):
            kind = self.new.kind[name]
            if kind not in ("register", "blackbox"):
                continue
            if name not in self.old.kind:
                if kind == "register":
                    master, pins = self.new.netlist.instances[name]
                    for pin in self.new.library.outputs(master):
                        if pin in pins and not isinstance(pins[pin], tuple):
                            self.resolve(pins[pin])
                    continue
                raise PatchError(f"patch: {name} of the new netlist has no pair in the layout")
            if self.old.kind[name] != kind:
                raise PatchError(f"patch: {name} is a {self.old.kind[name]} in the layout and a {kind} in the new netlist")
            new_pins = self.new.netlist.instances[name][1]
            old_pins = self.old.netlist.instances[name][1]
            if kind == "register":
                master = self.new.netlist.instances[name][0]
                for pin in self.new.library.clock_pins(master):
                    old_root = self.old.clock_root(old_pins.get(pin))
                    new_root = self.new.clock_root(new_pins.get(pin))
                    if old_root != new_root:
                        raise PatchError(f"patch: {name} is clocked from {old_root} in the layout and {new_root} in the new netlist")
            for pin in data_pins(self.new, name):
                if pin not in old_pins:
                    raise PatchError(f"patch: {name}/{pin} is not connected in the layout")
                if np.array_equal(self.old.value(old_pins[pin]), self.new.value(new_pins[pin])):
                    continue
                changed.append((name, pin, old_pins[pin], new_pins[pin]))

        # READERS OF NEW REGISTERS
        # A paired register whose data reads a new register has changed, even
        # where the random vectors rarely reach it (a read behind an address
        # decode).
        seen = {(name, pin) for name, pin, _, _ in changed}
        for name, pin in self.new_register_readers():
            if (name, pin) in seen or name not in self.old.kind:
                continue
            old_pins = self.old.netlist.instances[name][1]
            if pin not in old_pins:
                raise PatchError(f"patch: {name}/{pin} is not connected in the layout")
            changed.append((name, pin, old_pins[pin], self.new.netlist.instances[name][1][pin]))
            seen.add((name, pin))

        # OUTPUT PORTS
        ports = []
        for port in self.new.netlist.outputs:
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in self.inserted):
                continue
            if port not in self.old.netlist.outputs:
                raise PatchError(f"patch: output {port} is not in the layout")
            if not np.array_equal(self.old.value(port), self.new.value(port)):
                ports.append(port)
        if set(self.new.netlist.inputs) != set(self.old.netlist.inputs):
            raise PatchError("patch: the input ports differ")

        # SOURCE REWIRES
        # Where moving one gate input of the layout from a source cell to
        # another gives the new value, the patch moves that input alone.
        removed_loads = defaultdict(int)
        moved_pins = set()
        remaining = []
        differing = {(name, pin) for name, pin, old_net, new_net in changed
                     if not np.array_equal(self.old.value(old_net), self.new.value(new_net))}
        for name, pin, old_net, new_net in changed:
            if (name, pin) in differing and np.array_equal(self.old.value(old_net), self.new.value(new_net)):
                continue
            rewire = self.source_rewire(old_net, self.new.value(new_net))
            if rewire is None:
                remaining.append((name, pin, old_net, new_net))
                continue
            gate, gate_pin, before, after = rewire
            self.lines.append(f"connect {gate} {gate_pin} {after}")
            moved_pins.add((gate, gate_pin))
            removed_loads[before] += 1
            self.extra_loads[after] += 1
            self.rewired += 1
            report.append(f"changed {name}/{pin} by moving {gate}/{gate_pin} from {before} to {after}")
        changed = remaining

        # CONES
        for name, pin, old_net, new_net in changed:
            target = self.resolve(new_net)
            self.lines.append(f"connect {name} {pin} {target}")
            moved_pins.add((name, pin))
            removed_loads[old_net] += 1
            report.append(f"changed {name}/{pin}")
        for port in ports:
            target = self.resolve(port)
            self.lines.append(f"drive {port} {target}")
            moved_pins.add(("port", port))
            report.append(f"changed output {port}")

        # NEW FLOPS
        # Each gets the scan twin in the layout; its clock root names the
        # tree it must join.
        while self.pending_flops:
            name, master, pins, net, output = self.pending_flops.pop(0)
            clock = self.new.library.clock_pins(master)
            if len(clock) != 1:
                raise PatchError(f"patch: {name} has {len(clock)} clock pins")
            root = self.new.clock_root(pins[clock[0]])
            if root is None:
                raise PatchError(f"patch: the clock of new register {name} has no root")
            connections = []
            for pin in data_pins(self.new, name):
                connections.append(f"{pin} {self.resolve(pins[pin])}")
            q_pin = self.new.driver[net][1]
            for pin, other in pins.items():
                if other == net:
                    continue
                if self.new.library.cells[master]["pins"][pin_base(pin)]["direction"] == "output" \
                        and self.new.loads.get(other):
                    raise PatchError(f"patch: new register {name} uses its output {pin}, which is not handled")
            self.lines.append(f"flop {name} {master} {clock[0]} {root} {' '.join(connections)} {q_pin} {output}")
            report.append(f"new register {name} on {root}")

        # REMOVED REGISTERS
        # A layout register that the new netlist no longer has goes, and its
        # scan successor takes its scan input, so that the chain stays whole.
        functional = []
        for name in self.removed:
            master, pins = self.old.netlist.instances[name]
            scan_in = pins.get("SCD")
            if scan_in is None or isinstance(scan_in, tuple):
                raise PatchError(f"patch: register {name} of the layout has no pair in the new netlist and no scan input")
            for pin in data_pins(self.old, name):
                if pin in pins and not isinstance(pins[pin], tuple):
                    removed_loads[pins[pin]] += 1
            for pin in self.old.library.outputs(master):
                net = pins.get(pin)
                if net is None or isinstance(net, tuple):
                    continue
                for load, load_pin in self.old.loads.get(net, []):
                    if not self.scan_load(load, load_pin):
                        functional.append((name, load, load_pin))
                    elif self.reaches_kept_scan(load, load_pin):
                        source = self.scan_source(scan_in)
                        self.lines.append(f"connect {load} {load_pin} {source}")
                        self.extra_loads[source] += 1
                        report.append(f"removed register {name}, {load}/{load_pin} now takes the scan input {source}")

        # DEAD CELLS
        # A layout cell whose outputs no longer reach a load is removed, and
        # with it the diodes on its nets.
        loads = {net: len(items) for net, items in self.old.loads.items()}
        for net, count in removed_loads.items():
            loads[net] = loads.get(net, 0) - count
        for net, count in self.extra_loads.items():
            loads[net] = loads.get(net, 0) + count
        deleted = set()
        work = [net for net in removed_loads if loads.get(net, 0) <= 0]
        passive_on = defaultdict(list)
        for name, kind in self.old.kind.items():
            if kind == "passive":
                for pin, net in self.old.netlist.instances[name][1].items():
                    if not isinstance(net, tuple):
                        passive_on[net].append(name)
        while work:
            net = work.pop()
            driver = self.old.driver.get(net)
            if driver is None or driver[0] == "port" or driver[0] in deleted:
                continue
            name = driver[0]
            if self.old.kind[name] != "comb":
                continue
            master, pins = self.old.netlist.instances[name]
            outputs = [pins[p] for p in self.old.library.outputs(master) if p in pins]
            if any(loads.get(output, 0) > 0 for output in outputs):
                continue
            deleted.add(name)
            for output in outputs:
                deleted.update(passive_on.get(output, []))
            for pin in self.old.library.inputs(master):
                if pin in pins and not isinstance(pins[pin], tuple):
                    loads[pins[pin]] -= 1
                    if loads[pins[pin]] <= 0:
                        work.append(pins[pin])
        for name in self.removed:
            master, pins = self.old.netlist.instances[name]
            for pin in self.old.library.outputs(master):
                deleted.update(passive_on.get(pins.get(pin), []))
        for register, load, load_pin in functional:
            if load not in deleted and load not in self.removed and (load, load_pin) not in moved_pins:
                raise PatchError(f"patch: register {register} of the layout has no pair in the new netlist, and {load}/{load_pin} still reads it")
        deleted.update(self.removed)
        for name in sorted(deleted):
            self.lines.append(f"delete {name}")

        self.summary = {
            "changed_pins": len(changed),
            "changed_outputs": len(ports),
            "new_cells": len(self.cells),
            "new_registers": len(self.flops),
            "reused_nets": self.reuse_count["direct"],
            "inverted_nets": self.reuse_count["complement"],
            "rare_nets_copied": self.weak,
            "deleted_cells": len(deleted),
            "removed_registers": len(self.removed),
            "source_rewires": self.rewired,
        }
        return report

    def scan_load(self, name, pin):
        """A load that serves a scan chain alone: a scan input, an inserted cell or port, or a buffer in front of them."""
        if name == "port":
            return any(fnmatch.fnmatchcase(pin, pattern) for pattern in self.inserted)
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in self.inserted):
            return True
        kind = self.old.kind[name]
        if kind == "register":
            return pin == "SCD"
        if kind != "comb" or not self.is_buffer(name):
            return False
        loads = self.old.loads.get(self.buffer_output(name), [])
        return bool(loads) and all(self.scan_load(other, other_pin) for other, other_pin in loads)

    def is_buffer(self, name):
        master, pins = self.old.netlist.instances[name]
        inputs = [p for p in self.old.library.inputs(master) if p in pins]
        outputs = [p for p in self.old.library.outputs(master) if p in pins]
        if len(inputs) != 1 or len(outputs) != 1:
            return False
        names, _, text = self.old.library.function(master, outputs[0])
        return text.strip("() ") == names[0]

    def buffer_output(self, name):
        master, pins = self.old.netlist.instances[name]
        return pins[self.old.library.outputs(master)[0]]

    def reaches_kept_scan(self, name, pin):
        """A scan load that leads to a scan input of a register that stays, or to an inserted cell or port."""
        if name == "port" or self.old.kind[name] != "comb":
            return name not in self.removed
        return any(self.reaches_kept_scan(other, other_pin) for other, other_pin in self.old.loads.get(self.buffer_output(name), []))

    def scan_source(self, net):
        """The scan net that a removed register's successor takes, past every removed register and its chain buffers before it."""
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.old.driver.get(net)
            if driver is None or driver[0] == "port":
                return net
            name = driver[0]
            if name in self.removed:
                net = self.old.netlist.instances[name][1]["SCD"]
                continue
            loads = self.old.loads.get(net, [])
            if self.old.kind[name] == "comb" and self.is_buffer(name) and loads \
                    and all(load in self.removed and load_pin == "SCD" for load, load_pin in loads):
                master, pins = self.old.netlist.instances[name]
                net = pins[self.old.library.inputs(master)[0]]
                continue
            return net
        raise PatchError(f"patch: the scan chain loops through {net}")

    def source_rewire(self, net, wanted, depth=12):
        """A gate input of the layout that, moved to another source cell's net, gives the wanted value at net.

        The move is applied to the layout's netlist, and is taken only where
        every paired register and macro that the gate reaches gets the new
        netlist's value.
        """
        sources = sorted(n for n, (name, _) in self.old.driver.items() if name != "port" and self.old.kind[name] == "source")
        if not sources:
            return None
        cone = []
        seen = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                if isinstance(current, tuple) or current in seen:
                    continue
                seen.add(current)
                driver = self.old.driver.get(current)
                if driver is None or driver[0] == "port" or self.old.kind[driver[0]] != "comb":
                    continue
                cone.append(driver[0])
                master, pins = self.old.netlist.instances[driver[0]]
                following += [pins[p] for p in self.old.library.inputs(master) if p in pins]
            frontier = following
        for gate in cone:
            master, pins = self.old.netlist.instances[gate]
            for gate_pin in self.old.library.inputs(master):
                before = pins.get(gate_pin)
                if before not in sources:
                    continue
                for after in sources:
                    if after == before:
                        continue
                    pins[gate_pin] = after
                    self.old.values = {}
                    if np.array_equal(self.old.value(net), wanted) and self.readers_agree(gate):
                        self.refresh_table(gate)
                        return gate, gate_pin, before, after
                    pins[gate_pin] = before
                    self.old.values = {}
        return None

    def refresh_table(self, gate):
        """The table takes the values that a rewired gate and the logic behind it now carry."""
        master, pins = self.old.netlist.instances[gate]
        work = [pins[p] for p in self.old.library.outputs(master) if p in pins]
        stale = set()
        while work:
            net = work.pop()
            if isinstance(net, tuple) or net in stale:
                continue
            stale.add(net)
            for name, pin in self.old.loads.get(net, []):
                if name != "port" and self.old.kind[name] == "comb":
                    master, pins = self.old.netlist.instances[name]
                    work += [pins[p] for p in self.old.library.outputs(master) if p in pins]
        full = self.old.ones.tobytes()
        empty = self.old.zeros.tobytes()
        for net in stale:
            signature = self.table_key.pop(net, None)
            if signature is not None:
                self.table[signature].remove(net)
            signature = self.old.value(net).tobytes()
            if signature in (full, empty) or self.is_clock(self.old, net):
                continue
            nets = self.table.setdefault(signature, [])
            nets.append(net)
            nets.sort(key=lambda item: self.preference(item))
            self.table_key[net] = signature

    def readers_agree(self, gate):
        """Every paired register and macro input that the gate reaches has the new netlist's value."""
        master, pins = self.old.netlist.instances[gate]
        for net, name, pin in readers(self.old, [pins[p] for p in self.old.library.outputs(master) if p in pins]):
            if name == "port":
                if not np.array_equal(self.old.value(net), self.new.value(net)):
                    return False
            elif self.old.kind[name] in ("register", "blackbox"):
                if name not in self.new.netlist.instances:
                    return False
                new_net = self.new.netlist.instances[name][1].get(pin)
                if new_net is None or not np.array_equal(self.old.value(net), self.new.value(new_net)):
                    return False
        return True


def pair_renamed_registers(layout, synthesis, library):
    """Gives a register of the new netlist the layout's name where only the kind suffix differs.

    Synthesis names a register by its RTL name and the kind of flop that it
    inferred (row_x[0]$_SDFFE_PP0P_), and a change elsewhere can alter the
    kind alone. Such a register keeps the layout's name, so that the two are
    compared as one.
    """
    def registers(netlist):
        return {name for name, (master, _) in netlist.instances.items() if library.kind(master) == "register"}

    old = registers(layout)
    new = registers(synthesis)
    lonely_old = defaultdict(list)
    for name in old - new:
        lonely_old[name.split("$")[0]].append(name)
    lonely_new = defaultdict(list)
    for name in new - old:
        lonely_new[name.split("$")[0]].append(name)
    lines = []
    for base, names in sorted(lonely_new.items()):
        if len(names) != 1 or len(lonely_old.get(base, [])) != 1:
            continue
        target = lonely_old[base][0]
        synthesis.instances[target] = synthesis.instances.pop(names[0])
        lines.append(f"renamed {names[0]} to {target}")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the start database")
    parser.add_argument("--synthesis", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--inverter", default="sg13g2_inv_1")
    parser.add_argument("--inserted", action="append", default=[],
                        help="pattern of latches, macros and output ports that the layout adds or rewires, such as scan lockups")
    parser.add_argument("--hold", action="append", default=[], help="input port held at a value, such as scan_en=0")
    parser.add_argument("--words", type=int, default=64, help="64-bit words of random vectors per net")
    parser.add_argument("--max-fanout", type=int, default=8, help="loads of a reused net, where the gate can be copied instead")
    parser.add_argument("--min-activity", type=int, default=64,
                        help="vectors that must set and clear a net before it is matched, where the gate can be copied instead")
    parser.add_argument("--source-cells", action="append", default=[],
                        help="pattern of cells, such as tie cells of a revision code, whose outputs count as values of their own")
    parser.add_argument("--rare-words", type=int, default=0,
                        help="64-bit words of further vectors drawn where a register's change is rare")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    try:
        library = Library(args.lib)
        if library.kind(args.inverter) != "comb":
            raise PatchError(f"library: {args.inverter} is no inverter")
        names, _, text = library.function(args.inverter, library.outputs(args.inverter)[0])
        if len(names) != 1 or text.replace(" ", "") not in (f"!({names[0]})", f"!{names[0]}", f"{names[0]}'"):
            raise PatchError(f"library: {args.inverter} computes '{text}', not an inversion")
        held = {}
        for item in args.hold:
            port, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise PatchError(f"arguments: --hold {item} must give 0 or 1")
            held[port] = int(value)
        layout = Netlist(args.layout)
        synthesis = Netlist(args.synthesis)
        for line in pair_renamed_registers(layout, synthesis, library):
            print(line)
        old = Design(layout, library, args.words, held, args.source_cells)
        new = Design(synthesis, library, args.words, held, args.source_cells)
        if args.rare_words:
            rare, count = rare_vectors(old, new, args.rare_words, args.min_activity)
            print(f"rare_changes {count}")
            if rare:
                old = Design(layout, library, args.words, held, args.source_cells, rare)
                new = Design(synthesis, library, args.words, held, args.source_cells, rare)
        for name, kind in new.kind.items():
            if kind == "source" and old.kind.get(name) != "source":
                raise PatchError(f"patch: source cell {name} of the new netlist is not in the layout")
        for port in held:
            if port not in old.netlist.inputs or port not in new.netlist.inputs:
                raise PatchError(f"arguments: held port {port} is not an input of both netlists")
        patcher = Patcher(old, new, args.prefix, args.inverter, args.inserted, args.max_fanout, args.min_activity)
        report = patcher.run()
    except PatchError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as file:
        file.write("\n".join(patcher.lines) + "\n")
    for line in report:
        print(line)
    for key, value in patcher.summary.items():
        print(f"{key} {value}")
    masters = defaultdict(int)
    for _, master in patcher.cells:
        masters[master] += 1
    for master in sorted(masters):
        print(f"new_cell {master} {masters[master]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
