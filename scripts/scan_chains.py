#!/usr/bin/env python3
"""Find the scan chains of a structural netlist and check that each one is whole and in stitched order."""

import argparse
import json
import os
import re
import sys
from collections import deque

RESULTS = "build/flow/results/ihp-sg13g2/ivtc/base"
KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
]
CHAINS = 9
REGISTER_CHAIN = 8
PASS_THROUGH = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def identifier(token):
    # An escaped name that needs no escape is the plain name.
    if token.startswith("\\") and PLAIN_NAME.match(token[1:]):
        return token[1:]
    return token


def shown(net):
    return net[1:] if net.startswith("\\") else net


# Cell models
def read_cell_models(paths):
    models = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"cell model {path} not found")
        words = tokens(path)
        position = 0
        while position < len(words):
            if words[position] != "module":
                position += 1
                continue
            name = words[position + 1]
            pins = {}
            body = []
            position += 2
            while words[position] != "endmodule":
                body.append(words[position])
                position += 1
            for index, word in enumerate(body):
                if word not in ("input", "output", "inout"):
                    continue
                width = 1
                cursor = index + 1
                if body[cursor] == "[":
                    width = abs(int(body[cursor + 1]) - int(body[cursor + 3])) + 1
                    cursor += 5
                while True:
                    pins[body[cursor]] = (word, width)
                    if body[cursor + 1] != ",":
                        break
                    cursor += 2
            flop = any(word.startswith("ihp_dff") for word in body)
            models[name] = {"pins": pins, "flop": flop}
    return models


