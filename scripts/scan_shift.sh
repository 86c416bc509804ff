#!/bin/bash
# Scan shift simulation of the final netlist: scripts/scan_shift.sh [NETLIST] [WORK_DIR] [FLOW_LOG]
set -uo pipefail
results=build/flow/results/ihp-sg13g2/ivtc/base
netlist=${1:-$results/6_final.v}
work=${2:-build/scan-shift}
netlist_folder=$(dirname "$netlist")
flow_log=${3:-${netlist_folder/\/results\//\/logs\/}/3_3_place_gp.log}
time_limit=${SCAN_SHIFT_TIME_LIMIT:-1200}

fail() {
  echo "SCAN SHIFT FAIL $*"
  exit 1
}

# Tools and inputs
for tool in python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done
echo "tools: $(iverilog -V 2>&1 | head -n 1)"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in "$netlist" "$flow_log" tb/scan_shift_tb.v scripts/scan_chains.py "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" $models; do
  [ -f "$file" ] || fail "missing $file"
done
case $work in
  "" | . | .. | /) fail "work folder '$work' would be emptied" ;;
esac
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
started=$(date +%s)

# Chains from the netlist
python3 scripts/scan_chains.py --netlist "$netlist" --flow-log "$flow_log" --out "$work" --simulation-copy "$work/netlist.v" \
  --models "$cells/sg13g2_stdcell.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  > "$work/chains.log" 2>&1
status=$?
cat "$work/chains.log"
[ $status -eq 0 ] || fail "chain extraction failed (status $status)"
grep -q "^SCAN CHAINS PASS" "$work/chains.log" || fail "no verdict from scan_chains.py"
[ -f "$work/scan_chains.vh" ] && [ -f "$work/netlist.v" ] || fail "no chain lengths or netlist copy for the bench"

# Cell models for Icarus
# The timing blocks go, and their delayed pins become the pins themselves. Each flop output
# gets 1 ns: with zero-delay clock buffers, some flops otherwise take their predecessor's new
# value on the same edge, and the core chains lose bits.
python3 - "$cells/sg13g2_stdcell.v" "$work/cells.v" << 'EOF' || fail "cell models not prepared"
import re
import sys

text = open(sys.argv[1]).read()
text, timing = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
text, delayed = re.subn(r"^(\s*)wire (delayed_\w+(?:,\s*delayed_\w+)*);",
                        lambda match: match.group(1) + " ".join(f"wire {name} = {name[8:]};"
                                                                for name in re.split(r",\s*", match.group(2))),
                        text, flags=re.M)
text, outputs = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #1 (\1, \2);", text)
if not (timing and delayed and outputs) or re.search(r"\$setuphold|wire delayed_\w+\s*[,;]", text):
    sys.exit("unexpected cell model layout")
for cell in ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_dfrbpq_1"):
    body = re.search(rf"^module {cell} .*?^endmodule", text, flags=re.S | re.M)
    if not body or "buf #1 (Q, int_fwire_IQ);" not in body.group(0):
        sys.exit(f"{cell}: output delay not applied")
open(sys.argv[2], "w").write(text)
print(f"cell models: {timing} timing blocks removed, {delayed} delayed pin sets tied, {outputs} flop outputs delayed")
EOF

# Simulation
iverilog -g2012 -DFUNCTIONAL -I "$work" -o "$work/sim" -s scan_shift_tb tb/scan_shift_tb.v "$work/netlist.v" \
  "$work/cells.v" "$cells/sg13g2_udp.v" $models > "$work/compile.log" 2>&1
status=$?
head -n 20 "$work/compile.log"
[ $status -eq 0 ] || fail "compilation failed (status $status)"
compiled=$(date +%s)

timeout "$time_limit" vvp -n "$work/sim" > "$work/sim.log" 2>&1
status=$?
grep -E "^(chain|SCAN SHIFT)" "$work/sim.log"
[ $status -ne 124 ] || fail "simulation timed out after $time_limit s"
[ $status -eq 0 ] || fail "simulation ended with status $status"
finished=$(date +%s)
echo "time: extraction and compilation $((compiled - started)) s, simulation $((finished - compiled)) s"

grep -q "^SCAN SHIFT FAIL" "$work/sim.log" && exit 1
[ "$(grep -c "^SCAN SHIFT PASS" "$work/sim.log")" -eq 1 ] || fail "no verdict in $work/sim.log"
[ "$(grep -cE "^chain [0-9]+: .*: pass$" "$work/sim.log")" -eq 9 ] || fail "not every chain reported a pass"
exit 0
