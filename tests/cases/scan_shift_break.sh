#!/bin/bash
# Damaged netlists that the scan shift check must reject: tests/cases/scan_shift_break.sh [NETLIST] [WORK_DIR] [FLOW_LOG]
set -uo pipefail
results=build/flow/results/ihp-sg13g2/ivtc/base
netlist=${1:-$results/6_final.v}
work=${2:-build/scan-shift-fault}
netlist_folder=$(dirname "$netlist")
flow_log=${3:-${netlist_folder/\/results\//\/logs\/}/3_3_place_gp.log}
cut_chain=3
reset_chain=5

for file in "$netlist" "$flow_log" scripts/scan_shift.sh scripts/scan_chains.py; do
  [ -f "$file" ] || { echo "FAULT CASE FAIL missing $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# Chain order of the clean netlist
python3 scripts/scan_chains.py --netlist "$netlist" --out "$work/clean" > "$work/clean.log" 2>&1 \
  || { tail -n 5 "$work/clean.log"; echo "FAULT CASE FAIL the clean netlist does not pass the chain extraction"; exit 1; }

# Damaged copies
python3 - "$netlist" "$work" "$cut_chain" "$reset_chain" << 'EOF' || { echo "FAULT CASE FAIL damaged copies not written"; exit 1; }
import json
import re
import sys

netlist, work, cut_chain, reset_chain = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
chains = json.load(open(f"{work}/clean/chains.json"))["chains"]
lines = open(netlist).read().split("\n")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name


def pin_line(instance, pin):
    header = re.compile(r"^\s*sg13g2_\w+\s+" + re.escape(escaped(instance)) + r"\s*\(")
    start = next(index for index, line in enumerate(lines) if header.match(line))
    for index in range(start, len(lines)):
        if f".{pin}(" in lines[index]:
            return index
        if lines[index].rstrip().endswith(");"):
            break
    sys.exit(f"{instance} has no {pin} pin")


def connection(index, pin):
    return re.search(r"\." + pin + r"\((.*?)\)", lines[index]).group(1)


def replace(index, pin, net):
    lines[index] = re.sub(r"\." + pin + r"\(.*?\)", lambda match: f".{pin}({net})", lines[index], count=1)


# Chain 3: scan data of its 101st and 601st flops swapped
# The chain keeps its ends but loses 500 flops, which close into a ring.
flops = chains[cut_chain]["flops"]
first, second = pin_line(flops[100], "SCD"), pin_line(flops[600], "SCD")
first_net, second_net = connection(first, "SCD"), connection(second, "SCD")
replace(first, "SCD", second_net)
replace(second, "SCD", first_net)
open(f"{work}/cut_chain.v", "w").write("\n".join(lines))
open(f"{work}/cut_chain.expected", "w").write(f"{len(flops) - 500}\n")
print(f"cut_chain.v: SCD of {flops[100]} and {flops[600]} swapped, chain {cut_chain} keeps "
      f"{len(flops) - 500} of {len(flops)} flops")
replace(first, "SCD", first_net)
replace(second, "SCD", second_net)

# Chain 5: its 201st flop held in reset
# The chain extraction does not look at resets, so only the simulation can catch this one.
ties = (re.search(r"\.L_LO\(([\w$]+)\)", line) for line in lines if re.match(r"\s*sg13g2_tielo ", line))
tie = next(match.group(1) for match in ties if match)
flop = chains[reset_chain]["flops"][200]
replace(pin_line(flop, "RESET_B"), "RESET_B", tie)
open(f"{work}/held_reset.v", "w").write("\n".join(lines))
print(f"held_reset.v: RESET_B of {flop} on {tie}")
EOF

# The check must reject both, the cut chain with the count of flops that it keeps
failures=0
kept=$(cat "$work/cut_chain.expected")
scripts/scan_shift.sh "$work/cut_chain.v" "$work/cut_chain" "$flow_log" > "$work/cut_chain.txt" 2>&1
status=$?
grep -E "^(problem|SCAN)" "$work/cut_chain.txt"
if [ $status -ne 0 ] && grep -q "^SCAN CHAINS FAIL" "$work/cut_chain.txt" \
    && grep -q "^problem: chain $cut_chain: netlist has $kept flops from " "$work/cut_chain.txt" \
    && grep -q "^problem: core chains differ by 501 flops" "$work/cut_chain.txt"; then
  echo "fault case cut_chain: rejected as expected"
else
  echo "fault case cut_chain: not rejected as expected (status $status)"
  failures=$((failures + 1))
fi

scripts/scan_shift.sh "$work/held_reset.v" "$work/held_reset" "$flow_log" > "$work/held_reset.txt" 2>&1
status=$?
grep -E "^(chain [0-9]+: [0-9]+ flops on|chain $reset_chain: |SCAN|time)" "$work/held_reset.txt"
if [ $status -ne 0 ] && grep -q "^SCAN CHAINS PASS" "$work/held_reset.txt" \
    && grep -q "^SCAN SHIFT FAIL 1 of 9 chains" "$work/held_reset.txt" \
    && grep -qE "^chain $reset_chain: [0-9]+ flops on clk, .*: FAIL$" "$work/held_reset.txt"; then
  echo "fault case held_reset: rejected as expected"
else
  echo "fault case held_reset: not rejected as expected (status $status)"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "FAULT CASE FAIL $failures of 2 damaged netlists not rejected"
  exit 1
fi
echo "FAULT CASE PASS both damaged netlists rejected"
