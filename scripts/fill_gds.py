#!/usr/bin/env python3
"""Work copies for the kit's fill generators, and the filled GDS from their fill cells"""

import argparse
import sys

import klayout.db as kdb

# GDS numbers, and the datatypes that the kit's generators draw and read
NUMBERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
           "TopMetal1": 126, "TopMetal2": 134}
FILLER, NOFILL = 22, 23
# Metals, vias and labels: what a via cell or a route holds, and no cell's devices
WIRING = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133, 63}
EDGE_SEAL, TRANS, NO_METAL_FILLER = (39, 0), (26, 0), (160, 0)
PARTS = {"base": ["Activ", "GatPoly"], "metal": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]}
FRAME_UM = 5.0


def fail(text):
    sys.exit(f"fill_gds: {text}")


def read(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


def read_zones(path):
    die, nofill, macros = None, [], []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "die":
                die = kdb.DBox(*map(float, words[1:5]))
            elif words[0] == "nofill":
                nofill.append((words[1], kdb.DBox(*map(float, words[2:6]))))
            elif words[0] == "macro":
                macros.append((words[2], kdb.DBox(*map(float, words[3:7])), words[7:]))
            else:
                fail(f"{path}: unknown line: {line.strip()}")
    if die is None:
        fail(f"{path} gives no die")
    return die, nofill, macros


def box_region(layout, box):
    return kdb.Region(box.to_itype(layout.dbu))


def tiles(die, count):
    columns, rows = count
    width, height = die.width() / columns, die.height() / rows
    return [kdb.DBox(die.left + column * width, die.bottom + row * height,
                     die.left + (column + 1) * width, die.bottom + (row + 1) * height)
            for column in range(columns) for row in range(rows)]


def prepare(args):
    layout, top = read(args.gds)
    die, nofill, macros = read_zones(args.zones)
    filled = PARTS[args.part]
    markers = {layer: kdb.Region() for layer in filled}

    # Keep-outs
    for name, box in nofill:
        for layer in (PARTS["base"] if name == "base" else [name]):
            if layer in filled:
                markers[layer].insert(box.to_itype(layout.dbu))

    # Macros
    # Fill keeps a margin from the layers that a macro's abstract blocks, and from its base layers, wider than any
    # fill spacing rule of those layers. The macro's inside then no longer matters to the generators.
    outlines = {}
    for instance in top.each_inst():
        if any(instance.cell.name == master for master, _, _ in macros):
            outlines.setdefault(instance.cell.name, []).append(instance.dbbox())
    for master, box, layers in macros:
        found = [outline for outline in outlines.get(master, []) if outline.overlaps(box)]
        if not found:
            fail(f"{args.gds} has no {master} at {box}")
        for outline in found:
            for layer in PARTS["base"] + layers:
                if layer in filled:
                    markers[layer].insert((outline + box).enlarged(args.margin, args.margin).to_itype(layout.dbu))

    # Base layers
    # Base-layer fill stays off every cell, with the same margin around the cell's outline, and the generator
    # then needs nothing of the cells' insides.
    if args.part == "base":
        device_layers = [layer for layer in layout.layer_indexes() if layout.get_info(layer).layer not in WIRING]
        extents = {}
        cells = kdb.Region()
        for instance in top.each_inst():
            if instance.cell_index not in extents:
                extent = kdb.Box()
                for layer in device_layers:
                    extent += instance.cell.bbox(layer)
                extents[instance.cell_index] = extent
            if not extents[instance.cell_index].empty():
                for place in instance.cell_inst.each_cplx_trans():
                    cells.insert(extents[instance.cell_index].transformed(place))
        markers["Activ"] += cells.sized(round(args.margin / layout.dbu))
        markers["GatPoly"] += markers["Activ"]
        work = kdb.Layout()
        work.dbu = layout.dbu
        work_top = work.create_cell(top.name)
    else:
        for master in outlines:
            cell = layout.cell(master)
            cell.prune_subcells()
            cell.clear_shapes()
        kept = {NUMBERS[name] for name in NUMBERS if name not in PARTS["base"]} | {TRANS[0], NO_METAL_FILLER[0]}
        for layer in layout.layer_indexes():
            if layout.get_info(layer).layer not in kept:
                layout.delete_layer(layer)
        work, work_top = layout, top
    for layer, region in markers.items():
        work_top.shapes(work.layer(NUMBERS[layer], NOFILL)).insert(region.merged())
    if args.part == "metal":
        work_top.shapes(work.layer(NUMBERS["TopMetal2"], NOFILL)).insert(die.to_itype(work.dbu))

    # Tiles
    # The kit's generators fill only inside a seal ring, so each tile gets a frame on EdgeSeal whose hole is the
    # tile less half the seam, and the die less the edge margin. The seam is wider than the widest fill spacing
    # (TopMetal1, 3 um), so fill from neighbouring tiles never meets.
    inner = die.enlarged(-args.edge, -args.edge)
    count = args.tiles if args.part == "metal" else (1, 1)
    for number, tile in enumerate(tiles(die, count)):
        hole = (tile.enlarged(-args.seam / 2, -args.seam / 2) & inner) if count != (1, 1) else inner
        context = tile.enlarged(args.context, args.context)
        clip = work.cell(work.clip(work_top.cell_index(), context.to_itype(work.dbu)))
        frame = box_region(work, context.enlarged(FRAME_UM, FRAME_UM)) - box_region(work, hole)
        clip.shapes(work.layer(*EDGE_SEAL)).insert(frame)
        options = kdb.SaveLayoutOptions()
        options.select_cell(clip.cell_index())
        work.write(f"{args.out}_{number}.gds", options)
    print(f"fill_gds: {args.part} work copies {args.out}_*.gds, {number + 1} tiles, {len(nofill)} keep-out boxes, "
          f"{len(macros)} macros")


def extract(args):
    wanted = {(NUMBERS[name], FILLER) for name in PARTS[args.part]}
    layout, holder, cells, count = kdb.Layout(), None, {}, 0
    for path in args.gds:
        source, top = read(path)
        if holder is None:
            layout.dbu = source.dbu
            holder = layout.create_cell(f"{args.top}_fill_{args.part}")

        # Fill cells of this part, one copy of each for all tiles
        found = {}
        for index in top.each_child_cell():
            cell = source.cell(index)
            if not cell.name.endswith("_FILL_CELL") or cell.child_cells():
                continue
            layers = {(source.get_info(layer).layer, source.get_info(layer).datatype)
                      for layer in source.layer_indexes() if not cell.shapes(layer).is_empty()}
            if not layers or not layers <= wanted:
                continue
            if cell.name not in cells:
                copy = layout.create_cell(cell.name)
                for layer in source.layer_indexes():
                    if not cell.shapes(layer).is_empty():
                        info = source.get_info(layer)
                        copy.shapes(layout.layer(info.layer, info.datatype)).insert(cell.shapes(layer))
                cells[cell.name] = copy
            elif cells[cell.name].bbox().to_dtype(layout.dbu) != cell.dbbox():
                fail(f"{path}: {cell.name} differs from the same cell of another tile")
            found[index] = cells[cell.name].cell_index()

        for instance in top.each_inst():
            if instance.cell_index in found:
                array = instance.cell_inst.dup()
                array.cell_index = found[instance.cell_index]
                holder.insert(array)
                count += instance.size()

    if not count:
        fail(f"no {args.part} fill in {', '.join(args.gds)}")
    layout.write(args.out)
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        area = kdb.Region(holder.begin_shapes_rec(layer)).area() * layout.dbu ** 2
        print(f"fill_gds: {info.layer}/{info.datatype} {area:.0f} um2")
    print(f"fill_gds: {count} {args.part} fill cells in {args.out}")


def merge(args):
    layout, top = read(args.gds)
    for part, path in (("base", args.base), ("metal", args.metal)):
        source = kdb.Layout()
        source.read(path)
        name = f"{top.name}_fill_{part}"
        if not source.has_cell(name):
            fail(f"{path} holds no cell {name}")
        if layout.has_cell(name):
            fail(f"{args.gds} already holds {name}")
        if abs(source.dbu - layout.dbu) > 1e-9:
            fail(f"{path} has a database unit of {source.dbu}, {args.gds} of {layout.dbu}")

        # The fill goes into the top cell itself, since a cell above it would hide it from sign-off.
        copy = layout.create_cell(name)
        copy.copy_tree(source.cell(name))
        top.insert(kdb.CellInstArray(copy.cell_index(), kdb.Trans()))
        print(f"fill_gds: {name} from {path}")
    layout.write(args.out)
    print(f"fill_gds: wrote {args.out}")


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("prepare")
command.add_argument("--gds", required=True)
command.add_argument("--zones", required=True)
command.add_argument("--part", choices=PARTS, required=True)
command.add_argument("--edge", type=float, default=2.0, help="fill-free margin inside the die, um")
command.add_argument("--margin", type=float, default=2.0, help="fill-free margin around cells and macros, um")
command.add_argument("--tiles", type=lambda text: tuple(map(int, text.split("x"))), default=(3, 2),
                     help="metal fill tiles, columns x rows")
command.add_argument("--seam", type=float, default=3.2, help="fill-free seam between tiles, um")
command.add_argument("--context", type=float, default=8.0, help="layout kept around each tile, um")
command.add_argument("--out", required=True)
command = commands.add_parser("extract")
command.add_argument("--gds", action="append", required=True)
command.add_argument("--top", required=True)
command.add_argument("--part", choices=PARTS, required=True)
command.add_argument("--out", required=True)
command = commands.add_parser("merge")
command.add_argument("--gds", required=True)
command.add_argument("--base", required=True, help="GDS holding the base-layer fill cell")
command.add_argument("--metal", required=True, help="GDS holding the metal fill cell")
command.add_argument("--out", required=True)
args = parser.parse_args()
{"prepare": prepare, "extract": extract, "merge": merge}[args.command](args)
