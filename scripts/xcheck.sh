#!/bin/bash
# Four-state check of ivtc in Icarus: scripts/xcheck.sh [RTL_DIR] [WORK_DIR]
# The RTL goes through Yosys without optimization (proc, flatten), so that
# Icarus simulates plain Verilog in which unreset flops start unknown.
set -euo pipefail
rtl_dir=${1:-rtl}
work=${2:-build/xcheck}
mkdir -p "$work"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog
files=$(python3 -c 'import json,sys; print(" ".join(sys.argv[1] + "/" + f.split("/")[-1] for f in json.load(open("design.json"))["files"]))' "$rtl_dir")

# Elaborated RTL
yosys -q -l "$work/yosys.log" -p "
  read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
  read_slang $files --top ivtc
  hierarchy -top ivtc
  proc
  flatten
  opt_clean
  pmuxtree
  bwmuxmap
  write_verilog -noattr $work/ivtc_rtl.v"

# Clock gate cell from the kit's model, without its timing block, which
# Icarus does not take. Its delayed pins become the pins themselves.
{
  sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' "$cells/sg13g2_stdcell.v" \
    | sed '/specify/,/endspecify/d' \
    | sed 's/^\s*wire delayed_GATE, delayed_SCE, delayed_CLK;/  wire delayed_GATE = GATE;\n  wire delayed_SCE = SCE;\n  wire delayed_CLK = CLK;/'
  sed -n '/^primitive ihp_latch (/,/^endprimitive/p' "$cells/sg13g2_udp.v"
} > "$work/clock_gate_cell.v"
grep -q "wire delayed_CLK = CLK" "$work/clock_gate_cell.v" || { echo "XCHECK FAIL clock gate model not found"; exit 1; }

iverilog -g2012 -DFUNCTIONAL -o "$work/sim" -s xcheck_tb tb/xcheck_tb.v "$work/ivtc_rtl.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$work/clock_gate_cell.v"
timeout 600 vvp -n "$work/sim" | tee "$work/sim.log"

grep -q "XCHECK FAIL" "$work/sim.log" && exit 1
grep -q "^XCHECK PASS" "$work/sim.log" || { echo "XCHECK FAIL no verdict"; exit 1; }
