#!/usr/bin/env python3
"""Share of flip-flops clocked through an ICG cell in a flat ASAP7 gate-level netlist (target: at least 90%)."""

import argparse
import re
import sys
import tempfile
from bisect import bisect_left
from collections import Counter
from pathlib import Path

TARGET_PERCENT = 90.0

FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
TIE_HIGH = re.compile(r"^TIEHI")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};:,.=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


class Netlist:
    """The one module of a flat netlist: instances with their pin connections, bit by bit."""

    def __init__(self, path):
        self.module = None
        self.ended = False
        self.ranges = {}
        self.inputs = set()
        self.cells = {}
        self.pins = {}
        self.aliases = {}
        self._read(Path(path).read_text())

    # tokens and statements
    def _read(self, text):
        newlines = [m.start() for m in re.finditer("\n", text)]
        statement = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                line = 1 + bisect_left(newlines, match.start())
                raise NetlistError(f"line {line}: unreadable text {match.group()!r}")
            value = match.group()
            if kind == "escaped":
                value = _net_name(value)
            statement.append((kind, value, match.start()))
            if value == ";" and kind == "symbol" or value == "endmodule" and kind == "name":
                try:
                    self._statement(statement)
                except (NetlistError, IndexError, KeyError, ValueError) as error:
                    line = 1 + bisect_left(newlines, statement[0][2])
                    raise NetlistError(f"line {line}: unreadable statement ({error})") from None
                statement = []
        if statement or not self.ended:
            raise NetlistError("the file ends inside the module")

    def _statement(self, tokens):
        words = [value for _, value, _ in tokens]
        head = words[0]
        if head == "module":
            if self.module is not None:
                raise NetlistError(f"a second module {words[1]}; the check reads a flat netlist")
            self.module = words[1]
        elif self.module is None or self.ended:
            raise NetlistError("a statement outside a module")
        elif head == "endmodule":
            self.ended = True
        elif head in DECLARATIONS:
            self._declaration(words)
        elif head == "assign":
            self._assign(words[1:-1])
        elif tokens[0][0] in ("name", "escaped"):
            self._instance(words)
        else:
            raise NetlistError(f"unexpected statement {' '.join(words[:6])}")

    def _declaration(self, words):
        position = 1
        if words[position] == "signed":
            position += 1
        bounds = None
        if words[position] == "[":
            if words[position + 2] != ":" or words[position + 4] != "]":
                raise NetlistError("unreadable range")
            bounds = (int(words[position + 1]), int(words[position + 3]))
            position += 5
        names = words[position:-1]
        if names[1::2] != [","] * (len(names) // 2):
            raise NetlistError(f"unreadable declaration {' '.join(words[:8])}")
        for name in names[0::2]:
            if bounds is not None:
                self.ranges[name] = bounds
            if words[0] == "input":
                self.inputs.update(self._bits([name]))

    def _assign(self, words):
        equals = words.index("=")
        target = self._bits(words[:equals])
        source = self._bits(words[equals + 1:])
        if len(target) != len(source):
            raise NetlistError("assign with unequal widths")
        for net, driver in zip(target, source):
            self.aliases[net] = driver

    def _instance(self, words):
        cell, instance = words[0], words[1]
        if words[1] == "#":
            raise NetlistError(f"parameters on an instance of {cell}")
        if words[2] != "(" or words[-2] != ")":
            raise NetlistError(f"unreadable instance {instance} of {cell}")
        body = words[3:-2]
        connections = {}
        position = 0
        while position < len(body):
            if body[position] != "." or body[position + 2] != "(":
                raise NetlistError(f"instance {instance}: only named connections are read")
            depth = 1
            end = position + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                end += 1
            connections[body[position + 1]] = self._bits(body[position + 3:end - 1])
            position = end
            if position < len(body):
                if body[position] != ",":
                    raise NetlistError(f"instance {instance}: unreadable connection list")
                position += 1
        if instance in self.cells:
            raise NetlistError(f"instance {instance} twice")
        self.cells[instance] = cell
        self.pins[instance] = connections

    # expressions to lists of bits, most significant first
    def _bits(self, words):
        bits, position = self._expression(words, 0)
        if position != len(words):
            raise NetlistError(f"unreadable expression {' '.join(words)}")
        return bits

    def _expression(self, words, position):
        if position == len(words):
            return [], position
        word = words[position]
        if word == "{":
            bits = []
            position += 1
            if re.fullmatch(r"\d+", words[position]) and words[position + 1] == "{":
                count = int(words[position])
                inner, position = self._expression(words, position + 1)
                return inner * count, position + 1
            while True:
                part, position = self._expression(words, position)
                bits += part
                if words[position] == "}":
                    return bits, position + 1
                if words[position] != ",":
                    raise NetlistError("unreadable concatenation")
                position += 1
        if "'" in word:
            size, value = word.split("'")
            width = int(size) if size else 32
            value = re.sub(r"[\s_]", "", value.lstrip("sS"))
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            if re.search(r"[xXzZ?]", value):
                number = "x" * width
            else:
                number = bin(int(value[1:], base))[2:].zfill(width)[-width:]
            return [f"1'b{digit}" for digit in number], position + 1
        if re.fullmatch(r"\d+", word):
            return [f"1'b{digit}" for digit in bin(int(word))[2:].zfill(32)], position + 1
        if position + 1 < len(words) and words[position + 1] == "[":
            if words[position + 3] == "]":
                return [f"{word}[{int(words[position + 2])}]"], position + 4
            if words[position + 3] == ":" and words[position + 5] == "]":
                return _range_bits(word, int(words[position + 2]), int(words[position + 4])), position + 6
            raise NetlistError(f"unreadable select on {word}")
        if word in self.ranges:
            return _range_bits(word, *self.ranges[word]), position + 1
        return [word], position + 1


def _net_name(escaped):
    name = escaped[1:]
    return name if SIMPLE_NAME.match(name) else "\\" + name


def shown(name):
    return name[1:] if name.startswith("\\") else name


def _range_bits(name, first, last):
    step = -1 if first >= last else 1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


# clock sources
def drivers(netlist):
    driven = {}
    for instance, connections in netlist.pins.items():
        for pin, bits in connections.items():
            if pin in OUTPUT_PINS:
                for net in bits:
                    driven[net] = (instance, pin)
    return driven


def clock_source(netlist, driven, net):
    """Walk back from a clock pin through buffers, inverters and assigns; says what starts the path."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in netlist.inputs:
            return None, f"port {shown(net)}"
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if net.startswith("1'b"):
            return None, f"constant {net}"
        if net not in driven:
            return None, f"undriven net {shown(net)}"
        instance, pin = driven[net]
        cell = netlist.cells[instance]
        if CLOCK_GATE.match(cell) and pin == "GCLK":
            return instance, None
        if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "Y":
            source = netlist.pins[instance].get("A")
            if not source:
                return None, f"{cell} {shown(instance)} with no input"
            net = source[0]
            continue
        return None, f"{cell} {shown(instance)}"
    return None, f"loop at {shown(net)}"


def tied_high(netlist, driven, instance):
    enable = netlist.pins[instance].get("ENA", ["1'b0"])[0]
    while enable in netlist.aliases:
        enable = netlist.aliases[enable]
    if enable == "1'b1":
        return True
    return enable in driven and TIE_HIGH.match(netlist.cells[driven[enable][0]]) is not None


def report(path):
    print(f"reading {path}")
    try:
        netlist = Netlist(path)
    except (OSError, NetlistError) as error:
        print(f"FAIL: gating_share: cannot read {path}: {error}")
        return 1
    driven = drivers(netlist)

    flops = sorted(instance for instance, cell in netlist.cells.items() if FLOP.match(cell))
    gates = [instance for instance, cell in netlist.cells.items() if CLOCK_GATE.match(cell)]
    buffers = sum(1 for cell in netlist.cells.values() if BUFFER.match(cell) or INVERTER.match(cell))
    print(f"module {netlist.module}: {len(netlist.cells)} instances, {len(flops)} flip-flops, "
          f"{len(gates)} ICG cells, {buffers} buffers and inverters")
    if not flops:
        print("FAIL: gating_share: no flip-flops found")
        return 1

    # each flop's clock path
    tied = {instance for instance in gates if tied_high(netlist, driven, instance)}
    gated = Counter()
    reached = set()
    ungated = {}
    for flop in flops:
        clock = netlist.pins[flop].get("CLK")
        if not clock:
            ungated[flop] = "no clock connection"
            continue
        gate, source = clock_source(netlist, driven, clock[0])
        reached.add(gate)
        if gate in tied:
            ungated[flop] = f"ICG {shown(gate)} with its enable tied high"
        elif gate is not None:
            gated[gate] += 1
        else:
            ungated[flop] = source

    share = 100.0 * sum(gated.values()) / len(flops)
    print(f"gated flip-flops: {sum(gated.values())} of {len(flops)} behind {len(gated)} ICG cells")
    for gate in sorted(set(gates) - reached):
        print(f"  ICG {shown(gate)} clocks no flip-flop")
    print(f"ungated flip-flops: {len(ungated)}")
    for source, count in Counter(ungated.values()).most_common():
        print(f"  {count} clocked from {source}")
    for flop in sorted(ungated):
        print(f"  ungated {shown(flop)} ({netlist.cells[flop]}): {ungated[flop]}")

    verdict = "PASS" if share >= TARGET_PERCENT else "FAIL"
    print(f"{verdict}: gating_share: {share:.1f}% of flip-flops behind clock gates, target at least {TARGET_PERCENT:.0f}%")
    return 0 if verdict == "PASS" else 1


# A failing case: clock tree buffers and escaped names as after CTS, and 4 of 12 flops ungated
EXAMPLE = r"""
module example (core_clk, enable, data, out);
  input core_clk;
  input [1:0] enable;
  input data;
  output [11:0] out;
  wire clknet_0_core_clk;
  wire \u_gate_a.gated_clk ;
  wire \u_gate_b[1].gated_clk ;
  wire clknet_1_0_leaf;
  wire inverted;
  wire restored;
  wire lane_clock;
  wire tied_clock;
  wire anded_clock;
  wire one;
  BUFx4_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk), .Y(clknet_0_core_clk));
  ICGx1_ASAP7_75t_R \u_gate_a.u_icg  (.CLK(clknet_0_core_clk), .ENA(enable[0]), .SE(1'b0), .GCLK(\u_gate_a.gated_clk ));
  BUFx4_ASAP7_75t_R clkbuf_1_0 (.A(\u_gate_a.gated_clk ), .Y(clknet_1_0_leaf));
  assign lane_clock = clknet_1_0_leaf;
  DFFHQNx1_ASAP7_75t_R \u_lane.stage[0]$_DFF_P_  (.CLK(lane_clock), .D(data), .QN(out[0]));
  DFFHQNx1_ASAP7_75t_R \u_lane.stage[1]$_DFF_P_  (.CLK(lane_clock), .D(data), .QN(out[1]));
  DFFHQNx1_ASAP7_75t_R \u_lane.stage[2]$_DFF_P_  (.CLK(clknet_1_0_leaf), .D(data), .QN(out[2]));
  SDFHx1_ASAP7_75t_R \u_lane.stage[3]$_DFF_P_  (.CLK(clknet_1_0_leaf), .D(data), .SI(1'b0), .SE(1'b0), .QN(out[3]));
  ICGx1_ASAP7_75t_R \u_gate_b[1].u_icg  (.CLK(clknet_0_core_clk), .ENA(enable[1]), .SE(1'b0), .GCLK(\u_gate_b[1].gated_clk ));
  INVx2_ASAP7_75t_R clkinv_0 (.A(\u_gate_b[1].gated_clk ), .Y(inverted));
  INVx2_ASAP7_75t_R clkinv_1 (.A(inverted), .Y(restored));
  DFFHQNx1_ASAP7_75t_R \u_regs.ctrl[0]  (.CLK(restored), .D(data), .QN(out[4]));
  DFFHQNx1_ASAP7_75t_R \u_regs.ctrl[1]  (.CLK(restored), .D(data), .QN(out[5]));
  DFFHQNx1_ASAP7_75t_R \u_regs.ctrl[2]  (.CLK(restored), .D(data), .QN(out[6]));
  DFFHQNx1_ASAP7_75t_R \u_regs.ctrl[3]  (.CLK(restored), .D(data), .QN(out[7]));
  DFFHQNx1_ASAP7_75t_R \u_reset.stage1  (.CLK(clknet_0_core_clk), .D(data), .QN(out[8]));
  DFFHQNx1_ASAP7_75t_R \u_reset.stage2  (.CLK(clknet_0_core_clk), .D(data), .QN(out[9]));
  TIEHIx1_ASAP7_75t_R tie_one (.H(one));
  ICGx1_ASAP7_75t_R u_gate_tied (.CLK(clknet_0_core_clk), .ENA(one), .SE(1'b0), .GCLK(tied_clock));
  DFFHQNx1_ASAP7_75t_R tied_register (.CLK(tied_clock), .D(data), .QN(out[10]));
  AND2x2_ASAP7_75t_R clock_and (.A(clknet_0_core_clk), .B(enable[0]), .Y(anded_clock));
  DFFHQNx1_ASAP7_75t_R and_register (.CLK(anded_clock), .D(data), .QN(out[11]));
  TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
"""


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="gate-level Verilog")
    parser.add_argument("--example", action="store_true",
                        help="run on a small built-in post-CTS netlist with 8 of 12 flops gated (must fail)")
    arguments = parser.parse_args()
    if arguments.example:
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "example_cts.v"
            path.write_text(EXAMPLE)
            sys.exit(report(path))
    if not arguments.netlist:
        parser.error("give a netlist, or --example")
    sys.exit(report(arguments.netlist))
