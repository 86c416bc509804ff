"""Capacitance per micron of each routing layer, fitted to an extraction: make layer-cap-fit

Reads the routed lengths by layer that scripts/wire_lengths.tcl writes and the extracted SPEF of the same
database, and fits each net's total capacitance as cuts x c_cut + the sum of length x c_layer by least
squares. Prints the fit beside the platform's values that flow/parasitics.tcl starts from, and the ratio of
extracted to estimated capacitance for nets with long Metal5 runs, which cross the macro rows.
"""
import argparse
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
PLATFORM = {"Metal2": 0.169121, "Metal3": 0.182832, "Metal4": 0.166454, "Metal5": 0.0857431}


def fail(message):
    print(f"fit_layer_cap: FAIL, {message}")
    sys.exit(1)


def read_spef(path):
    names, caps, scale = {}, {}, None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                fields = line.split()
                caps[names.get(fields[1], fields[1]).replace("\\", "")] = float(fields[2])
            elif section == "map" and line.startswith("*"):
                match = re.match(r"\*(\d+)\s+(\S+)", line)
                if match:
                    names["*" + match.group(1)] = match.group(2)
                else:
                    section = None
    if scale is None:
        fail(f"{path} has no *C_UNIT line")
    if not caps:
        fail(f"{path} has no *D_NET section")
    return {name: value * scale for name, value in caps.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lengths")
    parser.add_argument("spef")
    parser.add_argument("--dbu", type=float, default=1000.0)
    args = parser.parse_args()
    caps = read_spef(args.spef)
    rows, values = [], []
    with open(args.lengths) as lengths:
        for number, line in enumerate(lengths, 1):
            fields = line.split()
            if len(fields) != 7:
                fail(f"{args.lengths} line {number} has {len(fields)} fields, expected 7")
            name = fields[0].replace("\\", "")
            if name not in caps:
                continue
            rows.append([float(fields[1])] + [float(value) / args.dbu for value in fields[3:]])
            values.append(caps[name])
    if len(rows) < 1000:
        fail(f"only {len(rows)} nets matched between {args.lengths} and {args.spef}")
    matrix, extracted = numpy.array(rows), numpy.array(values)
    fit = numpy.linalg.lstsq(matrix, extracted, rcond=None)[0]
    platform = numpy.array([0.0] + [PLATFORM[layer] for layer in LAYERS])
    print(f"nets fitted: {len(values)} of {len(caps)} in the SPEF")
    print(f"{'cut':8s} fit {fit[0]:.4f} fF per cut, platform none")
    for index, layer in enumerate(LAYERS, 1):
        print(f"{layer:8s} fit {fit[index]:.4f} fF/um, platform {PLATFORM[layer]:.4f} fF/um")
    estimate, fitted = matrix @ platform, matrix @ fit
    print(f"all nets: extracted {extracted.sum() / 1e3:.1f} pF, platform {estimate.sum() / 1e3:.1f} pF, "
          f"fit {fitted.sum() / 1e3:.1f} pF")
    long_metal5 = matrix[:, 4] > 300
    print(f"nets with over 300 um of Metal5 ({long_metal5.sum()}): extracted / platform "
          f"{extracted[long_metal5].sum() / estimate[long_metal5].sum():.2f}, extracted / fit "
          f"{extracted[long_metal5].sum() / fitted[long_metal5].sum():.2f}")


if __name__ == "__main__":
    main()
