#!/usr/bin/env python3
"""Cells per unit of a hierarchical Yosys JSON netlist: scripts/unit_cells.py NETLIST.json"""
import json
import sys
from collections import Counter

UNITS = [
    ("Search engine", ["u_search_engine"]),
    ("Residual unit", ["u_residual_unit"]),
    ("Statistics and cadence", ["u_field_statistics", "u_cadence_detector"]),
    ("Ingest, record store, decision link", ["u_cur_ingest", "u_prev_ingest", "u_ref_ingest", "u_record_store",
                                             "u_decision_out"]),
    ("Registers and bridge", ["u_register_file", "u_register_bridge"]),
    ("Line bands", ["u_cur_band", "u_prev_band", "u_ref_band"]),
    ("Top level and reset synchronizers", ["", "u_rst_core", "u_rst_reg"]),
]

modules = json.load(open(sys.argv[1]))["modules"]
design = {name for name, module in modules.items() if not module.get("attributes", {}).get("blackbox")
          and not name.startswith(("sg13g2_", "RM_"))}


def kind(cell_type):
    if cell_type.startswith("RM_"):
        return "macro"
    if cell_type.startswith(("sg13g2_buf", "sg13g2_tie")):
        return "buffer"
    if "df" in cell_type or cell_type.startswith("sg13g2_dl"):
        return "flop"
    return "logic"


def count(module_name, counts):
    for cell in modules[module_name]["cells"].values():
        if cell["type"] in design:
            count(cell["type"], counts)
        elif not cell["type"].startswith("$"):
            counts[kind(cell["type"])] += 1
    return counts


top = modules["ivtc"]["cells"]
own = Counter()
by_instance = {}
for name, cell in top.items():
    if cell["type"] in design:
        by_instance[name] = count(cell["type"], Counter())
    elif not cell["type"].startswith("$"):
        own[kind(cell["type"])] += 1
by_instance[""] = own

claimed = set()
total = Counter()
print(f"{'unit':38s} {'cells':>7s} {'flops':>7s} {'buffers':>8s} {'macros':>7s}")
for unit, prefixes in UNITS:
    counts = Counter()
    for prefix in prefixes:
        for name, found in by_instance.items():
            if name == prefix or (prefix and name.startswith(prefix + ".")):
                counts.update(found)
                claimed.add(name)
    total.update(counts)
    cells = counts["logic"] + counts["flop"]
    print(f"{unit:38s} {cells:7d} {counts['flop']:7d} {counts['buffer']:8d} {counts['macro']:7d}")
print(f"{'Total':38s} {total['logic'] + total['flop']:7d} {total['flop']:7d} {total['buffer']:8d} {total['macro']:7d}")

# Parts of the search engine
engine = top["u_search_engine"]["type"]
print()
for name, cell in sorted(modules[engine]["cells"].items()):
    if cell["type"] in design:
        counts = count(cell["type"], Counter())
        print(f"u_search_engine.{name:26s} {counts['logic'] + counts['flop']:7d} {counts['flop']:7d}")

strays = sorted(set(by_instance) - claimed)
if strays:
    print("instances in no unit:", " ".join(strays))
    sys.exit(1)
