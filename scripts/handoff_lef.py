#!/usr/bin/env python3
"""Abstract of the block for the chip: scripts/handoff_lef.py RAW.lef OUT.lef KEEPOUT_UM

Pins stay as OpenROAD wrote them. The obstructions are replaced: Metal1 to Metal5 over the whole die less
the keep-out, and TopMetal1 between the supply straps, where the block has its metal fill.
"""
import re
import sys

raw_path, out_path, keepout = sys.argv[1], sys.argv[2], float(sys.argv[3])
lines = open(raw_path).read().split("\n")

size = next(re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line) for line in lines if re.match(r"\s*SIZE\s", line))
width, height = float(size.group(1)), float(size.group(2))

# Supply straps
straps = []
pin = None
layer = None
for line in lines:
    if match := re.match(r"\s*PIN\s+(\S+)", line):
        pin = match.group(1)
    elif re.match(r"\s*END\s+" + re.escape(pin or "\0") + r"\s*$", line):
        pin = None
    elif match := re.match(r"\s*LAYER\s+(\S+)", line):
        layer = match.group(1)
    elif pin in ("VDD", "VSS") and layer == "TopMetal1" and (match := re.match(r"\s*RECT\s+(.*);", line)):
        straps.append(tuple(float(value) for value in match.group(1).split()))
if not straps:
    sys.exit(f"{raw_path}: no TopMetal1 straps on VDD or VSS")


def subtract(rects, cut):
    x0, y0, x1, y1 = cut
    kept = []
    for a0, b0, a1, b1 in rects:
        if a1 <= x0 or a0 >= x1 or b1 <= y0 or b0 >= y1:
            kept.append((a0, b0, a1, b1))
            continue
        if a0 < x0:
            kept.append((a0, b0, x0, b1))
        if a1 > x1:
            kept.append((x1, b0, a1, b1))
        if b0 < y0:
            kept.append((max(a0, x0), b0, min(a1, x1), y0))
        if b1 > y1:
            kept.append((max(a0, x0), y1, min(a1, x1), b1))
    return kept


# Die less the keep-out at the south-east corner
outside = [(0.0, keepout, width, height), (0.0, 0.0, width - keepout, keepout)]
between_straps = outside
for strap in straps:
    between_straps = subtract(between_straps, strap)

obstruction = ["  OBS"]
for metal in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    obstruction.append(f"    LAYER {metal} ;")
    obstruction += [f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in outside]
obstruction.append("    LAYER TopMetal1 ;")
obstruction += [f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in sorted(between_straps)]
obstruction.append("  END")

# Old obstructions out, new ones in before the end of the macro
out = []
skipping = False
for line in lines:
    if re.match(r"\s*OBS\s*$", line):
        skipping = True
        continue
    if skipping:
        skipping = not re.match(r"\s*END\s*$", line)
        continue
    if re.match(r"END\s+ivtc\s*$", line):
        out += obstruction
    out.append(line)
if not any(re.match(r"END\s+ivtc\s*$", line) for line in lines):
    sys.exit(f"{raw_path}: no END ivtc")
open(out_path, "w").write("\n".join(out))
