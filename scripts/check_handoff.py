#!/usr/bin/env python3
"""Checks of one revision's hand-off views: scripts/check_handoff.py FOLDER KEEPOUT_UM [EXTRA_FILE ...]"""
import os
import re
import subprocess
import sys
import tempfile

folder, keepout = sys.argv[1], float(sys.argv[2])
extra = sys.argv[3:]
corners = ["slow", "typ", "fast"]
failures = 0


def report(verdict, item, text):
    global failures
    print(f"{verdict:4s} {item:22s} {text}")
    if verdict == "FAIL":
        failures += 1


def path(name):
    return os.path.join(folder, name)


# Views
views = ["ivtc.gds", "ivtc.lef", "ivtc.v", "ivtc_pg.v", "ivtc_func.sdc", "ivtc_shift.sdc"]
views += [f"ivtc_{corner}.lib" for corner in corners] + [f"ivtc_{corner}.spef" for corner in corners] + extra
missing = [name for name in views if not os.path.isfile(path(name)) or os.path.getsize(path(name)) == 0]
report("FAIL" if missing else "PASS", "views", f"{len(views) - len(missing)} of {len(views)} present and non-empty"
       + (f", missing or empty: {' '.join(missing)}" if missing else ""))
present = set(views) - set(missing)

if "ivtc.gds" in present:
    with open(path("ivtc.gds"), "rb") as gds:
        header = gds.read(4)
    report("PASS" if header == b"\x00\x06\x00\x02" else "FAIL", "gds", f"stream header {header.hex()}")

# Abstract
# Every rectangle is read with its pin or obstruction, and none may reach into the keep-out.
sides = [
    ("west", ["cur_"]),
    ("north", ["prev_", "ref_"]),
    ("east", ["rec_", "dec_"]),
    ("south", ["reg_", "clk", "rst_n", "scan_", "test_mode"]),
]
lef_pins = set()
if "ivtc.lef" in present:
    width = height = None
    shapes = []
    section = None
    layer = None
    for number, line in enumerate(open(path("ivtc.lef")), 1):
        if match := re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line):
            width, height = float(match.group(1)), float(match.group(2))
        elif match := re.match(r"\s*PIN\s+(\S+)", line):
            section = match.group(1)
            lef_pins.add(section)
        elif re.match(r"\s*OBS\s*$", line):
            section = "OBS"
        elif match := re.match(r"\s*LAYER\s+(\S+)", line):
            layer = match.group(1)
        elif match := re.match(r"\s*RECT\s+(.*);", line):
            try:
                x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
            except ValueError:
                report("FAIL", "lef_parse", f"line {number} unreadable: {line.strip()}")
                continue
            shapes.append((section, layer, x0, y0, x1, y1))
        elif re.match(r"\s*(POLYGON|VIA)\b", line):
            report("FAIL", "lef_parse", f"line {number}: {line.split()[0]} is not checked, only RECT")
    if width is None or not shapes:
        report("FAIL", "lef_parse", "no SIZE or no shapes")
    else:
        corner_x, corner_y = width - keepout, keepout
        inside = [shape for shape in shapes if shape[4] > corner_x and shape[3] < corner_y]
        report("FAIL" if inside else "PASS", "lef_keepout",
               f"{len(inside)} shapes in the {keepout:g} x {keepout:g} um keep-out"
               + "".join(f", {section} {layer} {x0:g} {y0:g} {x1:g} {y1:g}"
                         for section, layer, x0, y0, x1, y1 in inside[:4]))

        wrong = []
        signal_pins = 0
        for pin in sorted(lef_pins - {"VDD", "VSS"}):
            side = next((side for side, prefixes in sides if pin.startswith(tuple(prefixes))), None)
            boxes = [shape for shape in shapes if shape[0] == pin]
            signal_pins += 1
            if side is None or not boxes:
                wrong.append(f"{pin} unplanned or without shape")
                continue
            _, _, x0, y0, x1, y1 = boxes[0]
            touches = {"west": x0 <= 0, "east": x1 >= width, "south": y0 <= 0, "north": y1 >= height}
            if not touches[side]:
                wrong.append(f"{pin} off the {side} edge")
        report("FAIL" if wrong or not signal_pins else "PASS", "lef_pin_sides",
               f"{signal_pins - len(wrong)} of {signal_pins} signal pins on their planned edge"
               + (f", {' '.join(wrong[:4])}" if wrong else ""))

        supply = {(shape[0], shape[1]) for shape in shapes if shape[0] in ("VDD", "VSS")}
        report("PASS" if supply == {("VDD", "TopMetal1"), ("VSS", "TopMetal1")} else "FAIL", "lef_supply_pins",
               f"supply pin layers {sorted(supply)}")

        obstructed = {shape[1] for shape in shapes if shape[0] == "OBS"}
        needed = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
        bare = needed - obstructed
        report("FAIL" if bare or "TopMetal2" in obstructed else "PASS", "lef_obstruction",
               f"obstruction on {' '.join(sorted(obstructed))}" + (f", none on {' '.join(sorted(bare))}" if bare else ""))

