#!/usr/bin/env python3

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

from check_results import InputError, Results, fail_input

CHAINS = 8
CLOCKS = ("clk", "axi_clk")
HOLD = {"test_mode": 1, "rst_n": 1, "axi_rst_n": 1}
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"
PERIOD_NS = 40
# Bits shifted beyond the longest chain, so that every chain shows at least
# this much of each pattern.
MARGIN = 128
TIMEOUT_S = 900

# Cells of the IHP kit by their part in a chain. Pins not named as outputs
# here are inputs.
SCAN_FLOP = re.compile(r"sg13g2_sdf")
LATCH = re.compile(r"sg13g2_dl[hl]")
BUFFER = re.compile(r"sg13g2_(buf_|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}

TOKEN = re.compile(r"\\(\S+)|(//[^\n]*|/\*.*?\*/)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)",
                   re.S)


# NETLIST
# A flat gate-level netlist as the layout tools write it: ports, wires,
# cell instances with named connections, and assigns.
class Netlist:
    def __init__(self, path, top):
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")
        with open(path) as file:
            text = file.read()
        self.ports = {}
        self.cells = []
        self.alias = {}
        self.parse(text, top, path)
        self.sinks = defaultdict(list)
        for index, (_, _, pins) in enumerate(self.cells):
            for pin, net in pins.items():
                if net is not None and pin not in OUTPUT_PINS:
                    self.sinks[net].append((index, pin))

    def parse(self, text, top, path):
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, comment, word, constant, mark = match.groups()
            if comment is not None:
                continue
            tokens.append(escaped or word or constant or mark)
        position = 0
        while position < len(tokens) - 1 and not (tokens[position] == "module" and tokens[position + 1] == top):
            position += 1
        if position >= len(tokens) - 1:
            raise InputError(f"{path} has no module {top}")
        while tokens[position] != ";":
            position += 1
        position += 1

        statement = []
        for token in tokens[position:]:
            if token == "endmodule":
                break
            if token != ";":
                statement.append(token)
                continue
            self.statement(statement, path)
            statement = []
        else:
            raise InputError(f"{path}: module {top} has no endmodule")
        for index, (cell, name, pins) in enumerate(self.cells):
            self.cells[index] = (cell, name, {pin: self.net(net) for pin, net in pins.items()})

    def statement(self, words, path):
        if not words:
            return
        head = words[0]
        if head in ("input", "output", "inout"):
            width = 1
            rest = words[1:]
            if rest and rest[0] == "[":
                width = abs(int(rest[1]) - int(rest[3])) + 1
                rest = rest[5:]
            for name in rest:
                if name != ",":
                    self.ports[name] = (head, width)
        elif head in ("wire", "supply0", "supply1", "tri"):
            return
        elif head == "assign":
            equal = words.index("=")
            self.alias[self.reference(words[1:equal])] = self.reference(words[equal + 1:])
        else:
            self.instance(words, path)

    def instance(self, words, path):
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            raise InputError(f"{path}: unparsed statement: {' '.join(words[:8])}")
        cell, name = words[0], words[1]
        pins = {}
        body = words[3:-1]
        at = 0
        while at < len(body):
            if body[at] == ",":
                at += 1
                continue
            if body[at] != "." or body[at + 2] != "(":
                raise InputError(f"{path}: unparsed connection of {name}: {' '.join(body[at:at + 6])}")
            pin = body[at + 1]
            close = body.index(")", at + 3)
            pins[pin] = self.reference(body[at + 3:close]) if close > at + 3 else None
            at = close + 1
        self.cells.append((cell, name, pins))

    @staticmethod
    def reference(words):
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return f"{words[0]}[{words[2]}]"
        if len(words) == 1:
            if "'" in words[0]:
                return "constant:" + words[0]
            return words[0]
        return " ".join(words)

    def net(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net


# CHAIN TRACE
# A chain runs from a scan_in bit through the scan data pin of each flop to
# a scan_out bit. Buffers and delay cells pass the data on, inverters pass it
# on inverted, and a latch on the way holds it for the next clock.
def next_elements(netlist, net, parity, depth=0):
    found = []
    if net.startswith(SCAN_OUT + "["):
        found.append(("port", net, parity))
    if depth > 16:
        return found
    for index, pin in netlist.sinks.get(net, []):
        cell, _, pins = netlist.cells[index]
        if SCAN_FLOP.match(cell) and pin == "SCD":
            found.append(("flop", index, parity))
        elif LATCH.match(cell) and pin == "D":
            found.append(("latch", index, parity))
        elif BUFFER.match(cell) and pin == "A" and pins.get("X"):
            found.extend(next_elements(netlist, pins["X"], parity, depth + 1))
        elif INVERTER.match(cell) and pin == "A" and pins.get("Y"):
            found.extend(next_elements(netlist, pins["Y"], parity ^ 1, depth + 1))
    return found


def trace(netlist, k):
    net = f"{SCAN_IN}[{k}]"
    parity = 0
    flops = []
    latches = []
    visited = set()
    while True:
        found = next_elements(netlist, net, parity)
        if not found:
            where = f"after {netlist.cells[flops[-1][0]][1]}" if flops else f"at {net}"
            raise InputError(f"the scan data stops {where} (net {net} reaches no scan input)")
        if len(found) > 1:
            raise InputError(f"the scan data forks at net {net} into {len(found)} scan inputs")
        kind, target, parity = found[0]
        if kind == "port":
            if target != f"{SCAN_OUT}[{k}]":
                raise InputError(f"the chain ends at {target}, not at {SCAN_OUT}[{k}]")
            return flops, latches, parity
        if target in visited:
            raise InputError(f"the chain loops at {netlist.cells[target][1]}")
        visited.add(target)
        if kind == "flop":
            flops.append((target, parity))
        else:
            latches.append(target)
        net = netlist.cells[target][2].get("Q")
        if net is None:
            raise InputError(f"{netlist.cells[target][1]} drives nothing from Q")


# BENCH
def pattern(bits, seed):
    draw = random.Random(seed)
    return "".join(draw.choice("01") for _ in range(bits))


def literal(bits):
    # Bit n of the vector is character n of the pattern.
    return f"{len(bits)}'b{bits[::-1]}"


def display_states(label, width):
    return [f"    $display(\"SCAN {label} {k} %b\", state_{k});" for k in range(width)]


def write_bench(path, top, netlist, chains, flush, unload):
    width = netlist.ports[SCAN_IN][1]
    lines = ["`timescale 1ns/1ps", "module scan_tb;", "",
             "  logic scan_clock = 1'b0;",
             "  logic scan_enable = 1'b1;",
             f"  logic [{width - 1}:0] scan_data = '0;",
             f"  wire [{width - 1}:0] scan_result;",
             f"  logic [{len(flush[0])}:0] flush_out [{width}];",
             f"  logic [{len(unload[0])}:0] unload_out [{width}];", ""]

    connections = []
    for port, (direction, port_width) in sorted(netlist.ports.items()):
        if port in CLOCKS:
            connections.append(f".{port}(scan_clock)")
        elif port == SCAN_ENABLE:
            connections.append(f".{port}(scan_enable)")
        elif port == SCAN_IN:
            connections.append(f".{port}(scan_data)")
        elif port == SCAN_OUT:
            connections.append(f".{port}(scan_result)")
        elif port in HOLD:
            connections.append(f".{port}(1'b{HOLD[port]})")
        elif direction == "input":
            connections.append(f".{port}({port_width}'d0)")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"      {text}" for text in connections))
    lines.append("  );")
    lines.append("")

    # The state of each chain, its first flop in bit 0.
    for k, chain in enumerate(chains):
        flops = chain["flops"]
        refs = ", ".join(f"dut.\\{netlist.cells[index][1]} .Q" for index, _ in reversed(flops))
        lines.append(f"  wire [{len(flops) - 1}:0] state_{k} = {{{refs}}};")
    lines.append("")
    lines.append(f"  always #{PERIOD_NS // 2} scan_clock = ~scan_clock;")
    lines.append("")

    # Bit n of each pattern goes in before the shift clock's rising edge n + 1.
    for k in range(width):
        lines.append(f"  localparam logic [{len(flush[k]) - 1}:0] FLUSH_{k} = {literal(flush[k])};")
        lines.append(f"  localparam logic [{len(unload[k]) - 1}:0] UNLOAD_{k} = {literal(unload[k])};")
    lines.append("")

    lines += ["  initial begin"]
    lines += [f"    scan_data[{k}] = FLUSH_{k}[0];" for k in range(width)]
    lines += [f"    #{PERIOD_NS // 4};", f"    for (int k = 0; k < {width}; k++) flush_out[k][0] = scan_result[k];"]

    # SHIFT IN
    lines += [f"    for (int n = 1; n <= {len(flush[0])}; n++) begin",
              "      @(negedge scan_clock);"]
    for k in range(width):
        lines += [f"      flush_out[{k}][n] = scan_result[{k}];",
                  f"      if (n < {len(flush[0])}) scan_data[{k}] = FLUSH_{k}[n];"]
    lines += ["    end"]
    lines += display_states("loaded", width)

    # CAPTURE
    lines += ["    scan_enable = 1'b0;", "    @(posedge scan_clock);", "    #1;"]
    lines += display_states("captured", width)
    lines += ["    @(negedge scan_clock);", "    scan_enable = 1'b1;"]

    # SHIFT OUT
    lines += [f"    for (int n = 0; n <= {len(unload[0])}; n++) begin",
              "      if (n > 0) @(negedge scan_clock);"]
    for k in range(width):
        lines += [f"      unload_out[{k}][n] = scan_result[{k}];",
                  f"      if (n < {len(unload[0])}) scan_data[{k}] = UNLOAD_{k}[n];"]
    lines += ["    end"]
    for k in range(width):
        lines += [f"    $display(\"SCAN flush {k} %b\", flush_out[{k}]);",
                  f"    $display(\"SCAN unload {k} %b\", unload_out[{k}]);"]
    lines += ["    $display(\"SCAN end\");", "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


# JUDGEMENT
def flip(bit, parity):
    if bit in "01" and parity:
        return "1" if bit == "0" else "0"
    return bit


def shift_delay(shown, sent, parity):
    # Every shift count at which scan_out repeats the pattern sent in.
    expected = "".join(flip(bit, parity) for bit in sent)
    return [delay for delay in range(1, len(shown) - MARGIN // 2)
            if shown[delay:] == expected[:len(shown) - delay]]


def judge_chain(results, k, chain, netlist, flush, unload, shown):
    flops = chain["flops"]
    length = len(flops)
    total = chain["parity"]

    # Pattern through the whole chain
    out = shown["flush"][k][::-1]
    delays = shift_delay(out, flush, total)
    if delays == [length]:
        results.item(True, f"chain {k} flush", f"the pattern leaves {SCAN_OUT}[{k}] after exactly {length} shifts "
                                               f"(database {length})")
    elif delays:
        results.item(False, f"chain {k} flush", f"the pattern leaves after {delays[0]} shifts (database {length})")
    else:
        first = next((n for n in range(length, len(out)) if out[n] != flip(flush[n - length], total)), None)
        results.item(False, f"chain {k} flush",
                     f"no shift count repeats the pattern; after {length} shifts (database) it differs first at "
                     f"shift {first}, where {SCAN_OUT}[{k}] shows {out[first] if first is not None else '?'}")

    # Each flop holds its bit
    state = shown["loaded"][k][::-1]
    wrong = [i for i, (_, parity) in enumerate(flops) if state[i] != flip(flush[len(flush) - 1 - i], parity)]
    if wrong:
        i = wrong[0]
        results.item(False, f"chain {k} load", f"{len(wrong)} of {length} flops hold the wrong bit, first flop {i} "
                                               f"{netlist.cells[flops[i][0]][1]} ({state[i]})")
    else:
        results.item(True, f"chain {k} load", f"all {length} flops hold their bit of the pattern in the database's order")

    # Captured state and the next pattern
    captured = shown["captured"][k][::-1]
    out = shown["unload"][k][::-1]
    expected = [flip(captured[length - 1 - n], total ^ flops[length - 1 - n][1]) for n in range(length)]
    expected += [flip(bit, total) for bit in unload[:len(out) - length]]
    first = next((n for n in range(len(out)) if out[n] != expected[n]), None)
    unknown = sum(1 for bit in captured if bit not in "01")
    if first is None:
        results.item(True, f"chain {k} unload", f"the {length} captured bits ({unknown} unknown) leave in chain order, "
                                                f"then the next pattern")
    else:
        results.item(False, f"chain {k} unload", f"shift {first} shows {out[first]} where {expected[first]} was due")


def main():
    parser = argparse.ArgumentParser(
        description="Scan shift simulation of every chain of a netlist. The simulator's command line follows --.")
    parser.add_argument("--netlist", required=True, help="gate-level netlist written from the database")
    parser.add_argument("--top", default="cherkasy_reg", help="top module")
    parser.add_argument("--chains", type=int, default=CHAINS, help="number of chains")
    parser.add_argument("--record", help="the chains as the stitch recorded them (JSON)")
    parser.add_argument("--work", required=True, help="folder for the bench and the log")
    parser.add_argument("--timeout", type=int, default=TIMEOUT_S, help="seconds the simulation may take")
    parser.add_argument("simulator", nargs=argparse.REMAINDER, help="-- then the simulator's command")
    args = parser.parse_args()
    command = args.simulator[1:] if args.simulator[:1] == ["--"] else args.simulator

    results = Results()
    if not command:
        fail_input(results, "no simulator command after --")
    try:
        netlist = Netlist(args.netlist, args.top)
        for port in (*CLOCKS, SCAN_ENABLE, SCAN_IN, SCAN_OUT, *HOLD):
            if port not in netlist.ports:
                raise InputError(f"{args.netlist}: {args.top} has no port {port}")
        record = None
        if args.record:
            if not os.path.isfile(args.record):
                raise InputError(f"{args.record} is missing")
            with open(args.record) as file:
                record = json.load(file)["chains"]
    except (InputError, ValueError, KeyError) as error:
        fail_input(results, str(error))

    # TRACE
    width = netlist.ports[SCAN_IN][1]
    results.item(width == args.chains and netlist.ports[SCAN_OUT][1] == args.chains, "chains",
                 f"{width} scan inputs and {netlist.ports[SCAN_OUT][1]} scan outputs (expected {args.chains})")
    chains = []
    for k in range(width):
        try:
            flops, latches, parity = trace(netlist, k)
            chains.append({"flops": flops, "latches": latches, "parity": parity})
            results.item(bool(flops), f"chain {k} trace",
                         f"{SCAN_IN}[{k}] reaches {SCAN_OUT}[{k}] through {len(flops)} flops and "
                         f"{len(latches)} lockup latches")
        except InputError as error:
            chains.append(None)
            results.item(False, f"chain {k} trace", str(error))
    if record is not None:
        results.item(len(record) == width, "record", f"the stitch record holds {len(record)} chains, the netlist {width}")
        for k, chain in enumerate(chains):
            if chain is None:
                continue
            names = [netlist.cells[index][1] for index, _ in chain["flops"]]
            recorded = record[k] if k < len(record) else None
            if recorded is None:
                results.item(False, f"chain {k} record", "the stitch record has no such chain")
                continue
            recorded_names = [name.replace("\\", "") for name in recorded["flops"]]
            same = recorded.get("length") == len(names) and recorded_names == names
            results.item(same, f"chain {k} record",
                         f"the stitch record gives {recorded.get('length')} flops, the netlist {len(names)}"
                         + ("" if same or recorded.get("length") != len(names) else ", in another order"))
    if any(chain is None or not chain["flops"] for chain in chains):
        results.note("the simulation needs every chain traced, so it did not run")
        return results.finish()

    # SIMULATION
    longest = max(len(chain["flops"]) for chain in chains)
    flush = [pattern(longest + MARGIN, 2 * k + 1) for k in range(width)]
    unload = [pattern(longest + MARGIN, 2 * k + 2) for k in range(width)]
    os.makedirs(args.work, exist_ok=True)
    bench = os.path.join(args.work, "scan_tb.sv")
    write_bench(bench, args.top, netlist, chains, flush, unload)
    log = os.path.join(args.work, "simulation.log")
    start = time.time()
    try:
        run = subprocess.run(command + [bench, args.netlist], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        results.item(False, "simulation", f"timed out after {args.timeout} s")
        return results.finish()
    except OSError as error:
        results.item(False, "simulation", f"could not start: {error}")
        return results.finish()
    with open(log, "w") as file:
        file.write(run.stdout)

    shown = {"flush": {}, "unload": {}, "loaded": {}, "captured": {}}
    ended = False
    unparsed = []
    for line in run.stdout.splitlines():
        words = line.split()
        if words == ["SCAN", "end"]:
            ended = True
        elif len(words) == 4 and words[0] == "SCAN" and words[1] in shown and words[2].isdigit():
            shown[words[1]][int(words[2])] = words[3].lower()
        elif line.strip():
            unparsed.append(line.strip())
    sizes = {"flush": len(flush[0]) + 1, "unload": len(unload[0]) + 1}
    complete = all(len(shown[kind]) == width for kind in shown) and all(
        len(shown[kind][k]) == sizes.get(kind, len(chains[k]["flops"]))
        for kind in shown for k in shown[kind] if k < width)
    ok = run.returncode == 0 and ended and complete and not unparsed
    text = f"exit code {run.returncode}, {time.time() - start:.0f} s"
    if unparsed:
        text += f", unparsed line: {unparsed[0]}"
    elif not ended or not complete:
        text += ", the bench did not finish or printed bits of the wrong count"
    results.item(ok, "simulation", f"{text}; log {log}")
    if not ok:
        return results.finish()

    for k, chain in enumerate(chains):
        judge_chain(results, k, chain, netlist, flush[k], unload[k], shown)
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