# Structural netlist
class Netlist:
    def __init__(self, path, models):
        self.path = path
        self.models = models
        self.ports = {}
        self.declared = set()
        self.vectors = {}
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self.parse(tokens(path))

    def fail(self, statement, reason):
        text = " ".join(statement[:12])
        raise NetlistError(f"{self.path}: {reason} in '{text} ...'")

    def parse(self, words):
        statements = []
        current = []
        for word in words:
            if word == ";":
                statements.append(current)
                current = []
            elif word == "endmodule":
                if current:
                    self.fail(current, "unterminated statement")
                statements.append([word])
            else:
                current.append(word)
        if current:
            self.fail(current, "unterminated statement")
        modules = [s for s in statements if s and s[0] == "module"]
        if len(modules) != 1:
            raise NetlistError(f"{self.path}: {len(modules)} modules, one flat module expected")

        for statement in statements:
            keyword = statement[0]
            if keyword in ("module", "endmodule"):
                continue
            if keyword in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif keyword == "assign":
                self.assign(statement)
            else:
                self.instance(statement)

    def declare(self, statement):
        kind = statement[0]
        position = 1
        low = high = None
        if statement[position] == "[":
            if statement[position + 2] != ":" or statement[position + 4] != "]":
                self.fail(statement, "unreadable range")
            high, low = int(statement[position + 1]), int(statement[position + 3])
            position += 5
        names = [identifier(word) for word in statement[position:] if word != ","]
        if not names:
            self.fail(statement, "declaration without a name")
        for name in names:
            self.declared.add(name)
            if high is not None:
                self.vectors[name] = (high, low)
            if kind != "wire":
                self.ports[name] = kind
                for bit in self.expand_name(name):
                    if kind == "input":
                        self.driver[bit] = ("port", shown(bit))
                    else:
                        self.loads.setdefault(bit, []).append(("port", shown(bit)))

    def expand_name(self, name):
        if name not in self.vectors:
            return [name]
        high, low = self.vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self, words, statement):
        # Returns the bits of a connection, most significant first; None for a constant.
        if not words:
            return []
        if words[0] == "{":
            if words[-1] != "}":
                self.fail(statement, "unterminated concatenation")
            bits = []
            depth = 0
            part = []
            for word in words[1:-1]:
                if word in "{(":
                    depth += 1
                elif word in "})":
                    depth -= 1
                if word == "," and depth == 0:
                    bits += self.expression(part, statement)
                    part = []
                else:
                    part.append(word)
            return bits + self.expression(part, statement)
        if len(words) == 1 and re.match(r"\d+'", words[0]):
            size = int(words[0].split("'")[0])
            return [None] * size
        name = identifier(words[0])
        if len(words) == 1:
            if name.startswith("\\") or PLAIN_NAME.match(name):
                return self.expand_name(name)
        elif len(words) == 4 and words[1] == "[" and words[3] == "]":
            return [f"{name}[{int(words[2])}]"]
        elif len(words) == 6 and words[1] == "[" and words[3] == ":" and words[5] == "]":
            high, low = int(words[2]), int(words[4])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        self.fail(statement, f"unreadable connection {' '.join(words)}")

    def assign(self, statement):
        if "=" not in statement:
            self.fail(statement, "assignment without =")
        split = statement.index("=")
        left = self.expression(statement[1:split], statement)
        right = self.expression(statement[split + 1:], statement)
        if len(left) != len(right):
            self.fail(statement, "assignment of unequal widths")
        for target, source in zip(left, right):
            name = f"assign{len(self.cells)}"
            self.cells[name] = "assign"
            self.pins[name] = {"A": source, "X": target}
            self.connect(name, "X", target, "output", statement)
            self.connect(name, "A", source, "input", statement)

    def connect(self, cell, pin, net, direction, statement):
        if net is None:
            return
        if direction == "output":
            if net in self.driver:
                self.fail(statement, f"second driver on net {shown(net)}")
            self.driver[net] = (cell, pin)
        else:
            self.loads.setdefault(net, []).append((cell, pin))

    def instance(self, statement):
        kind = statement[0]
        if kind not in self.models:
            self.fail(statement, f"cell {kind} has no model")
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            self.fail(statement, "unreadable instance")
        name = identifier(statement[1])
        if name in self.cells:
            self.fail(statement, f"instance {shown(name)} declared twice")
        self.cells[name] = kind
        self.pins[name] = {}
        pins = self.models[kind]["pins"]
        body = statement[3:-1]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                self.fail(statement, "connection by order is not read")
            pin = body[position + 1]
            if pin not in pins:
                self.fail(statement, f"{kind} has no pin {pin}")
            depth = 0
            cursor = position + 2
            while True:
                if body[cursor] == "(":
                    depth += 1
                elif body[cursor] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                cursor += 1
            bits = self.expression(body[position + 3:cursor], statement)
            direction, width = pins[pin]
            if bits and len(bits) != width:
                self.fail(statement, f"pin {pin} is {width} bits wide, connection {len(bits)}")
            if width == 1:
                self.pins[name][pin] = bits[0] if bits else None
            for index, net in enumerate(bits):
                self.connect(name, pin if width == 1 else f"{pin}[{width - 1 - index}]", net, direction, statement)
            position = cursor + 1

    def passes(self, cell):
        return cell in self.cells and (self.cells[cell] == "assign" or PASS_THROUGH.match(self.cells[cell]))

    def forward(self, net):
        """Scan data pins and scan outputs that a net reaches through buffers and delay cells."""
        scan_data, ports = [], []
        queue = deque([net])
        seen = {net}
        while queue:
            current = queue.popleft()
            for cell, pin in self.loads.get(current, []):
                if cell == "port":
                    if pin.startswith("scan_out["):
                        ports.append(pin)
                elif pin == "SCD":
                    scan_data.append(cell)
                elif pin == "A" and self.passes(cell):
                    output = self.pins[cell]["X"]
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append(output)
        return scan_data, ports

    def backward(self, net):
        """The first driver of a net that is not a buffer or delay cell."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net not in self.driver:
                return ("undriven", shown(net))
            cell, pin = self.driver[net]
            if cell != "port" and self.passes(cell):
                net = self.pins[cell]["A"]
                continue
            return self.driver[net]
        return ("loop", shown(net)) if net is not None else ("constant", "")


# Chains
def clock_root(netlist, net, memo):
    trail = []
    root = None
    while root is None:
        if net in memo:
            root = memo[net]
            break
        trail.append(net)
        cell, pin = netlist.backward(net)
        if cell == "port":
            root = pin
        elif cell in netlist.cells and CLOCK_GATE.match(netlist.cells[cell]) and pin == "GCLK":
            net = netlist.pins[cell]["CLK"]
            if net is None or net in trail:
                root = f"clock gate {shown(cell)} without a clock"
        else:
            kind = netlist.cells.get(cell, cell)
            root = f"{kind} {shown(cell)}/{pin}"
    for visited in trail:
        memo[visited] = root
    return root


def describe_driver(netlist, net):
    if net is None:
        return "nothing"
    cell, pin = netlist.backward(net)
    if cell == "port":
        return f"port {pin}"
    if cell in ("undriven", "loop", "constant"):
        return f"{cell} net {pin}".rstrip()
    kind = netlist.cells[cell]
    role = ""
    if netlist.models[kind]["flop"] and "SCD" not in netlist.models[kind]["pins"]:
        role = "synchronizer first stage "
    return f"{role}{kind} {shown(cell)}/{pin}"


def find_chains(netlist):
    problems = []
    findings = []
    scan_flops = [cell for cell, kind in netlist.cells.items()
                  if kind != "assign" and "SCD" in netlist.models[kind]["pins"]]
    chain_of = {}
    chains = []
    if netlist.vectors.get("scan_in") != (CHAINS - 1, 0) or netlist.vectors.get("scan_out") != (CHAINS - 1, 0):
        problems.append(f"scan_in and scan_out are not both [{CHAINS - 1}:0]")

    for index in range(CHAINS):
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        flops = []
        chains.append({"chain": index, "flops": flops, "whole": False})
        if netlist.ports.get("scan_in") != "input" or scan_in not in netlist.driver:
            problems.append(f"chain {index}: no input port {scan_in}")
            continue
        net = scan_in
        previous = scan_in
        while True:
            scan_data, ports = netlist.forward(net)
            if len(scan_data) + len(ports) > 1:
                reached = [shown(cell) + "/SCD" for cell in scan_data] + ports
                problems.append(f"chain {index}: fork after {previous} into {', '.join(reached[:4])}")
                break
            if ports:
                if ports[0] == scan_out:
                    chains[-1]["whole"] = True
                else:
                    problems.append(f"chain {index}: ends on port {ports[0]} after {previous}")
                break
            if not scan_data:
                problems.append(f"chain {index}: breaks after {previous}, which reaches no scan data pin and not {scan_out}")
                break
            flop = scan_data[0]
            if flop in chain_of:
                other = chain_of[flop]
                where = "a loop" if other == index else f"a merge with chain {other}"
                problems.append(f"chain {index}: {where} at {shown(flop)} after {previous}")
                break
            chain_of[flop] = index
            flops.append(flop)
            net = netlist.pins[flop]["Q"]
            previous = shown(flop)
            if net is None:
                problems.append(f"chain {index}: {shown(flop)} has an open Q")
                break

        if scan_out not in netlist.loads or ("port", scan_out) not in netlist.loads[scan_out]:
            problems.append(f"chain {index}: no output port {scan_out}")
        elif not chains[-1]["whole"]:
            problems.append(f"chain {index}: {scan_out} is driven by {describe_driver(netlist, scan_out)}")

    # Flops left out
    outside = [flop for flop in scan_flops if flop not in chain_of]
    for flop in outside[:10]:
        source = describe_driver(netlist, netlist.pins[flop].get("SCD"))
        problems.append(f"{shown(flop)} is in no chain, its SCD is driven by {source}")
    if len(outside) > 10:
        problems.append(f"{len(outside) - 10} more scan flops in no chain")

    # Clocks
    memo = {}
    for chain in chains:
        expected = "reg_clk" if chain["chain"] == REGISTER_CHAIN else "clk"
        chain["clock"] = expected
        wrong = []
        for flop in chain["flops"]:
            net = netlist.pins[flop].get("CLK")
            root = clock_root(netlist, net, memo) if net is not None else "nothing"
            if root != expected:
                wrong.append(f"{shown(flop)} on {root}")
        if wrong:
            findings.append(f"chain {chain['chain']}: {len(wrong)} flops off {expected}, first {wrong[0]}")

    # Scan enables
    off_enable = [flop for flop in scan_flops if describe_driver(netlist, netlist.pins[flop].get("SCE")) != "port scan_en"]
    if off_enable:
        first = off_enable[0]
        problems.append(f"{len(off_enable)} scan flops with SCE not buffered from scan_en, first {shown(first)} "
                        f"on {describe_driver(netlist, netlist.pins[first].get('SCE'))}")

    other_flops = sorted(cell for cell, kind in netlist.cells.items()
                         if kind != "assign" and netlist.models[kind]["flop"] and cell not in chain_of
                         and "SCD" not in netlist.models[kind]["pins"])
    return chains, scan_flops, other_flops, problems, findings


# Flow log cross-check
def flow_lengths(path):
    pattern = re.compile(r"FLW-0931\] Scan chain (\d+): (\d+) flops from (\S+) to (\S+)\.$")
    found = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.search(line.rstrip())
            if match:
                first, last = (name.replace("\\", "") for name in match.group(3, 4))
                found[int(match.group(1))] = (int(match.group(2)), first, last)
            elif "FLW-0931" in line:
                raise NetlistError(f"{path}: unreadable chain line: {line.strip()}")
    return found


# Stitched order
def read_stitched(path):
    """Chain order as the stitching left it in its database: chain, position, clock port and flop a line."""
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise NetlistError(f"{path}:{number}: unreadable line '{line.strip()}'")
            chain, position = int(fields[0]), int(fields[1])
            flops = found.setdefault(chain, [])
            if position != len(flops):
                raise NetlistError(f"{path}:{number}: chain {chain} position {position} out of order")
            flops.append((fields[3].replace("\\", ""), fields[2]))
    if sorted(found) != list(range(CHAINS)):
        raise NetlistError(f"{path}: chains {sorted(found)}, 0 to {CHAINS - 1} expected")
    return [found[chain] for chain in range(CHAINS)]


def check_stitched(stitched, logged, flow_log, problems):
    for chain, flops in enumerate(stitched):
        if not flops:
            problems.append(f"stitched chain {chain} is empty")
            continue
        expected = "reg_clk" if chain == REGISTER_CHAIN else "clk"
        off = [f"{name} on {clock}" for name, clock in flops if clock != expected]
        if off:
            problems.append(f"stitched chain {chain}: {len(off)} flops off {expected}, first {off[0]}")
        if logged is not None and chain in logged:
            ours = (len(flops), flops[0][0], flops[-1][0])
            if ours != logged[chain]:
                problems.append(f"stitched chain {chain}: {ours[0]} flops from {ours[1]} to {ours[2]} in the database, "
                                f"{logged[chain][0]} from {logged[chain][1]} to {logged[chain][2]} in {flow_log}")


def compare_order(chains, stitched, problems, findings):
    for chain, reference in zip(chains, stitched):
        if not chain["whole"]:
            continue
        index = chain["chain"]
        ours = [shown(flop) for flop in chain["flops"]]
        theirs = [name for name, _ in reference]
        netlist_names, stitched_names = set(ours), set(theirs)
        if netlist_names != stitched_names:
            foreign = [name for name in ours if name not in stitched_names]
            lost = [name for name in theirs if name not in netlist_names]
            first = (foreign + lost)[0]
            problems.append(f"chain {index}: {len(foreign)} flops not stitched into it, {len(lost)} stitched "
                            f"flops missing, first {first}")
            continue
        moved = [position for position, (mine, stitched_name) in enumerate(zip(ours, theirs)) if mine != stitched_name]
        if moved:
            findings.append(f"chain {index}: order differs from the stitching at {len(moved)} positions, first at "
                            f"{moved[0]} with {ours[moved[0]]} where {theirs[moved[0]]} was stitched")


# Simulation copy and bench header
def clashing_names(netlist):
    """New names for the instances that share their name with a net, as Icarus requires."""
    taken = netlist.declared | set(netlist.cells)
    renamed = {}
    for name in netlist.declared & set(netlist.cells):
        new_name = name + "_cell"
        while identifier(new_name) in taken:
            new_name += "_"
        renamed[name] = new_name
    return renamed


def simulation_copy(netlist, renamed, path):
    declaration = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()")
    count = 0
    with open(netlist.path) as source, open(path, "w") as target:
        for line in source:
            match = declaration.match(line)
            if match and identifier(match.group(2)) in renamed:
                line = match.group(1) + renamed[identifier(match.group(2))] + line[match.end(2):]
                count += 1
            target.write(line)
    if count != len(renamed):
        raise NetlistError(f"renamed {count} of {len(renamed)} instances that share a name with a net")
    return count


def instance_path(cell, renamed):
    name = renamed.get(cell, cell)
    return f"dut.{name} " if name.startswith("\\") else f"dut.{name}"


def bench_header(netlist, stitched, renamed, path):
    cell_of = {shown(cell): cell for cell in netlist.cells}
    lengths = ", ".join(f"32'd{len(flops)}" for flops in reversed(stitched))
    register = "".join("1" if flops[0][1] == "reg_clk" else "0" for flops in reversed(stitched))
    longest = max(len(flops) for flops in stitched)
    lines = [f"localparam integer CHAINS = {len(stitched)};",
             f"localparam integer LONGEST = {longest};",
             f"localparam [32*{len(stitched)}-1:0] LENGTHS = {{{lengths}}};",
             f"localparam [{len(stitched) - 1}:0] ON_REGISTER_CLOCK = {len(stitched)}'b{register};",
             "",
             "// Flop outputs in stitched order, position 0 next to scan_in",
             "task automatic capture(input integer chain, output reg [LONGEST-1:0] state);",
             "  begin",
             "    state = {LONGEST{1'b0}};",
             "    case (chain)"]
    for chain, flops in enumerate(stitched):
        lines.append(f"      {chain}: begin")
        for position, (name, _) in enumerate(flops):
            lines.append(f"        state[{position}] = {instance_path(cell_of[name], renamed)}.Q;")
        lines.append("      end")
    lines += ["    endcase", "  end", "endtask", "",
              "function automatic string flop_name(input integer chain, input integer position);",
              "  begin",
              "    flop_name = \"none\";",
              "    case (chain)"]
    for chain, flops in enumerate(stitched):
        lines.append(f"      {chain}:")
        lines.append("        case (position)")
        for position, (name, _) in enumerate(flops):
            lines.append(f"          {position}: flop_name = \"{name}\";")
        lines.append("        endcase")
    lines += ["    endcase", "  end", "endfunction", ""]
    with open(path, "w") as handle:
        handle.write("// Written by scripts/scan_chains.py from the stitched chain order\n")
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=f"{RESULTS}/6_final.v")
    parser.add_argument("--models", nargs="+", default=CELL_MODELS, help="Verilog models giving the pin directions")
    parser.add_argument("--flow-log", help="placement log whose FLW-0931 lines must agree with the netlist")
    parser.add_argument("--stitched", help="chain order read from the stitched database; needed for the bench header")
    parser.add_argument("--out", default="build/scan-shift", help="folder for chains.json and scan_chains.vh")
    parser.add_argument("--simulation-copy", help="write here a copy of the netlist that Icarus accepts")
    args = parser.parse_args()

    try:
        models = read_cell_models(args.models)
        if not os.path.isfile(args.netlist):
            raise NetlistError(f"netlist {args.netlist} not found")
        netlist = Netlist(args.netlist, models)
        chains, scan_flops, other_flops, problems, findings = find_chains(netlist)
        logged = flow_lengths(args.flow_log) if args.flow_log else None
        stitched = read_stitched(args.stitched) if args.stitched else None
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"SCAN CHAINS FAIL {error}")
        return 1

    print(f"netlist {args.netlist}: {len(netlist.cells)} cells, {len(scan_flops)} scan flops")
    for chain in chains:
        flops = chain["flops"]
        ends = f"from {shown(flops[0])} to {shown(flops[-1])}" if flops else "empty"
        state = "whole" if chain["whole"] else "broken"
        print(f"chain {chain['chain']}: {len(flops)} flops on {chain['clock']}, {state}, {ends}")
    print(f"flops outside the chains: {', '.join(shown(flop) for flop in other_flops) or 'none'}")

    core = [len(chain["flops"]) for chain in chains if chain["chain"] != REGISTER_CHAIN]
    spread = max(core) - min(core)
    print(f"core chains {min(core)} to {max(core)} flops (spread {spread}), register chain {len(chains[REGISTER_CHAIN]['flops'])}")
    if spread > 1:
        problems.append(f"core chains differ by {spread} flops, at most 1 allowed")

    if logged is not None:
        disagreements = len(problems)
        for chain in chains:
            flops = chain["flops"]
            ours = (len(flops), shown(flops[0]), shown(flops[-1])) if flops else (0, "", "")
            theirs = logged.get(chain["chain"])
            if theirs is None:
                problems.append(f"chain {chain['chain']}: no FLW-0931 line in {args.flow_log}")
            elif ours != theirs:
                problems.append(f"chain {chain['chain']}: netlist has {ours[0]} flops from {ours[1]} to {ours[2]}, "
                                f"the flow stitched {theirs[0]} from {theirs[1]} to {theirs[2]}")
        if len(problems) == disagreements:
            print(f"lengths and end flops agree with {args.flow_log}")

    if stitched is not None:
        disagreements = len(problems) + len(findings)
        check_stitched(stitched, logged, args.flow_log, problems)
        compare_order(chains, stitched, problems, findings)
        if len(problems) + len(findings) == disagreements:
            print(f"stitched order {args.stitched}: {sum(len(flops) for flops in stitched)} flops, agrees with "
                  "the flow log, and the netlist follows it")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump({"netlist": args.netlist,
                   "chains": [{"chain": chain["chain"], "clock": chain["clock"], "length": len(chain["flops"]),
                               "whole": chain["whole"], "flops": [shown(flop) for flop in chain["flops"]]}
                              for chain in chains],
                   "problems": problems + findings}, handle, indent=1)
    header = os.path.join(args.out, "scan_chains.vh")
    if os.path.exists(header):
        os.remove(header)

    for problem in problems + findings:
        print(f"problem: {problem}")
    if problems:
        print(f"SCAN CHAINS FAIL {len(problems) + len(findings)} problems")
        return 1

    # Order and clock problems still leave a bench that can run, and the simulation has to see them too.
    if stitched is not None:
        renamed = clashing_names(netlist)
        bench_header(netlist, stitched, renamed, header)
        if args.simulation_copy:
            try:
                count = simulation_copy(netlist, renamed, args.simulation_copy)
            except (NetlistError, OSError) as error:
                print(f"SCAN CHAINS FAIL {error}")
                return 1
            print(f"simulation copy {args.simulation_copy}: {count} instances renamed apart from their nets")
        print(f"bench header {header}: {sum(len(flops) for flops in stitched)} flops in stitched order")
    elif args.simulation_copy:
        print("SCAN CHAINS FAIL a simulation copy needs the stitched order (--stitched)")
        return 1
    if findings:
        print(f"SCAN CHAINS FAIL {len(findings)} problems in order or clocks, the bench is written")
        return 2
    compared = "in stitched order" if stitched is not None else "order not compared"
    print(f"SCAN CHAINS PASS {len(chains)} chains through all {len(scan_flops)} scan flops, each once, {compared}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
