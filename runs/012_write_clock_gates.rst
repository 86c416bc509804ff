Memory write clock gates beside their memories
==============================================

Run 011 showed eight of the ten memory write clocks with slews of 0.89 to 1.79 ns at their A_CLK pins, against the
memory's limit of 0.6 ns. The tree report of run 009 had already shown them (up to 2.27 ns, before the
repair in flow/cts.tcl), and run 009's record missed them. Each write clock gate (sg13g2_slgcp_1, the weakest
cell on the clock) drives its memory's clock pin alone. The tree builder leaves such a net unbuffered::

    [WARNING CTS-0041] Net "u_ref_band.g_bank\[1\].u_sram.write_clk" has 1 sinks. Skipping...

and repair leaves clock nets alone, so the gate drove a wire of several hundred microns wherever placement had
put it, near its enable logic.

Runs 012a to 012c each build the tree again on run 008's placed database and are judged with make timing-cts
(placement parasitics, slow corner).

Run 012a put a sg13g2_buf_16 beside each gate in flow/cts.tcl. Two pins still failed (0.73 and 0.63 ns), and
the write clocks then arrived at 2.54 to 3.76 ns, up to 0.9 ns before the registers, because the tree had
balanced the gates with their slow edges. This was dropped.

Run 012b moves each write clock gate beside its memory's pin edge before the tree is built
(flow/cts_memories.tcl), so the tree brings the clock to the gate there and the gate's output wire is short::

    [INFO FLW-0943] u_ref_band.g_bank\[1\].u_write_gate.u_cell moved beside u_ref_band.g_bank\[1\].u_sram.u_macro.

No write clock pin was then over its limit, but the gates' enable nets now ran from the enable logic to the
memory, with slews up to 4.81 ns (u_ref_band.g_bank[1].u_write_gate.u_cell/GATE), because flow/cts.tcl
repaired only timing. Run 012c adds repair_design after the constraints are read again, which inserted 8 buffers
on 10 nets and resized 7 cells.

+-----------------------------------+--------------------+--------------------+--------------------+
| Figure                            | Run 009            | Run 012a (buffer)  | Run 012c (moved)   |
+===================================+====================+====================+====================+
| Write clock pins over 0.6 ns      | 8 (tree report)    | 2                  | 0                  |
+-----------------------------------+--------------------+--------------------+--------------------+
| Write clock latency, slow corner  | 3.35 to 3.64 ns    | 2.54 to 3.76 ns    | 3.66 to 3.86 ns    |
+-----------------------------------+--------------------+--------------------+--------------------+
| Core register latency             | 3.15 to 3.84 ns    | 3.15 to 3.84 ns    | 3.49 to 3.99 ns    |
+-----------------------------------+--------------------+--------------------+--------------------+
| Setup WNS, slow corner            | +0.066 ns          | +0.066 ns          | +0.041 ns          |
+-----------------------------------+--------------------+--------------------+--------------------+
| Hold WNS, slow and fast corner    | +0.055, +0.050 ns  | +0.039, +0.048 ns  | +0.056, +0.050 ns  |
+-----------------------------------+--------------------+--------------------+--------------------+
| Hold buffers                      | 681                | 519                | 648                |
+-----------------------------------+--------------------+--------------------+--------------------+
| Vector stage slack                | +5.612 ns          | +5.612 ns          | +5.612 ns          |
+-----------------------------------+--------------------+--------------------+--------------------+

In run 012c every memory clock pin, read and write, lies between 3.60 and 3.86 ns, inside the registers'
range. The tree is 0.15 ns longer than in run 009, because the gates now sit at the memories, away from the
rest of the tree. Five memory address pins remain over 0.6 ns (u_ref_band.g_bank[3] A_ADDR[5] to [8] at up to
0.78 ns, and u_prev_band.g_bank[2] B_ADDR[7]). They were not compared with run 009.

Run 012c was also routed globally (make global-route, 9.6 minutes). It left no overflow (20.3% usage,
5.56 m), and the flow's report counts no slew violation, against 8 in run 010, all of them write clocks
there::

    max slew violation count 0
    max fanout violation count 11
    worst slack max -0.03
    clk period_min = 9.29 fmax = 107.63

The repair ended at +0.050 ns for setup and hold, and the antenna jumpers inserted after it (135 on 108 nets)
moved setup to -0.03 ns. The 11 fanout violations (5 in run 010) were not looked into. Run 012c has not been
routed in detail, so its effect on run 011's extracted timing is not known yet.
