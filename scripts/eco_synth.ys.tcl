# Synthesis for the revision B cone count: hierarchy kept, so that a change
# stays inside its own module and the counter compares like with like.
yosys -import
set rtl_dir $::env(ECO_RTL)
set out $::env(ECO_OUT)
set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set files {}
foreach name $::env(ECO_FILES) {
  lappend files [file join $rtl_dir [file tail $name]]
}
read_liberty -lib $liberty
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty -lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_slang {*}$files --top ivtc
hierarchy -check -top ivtc
synth -top ivtc
dfflibmap -liberty $liberty
abc -liberty $liberty
opt_clean -purge
write_json $out
