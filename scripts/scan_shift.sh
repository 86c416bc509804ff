#!/bin/bash
# Scan shift simulation of the final netlist: scripts/scan_shift.sh [NETLIST] [WORK_DIR] [FLOW_LOG] [STITCHED_ODB]
set -uo pipefail
results=build/flow/results/ihp-sg13g2/ivtc/base
netlist=${1:-$results/6_final.v}
work=${2:-build/scan-shift}
netlist_folder=$(dirname "$netlist")
flow_log=${3:-${netlist_folder/\/results\//\/logs\/}/3_3_place_gp.log}
stitched_odb=${4:-$netlist_folder/3_3_place_gp.odb}
time_limit=${SCAN_SHIFT_TIME_LIMIT:-600}

fail() {
  echo "SCAN SHIFT FAIL $*"
  exit 1
}

# Tools and inputs
for tool in python3 openroad iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done
echo "tools: $(iverilog -V 2>&1 | head -n 1)"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in "$netlist" "$flow_log" "$stitched_odb" tb/scan_shift_tb.v scripts/scan_chains.py "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" $models; do
  [ -f "$file" ] || fail "missing $file"
done
case $work in
  "" | . | .. | /) fail "work folder '$work' would be emptied" ;;
esac
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
started=$(date +%s)

# Stitched order
# The reference is read from the database that the stitching wrote, never from the netlist under test,
# because a netlist traced against itself cannot show two flops that changed places.
cat > "$work/stitched_order.tcl" << 'EOF'
read_db $::env(STITCHED_ODB)
set block [ord::get_db_block]

proc fail {message} {
  puts "STITCHED ORDER FAIL $message"
  exit 1
}

proc clock_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return none }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return none }
    set net [$input getNet]
  }
  return none
}

# Scan data pins and scan outputs after a net, through buffers and delay cells
proc successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        if {[[$iterm getMTerm] getName] eq "SCD"} { lappend found $inst }
      } elseif {[regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $found
}

set out [open $::env(STITCHED_OUT) w]
set total 0
for {set chain 0} {$chain < 9} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "scan_in\[$chain\] missing" }
  set net [$port getNet]
  set position 0
  set seen {}
  while 1 {
    set next [successors $net]
    if {[llength $next] != 1} { fail "chain $chain: [llength $next] successors after position $position" }
    set next [lindex $next 0]
    if {$next eq "scan_out\[$chain\]"} break
    if {[string match scan_out* $next]} { fail "chain $chain ends on $next" }
    set name [$next getName]
    if {[dict exists $seen $name]} { fail "chain $chain: loop at $name" }
    dict set seen $name 1
    puts $out "$chain $position [clock_port [[$next findITerm CLK] getNet]] $name"
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} { fail "chain $chain: $name has an open Q" }
    incr position
  }
  incr total $position
}
close $out
puts "STITCHED ORDER PASS 9 chains, $total flops"
EOF
STITCHED_ODB=$stitched_odb STITCHED_OUT=$work/stitched.txt \
  openroad -no_init -no_splash -exit "$work/stitched_order.tcl" > "$work/stitched.log" 2>&1
status=$?
grep -E "^STITCHED ORDER" "$work/stitched.log"
[ $status -eq 0 ] || fail "stitched order not read from $stitched_odb (status $status)"
grep -q "^STITCHED ORDER PASS" "$work/stitched.log" || fail "no verdict from the stitched order in $work/stitched.log"
echo "stitched order: $stitched_odb"

# Chains from the netlist
python3 scripts/scan_chains.py --netlist "$netlist" --flow-log "$flow_log" --stitched "$work/stitched.txt" --out "$work" \
  --simulation-copy "$work/netlist.v" \
  --models "$cells/sg13g2_stdcell.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  > "$work/chains.log" 2>&1
status=$?
cat "$work/chains.log"
case $status in
  0) grep -q "^SCAN CHAINS PASS" "$work/chains.log" || fail "no verdict from scan_chains.py" ;;
  2) grep -q "^SCAN CHAINS FAIL .* problems in order or clocks" "$work/chains.log" || fail "no verdict from scan_chains.py" ;;
  *) fail "chain extraction failed (status $status)" ;;
esac
structure=$status
[ -f "$work/scan_chains.vh" ] && [ -f "$work/netlist.v" ] || fail "no chain order or netlist copy for the bench"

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
[ "$structure" -eq 0 ] || fail "the simulation passed, but the netlist's chain order or clocks differ from the stitching"
exit 0
