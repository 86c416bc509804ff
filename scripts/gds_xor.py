#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files: make revb-xor"""

import argparse
import os
import re
import sys

import klayout.db as kdb

# Routing layers and their cuts, which a metal-only change may touch
METAL_STACK = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")


def layer_names(properties_file):
    names = {}
    with open(properties_file) as handle:
        text = handle.read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1))
    return names


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_xor: {path} has {len(tops)} top cells, expected one")
    return tops[0]


# Shapes of a layer in the flattened top cell, counted through the hierarchy
def shape_count(layout, top, index, placements):
    return sum(count * layout.cell(cell).shapes(index).size() for cell, count in placements.items())


def placement_counts(layout, top):
    placements = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = placements.get(cell_index, 0)
        if not count:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.size()
    return placements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="reference GDS (revision A)")
    parser.add_argument("second", help="GDS to compare (revision B)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=400.0, help="tile edge in um")
    parser.add_argument("--report", help="also write the table to this file")
    parser.add_argument("--layer-properties",
                        default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                             "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    options = parser.parse_args()

    names = layer_names(options.layer_properties)
    layouts = []
    for path in (options.first, options.second):
        if not os.path.isfile(path):
            sys.exit(f"gds_xor: no file {path}")
        layout = kdb.Layout()
        layout.read(path)
        layouts.append(layout)
    first, second = layouts
    if abs(first.dbu - second.dbu) > 1e-12:
        sys.exit(f"gds_xor: database units differ ({first.dbu} and {second.dbu})")
    tops = [top_cell(first, options.first), top_cell(second, options.second)]

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    if not keys:
        sys.exit("gds_xor: neither file has any layer")
    keys = sorted(keys)
    placements = [placement_counts(layout, top) for layout, top in zip(layouts, tops)]

    # One tiled pass over the die for every layer
    processor = kdb.TilingProcessor()
    processor.dbu = first.dbu
    processor.threads = options.threads
    processor.tile_size(options.tile, options.tile)
    results = {}
    counts = {}
    script = []
    for number, key in enumerate(keys):
        counts[key] = []
        for side, (layout, top) in enumerate(zip(layouts, tops)):
            index = layout.find_layer(kdb.LayerInfo(*key))
            if index is None:
                index = layout.insert_layer(kdb.LayerInfo(*key))
            processor.input(f"in{side}_{number}", layout, top.cell_index(), index)
            counts[key].append(shape_count(layout, top, index, placements[side]))
        results[key] = kdb.Region()
        processor.output(f"out{number}", results[key])
        script.append(f"_output(out{number}, (in0_{number} ^ in1_{number}) & _tile)")
    processor.queue(";".join(script))
    processor.execute("layer XOR")

    lines = [f"{'layer':<22} {'gds':>7} {'class':<6} {'shapes_a':>10} {'shapes_b':>10} "
             f"{'xor_polygons':>12} {'xor_area_um2':>14}  verdict"]
    failed = []
    metal_changed = []
    for key in keys:
        name = names.get(key, "unnamed")
        kind = "metal" if name.split(".")[0] in METAL_STACK else "base"
        difference = results[key].merged()
        polygons = difference.count()
        area = difference.area() * first.dbu * first.dbu
        if kind == "base":
            verdict = "PASS" if polygons == 0 else "FAIL"
            if polygons:
                failed.append(name)
        else:
            verdict = "same" if polygons == 0 else "differs"
            if polygons:
                metal_changed.append(name)
        lines.append(f"{name:<22} {key[0]:>3}/{key[1]:<3} {kind:<6} {counts[key][0]:>10} {counts[key][1]:>10} "
                     f"{polygons:>12} {area:>14.3f}  {verdict}")
    base_layers = sum(1 for key in keys if names.get(key, "unnamed").split(".")[0] not in METAL_STACK)
    if failed:
        lines.append(f"gds_xor: FAIL, {len(failed)} of {base_layers} layers below Metal1 differ: {' '.join(failed)}")
    else:
        lines.append(f"gds_xor: PASS, {base_layers} layers below Metal1 identical, "
                     f"{len(metal_changed)} routing layers differ")
    text = "\n".join(lines)
    print(text)
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
