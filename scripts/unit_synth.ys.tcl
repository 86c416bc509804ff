# Synthesis with the module hierarchy kept, for cell counts per unit
# Environment: UNIT_FILES (RTL files), UNIT_OUT (JSON netlist)
yosys -import
set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

read_liberty -lib $liberty
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty -lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_slang {*}$::env(UNIT_FILES) --top ivtc --keep-hierarchy
hierarchy -check -top ivtc
synth -top ivtc
dfflibmap -liberty $liberty
abc -liberty $liberty
opt_clean -purge
tee -o [file rootname $::env(UNIT_OUT)].stat stat -liberty $liberty
write_json $::env(UNIT_OUT)