# Liberty views
# Each view is read back by OpenSTA, and its ports must be the abstract's.
clock_to_output = {}
for corner in corners:
    name = f"ivtc_{corner}.lib"
    if name not in present:
        continue
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"read_liberty {path(name)}\n"
                     f"foreach pin [get_lib_pins ivtc_{corner}/ivtc/*] {{ puts \"port [get_full_name $pin]\" }}\n")
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=300)
        output, status = result.stdout + result.stderr, result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output, status = str(error), -1
    os.unlink(script.name)
    ports = {line.split()[1] for line in output.splitlines() if line.startswith("port ")}
    errors = [line for line in output.splitlines() if line.startswith("Error")]
    if status != 0 or errors or not ports:
        report("FAIL", f"liberty_{corner}", f"OpenSTA did not read it (exit {status}): {' '.join(errors[:2])}")
        continue
    bus_members = {re.sub(r"\[\d+\]$", "", pin) for pin in lef_pins}
    unmatched = {port for port in ports if port not in lef_pins and port not in bus_members} if lef_pins else set()
    report("FAIL" if unmatched else "PASS", f"liberty_{corner}",
           f"read by OpenSTA, {len(ports)} ports" + (f", not in the abstract: {' '.join(sorted(unmatched)[:4])}"
                                                       if unmatched else ""))

    # Slowest clock-to-output at the smallest load
    pin = timing_type = None
    expect_values = False
    worst = None
    for line in open(path(name)):
        if match := re.match(r'\s*pin\("?([^")]+)"?\)', line):
            pin = match.group(1)
        elif match := re.match(r"\s*timing_type\s*:\s*(\w+)", line):
            timing_type = match.group(1)
        elif re.match(r"\s*cell_(rise|fall)\(", line):
            expect_values = timing_type in ("rising_edge", "falling_edge")
        elif expect_values and (match := re.match(r'\s*values\("([-\d.e]+)', line)):
            value = float(match.group(1))
            worst = value if worst is None or value > worst else worst
            expect_values = False
    if worst is not None:
        clock_to_output[corner] = worst

# The fast view must have the fast corner's clock-to-output, not the slow one's
if len(clock_to_output) == len(corners):
    ordered = clock_to_output["fast"] < clock_to_output["typ"] < clock_to_output["slow"]
    report("PASS" if ordered else "FAIL", "liberty_corners",
           "worst clock-to-output " + ", ".join(f"{corner} {clock_to_output[corner]:.3f} ns" for corner in corners))
else:
    report("FAIL", "liberty_corners", f"clock-to-output found in {' '.join(sorted(clock_to_output)) or 'no view'}")

# Parasitics
# The slow and fast files are the nominal extraction with wire capacitance scaled by 1.12 and 0.88.
totals = {}
for corner in corners:
    name = f"ivtc_{corner}.spef"
    if name not in present:
        continue
    design = None
    unit = {"FF": 1e-3, "PF": 1.0}
    scale = None
    total = 0.0
    nets = 0
    with open(path(name)) as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*C_UNIT "):
                number, symbol = line.split()[1:3]
                scale = float(number) * unit.get(symbol.upper(), float("nan"))
            elif line.startswith("*D_NET "):
                total += float(line.split()[2])
                nets += 1
    if scale is None:
        report("FAIL", f"spef_{corner}", "no *C_UNIT")
        continue
    totals[corner] = total * scale
    report("PASS" if design == "ivtc" and nets else "FAIL", f"spef_{corner}", f"design {design}, {nets} nets")
if len(totals) == len(corners) and totals["typ"] > 0:
    ratios = (totals["slow"] / totals["typ"], totals["fast"] / totals["typ"])
    scaled = abs(ratios[0] - 1.12) < 0.005 and abs(ratios[1] - 0.88) < 0.005
    report("PASS" if scaled else "FAIL", "spef_scaling", f"wire capacitance slow {ratios[0]:.4f}, fast {ratios[1]:.4f} of typical")

# Constraints by mode
for mode, period, case_value in (("func", "9.2590", "0"), ("shift", "40.0000", "1")):
    name = f"ivtc_{mode}.sdc"
    if name not in present:
        continue
    text = open(path(name)).read()
    clock = re.search(r"create_clock -name clk -period (\S+)", text)
    cases = re.findall(r"set_case_analysis (\d) \[get_ports \{?(scan_en|test_mode)", text)
    good = clock and clock.group(1) == period and len(cases) == 2 and all(value == case_value for value, _ in cases)
    report("PASS" if good else "FAIL", f"sdc_{mode}", f"clk period {clock.group(1) if clock else 'missing'}, "
           f"case analysis {' '.join(f'{port}={value}' for value, port in cases) or 'missing'}")

# Netlists
for name, supplied in (("ivtc.v", False), ("ivtc_pg.v", True)):
    if name not in present:
        continue
    text = open(path(name)).read()
    has_module = re.search(r"^module ivtc\b", text, re.M) is not None
    has_supply = re.search(r"\.VDD\(", text) is not None
    report("PASS" if has_module and has_supply == supplied else "FAIL", f"netlist_{name.split('.')[0]}",
           f"module ivtc {'found' if has_module else 'missing'}, supply pins {'connected' if has_supply else 'absent'}")

print(f"{failures} failed")
sys.exit(1 if failures else 0)
