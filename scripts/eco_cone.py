#!/usr/bin/env python3
"""Count the gates that a revision adds to the fan-in cones of its changed registers."""

import argparse
import fnmatch
import hashlib
import json
import sys


def load_top(path, top):
    with open(path) as handle:
        design = json.load(handle)
    if top not in design["modules"]:
        sys.exit(f"eco_cone: module {top} not in {path}")
    return design["modules"][top]


class Netlist:
    def __init__(self, module, sequential, aliases=()):
        self.cells = module["cells"]
        self.sequential = sequential
        self.driver = {}
        self.bit_name = {}
        self.bit_names = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) != "output":
                    continue
                for index, bit in enumerate(bits):
                    self.driver[bit] = (name, port, index)
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                self.bit_names.setdefault(bit, []).append(f"port:{name}[{index}]")
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                self.bit_names.setdefault(bit, []).append(f"net:{name}[{index}]")
        for bit, names in self.bit_names.items():
            self.bit_name[bit] = min(names)
        self.by_name = {name: bit for bit, names in self.bit_names.items() for name in names}
        self.alias = {}
        for pair in aliases:
            new_name, old_name = pair.split("=")
            if new_name not in self.by_name or old_name not in self.by_name:
                sys.exit(f"eco_cone: alias {pair} names a net that is not in the netlist")
            self.alias[self.by_name[new_name]] = self.by_name[old_name]
        self.memo = {}

    def is_register(self, cell_name):
        return any(fnmatch.fnmatch(self.cells[cell_name]["type"], pattern) for pattern in self.sequential)

    def signature(self, bit):
        if isinstance(bit, str):
            return f"const:{bit}"
        if bit in self.alias:
            return self.signature(self.alias[bit])
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = "loop"
        source = self.driver.get(bit)
        if source is None:
            result = self.bit_name.get(bit, f"undriven:{bit}")
        else:
            cell_name, port, index = source
            if self.is_register(cell_name):
                result = "reg:" + self.bit_name.get(bit, cell_name)
            else:
                cell = self.cells[cell_name]
                inputs = []
                for in_port, bits in sorted(cell["connections"].items()):
                    if cell["port_directions"].get(in_port) == "output":
                        continue
                    inputs.append(in_port + "=" + ",".join(self.signature(b) for b in bits))
                text = cell["type"] + "." + port + str(index) + "(" + ";".join(inputs) + ")"
                result = "gate:" + hashlib.sha1(text.encode()).hexdigest()
        self.memo[bit] = result
        return result

    def cell_signature(self, cell_name):
        cell = self.cells[cell_name]
        outputs = [bits for port, bits in sorted(cell["connections"].items())
                   if cell["port_directions"].get(port) == "output"]
        return "|".join(self.signature(b) for bits in outputs for b in bits)

    def cone(self, roots):
        seen = set()
        stack = list(roots)
        while stack:
            bit = stack.pop()
            if isinstance(bit, str):
                continue
            source = self.driver.get(bit)
            if source is None:
                continue
            cell_name = source[0]
            if cell_name in seen or self.is_register(cell_name):
                continue
            seen.add(cell_name)
            cell = self.cells[cell_name]
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) != "output":
                    stack.extend(bits)
        return seen


def literal(pattern):
    return pattern.replace("[", "[[]")


def register_labels(netlist, name):
    cell = netlist.cells[name]
    outputs = [b for port, bits in cell["connections"].items()
               if cell["port_directions"].get(port) == "output" for b in bits]
    return [label for b in outputs for label in netlist.bit_names.get(b, [])]


def register_inputs(netlist, patterns, data_pins):
    patterns = [literal(p) for p in patterns]
    roots = []
    registers = []
    for name, cell in netlist.cells.items():
        if not netlist.is_register(name):
            continue
        labels = register_labels(netlist, name) + [name]
        if not any(fnmatch.fnmatch(label, pattern) for label in labels for pattern in patterns):
            continue
        registers.append(name)
        for pin in data_pins:
            roots.extend(cell["connections"].get(pin, []))
    return registers, roots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="revision A netlist, Yosys JSON")
    parser.add_argument("--changed", required=True, help="revision B netlist, Yosys JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--registers", required=True, nargs="+", help="patterns of the changed registers")
    parser.add_argument("--nets", nargs="*", default=[],
                        help="count only the cone of these net labels of the change, which feed existing logic")
    parser.add_argument("--sequential", nargs="+", default=["sg13g2_dfrbp*", "sg13g2_dfrbpq*", "sg13g2_sdf*", "sg13g2_dllr*", "sg13g2_dlhq*", "RM_IHPSG13*"])
    parser.add_argument("--data-pins", nargs="+", default=["D"])
    parser.add_argument("--limit", type=int, default=30)
    parser.add_argument("--alias", nargs="*", default=[],
                        help="NEW=OLD net labels: a net of the change that takes the place of an existing one")
    options = parser.parse_args()

    base = Netlist(load_top(options.base, options.top), options.sequential)
    changed = Netlist(load_top(options.changed, options.top), options.sequential, options.alias)

    registers, roots = register_inputs(changed, options.registers, options.data_pins)
    if not registers:
        sys.exit("eco_cone: no register matches " + " ".join(options.registers))
    base_registers, _ = register_inputs(base, options.registers, options.data_pins)

    base_signatures = {base.cell_signature(name) for name in base.cells if not base.is_register(name)}
    if options.nets:
        missing = [name for name in options.nets if name not in changed.by_name]
        if missing:
            sys.exit("eco_cone: nets not in the netlist: " + " ".join(missing))
        roots = [changed.by_name[name] for name in options.nets]
    cone = changed.cone(roots)
    added = sorted(name for name in cone if changed.cell_signature(name) not in base_signatures)
    base_labels = {label for name in base_registers for label in register_labels(base, name)}
    added_registers = sorted(name for name in registers
                             if not base_labels.intersection(register_labels(changed, name)))

    by_type = {}
    for name in added:
        kind = changed.cells[name]["type"]
        by_type[kind] = by_type.get(kind, 0) + 1
    gates = len(added) + len(added_registers)

    print(f"registers matched: {len(registers)} (new in this revision: {len(added_registers)})")
    print(f"cone cells: {len(cone)}, new gates: {len(added)}")
    for kind, count in sorted(by_type.items()):
        print(f"  {kind}: {count}")
    for name in added_registers:
        print(f"  new register {name} ({changed.cells[name]['type']})")
    verdict = "PASS" if gates <= options.limit else "FAIL"
    print(f"changed cone: {gates} gates, limit {options.limit}: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
