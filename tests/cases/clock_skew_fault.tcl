# A read clock taken off its leaf and tied to the clock port's net, ahead of the whole tree
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set memory [$block findInst {u_ref_band.g_bank\[0\].u_sram.u_macro}]
set root [[$block findBTerm clk] getNet]
set pin [$memory findITerm B_CLK]
$pin disconnect
$pin connect $root
write_db $::env(FAULTY_ODB)
