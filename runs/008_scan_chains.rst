Scan chains stitched after global placement
===========================================

Run 008 is run 007's placement with the scan chains stitched, on the same RTL (966b06e). Synthesis already
makes every flop but the synchronizers' first stages a scan flop, and until now each scan data pin took the
flop's own D. flow/scan_chains.tcl now runs in the post-global-placement hook (flow/global_place.tcl), after
the spare cells exist, so that the spare flops join the chains.

Stitching
---------

The script follows each scan flop's clock back through clock gates and buffers to its port. The 8,747 flops
on clk (spare flops and the gated branches included) are ordered along a serpentine of 40 um strips over the
core and cut into chains 0 to 7 of equal length, so each chain keeps to one band of the core. The 67 flops
on reg_clk form chain 8. The tie cell that the RTL puts on each scan_out is removed, and each scan_in and
scan_out gets a sg13g2_buf_1 at its pin, as buffer_ports gave the other ports::

    [INFO FLW-0931] Scan chain 0: 1093 flops from spare_group121_sdfrbpq_1_0 to u_residual_unit.pixels\[67\]$_DFFE_PP_.
    [INFO FLW-0931] Scan chain 7: 1094 flops from spare_group97_sdfrbpq_1_0 to spare_group137_sdfrbpq_1_0.
    [INFO FLW-0931] Scan chain 8: 67 flops from u_register_bridge.reg_rdata\[15\]$_DFFE_PN0P_ to u_register_bridge.req_wdata\[1\]$_DFFE_PP_.

No chain can end on a synchronizer's first stage, because those five flops are not scan flops. Chain 8 is
short, because the register domain has only the bridge. Shift time is set by the core chains.

Check
-----

The chain item of scripts/check_floorplan.tcl now follows each chain from scan_in[k] through buffers and
delay cells to the next scan data pin, until it reaches scan_out[k]. It fails on a chain that breaks, forks,
loops or ends on another port, on a scan flop in no chain, on a flop whose clock is not the chain's (clk for
0 to 7, reg_clk for 8), and on core chains more than 10% apart in length::

    PASS scan_chains              9 chains from scan_in[k] to scan_out[k] through all 8814 scan flops, each once
    PASS scan_chain_clocks        0 flops off their chain's clock (0 to 7 clk, 8 reg_clk)
    PASS scan_chain_lengths       core chains 1093 to 1094 flops (spread 0.1%, 10% allowed), register chain 67

tests/cases/floorplan_faults.tcl now also cuts chain 3 at its first flop, and make check-floorplan-fault
expects exactly three failures::

    FAIL macro_ref2               R180 at 0.00 1202.04: orientation R180, plan MX, status PLACED
    FAIL pins_current_field       1 of 36 misplaced: {cur_tdata[0] on {north}}
    FAIL scan_chains              2 problems: {chain 3 breaks after scan_in[3] with 0 successors} {1093 of 8814 scan flops in no chain}

The flow log check, both floorplan checks and signoff run --early passed on this database (the early run
reads the driven scan ports and still gives SIGNOFF PARTIAL with lock, constrained, exceptions and sdc
passing).

Results
-------

+----------------------------------+--------------------+--------------------+
| Figure                           | Run 007            | Run 008            |
+==================================+====================+====================+
| Setup WNS, slow corner           | +0.098 ns          | -0.014 ns          |
+----------------------------------+--------------------+--------------------+
| Hold WNS, slow corner            | -0.407 ns          | -0.373 ns          |
+----------------------------------+--------------------+--------------------+
| Setup WNS, fast corner           | +2.590 ns          | +2.610 ns          |
+----------------------------------+--------------------+--------------------+
| Vector stage slack               | +5.749 ns          | +5.731 ns          |
+----------------------------------+--------------------+--------------------+
| Wire length (HPWL, detailed)     | 3.257 m            | 3.448 m            |
+----------------------------------+--------------------+--------------------+
| Buffers from placement repair    | 99                 | 121                |
+----------------------------------+--------------------+--------------------+
| Utilization, core less keep-out  | 53.1%              | 53.1%              |
+----------------------------------+--------------------+--------------------+
| Spare share                      | 2.33%              | 2.32%              |
+----------------------------------+--------------------+--------------------+

The chains add about 190 mm of wire (6%). A scan data pin on each Q net took 24 more nets over the fanout
limit of 8, which the repair buffered. The worst endpoint is again the first stage of the argmin tree
(u_search_engine.u_argmin.stage_column, -0.014 ns after detailed placement), which the repair after the
clock tree takes up. No shift simulation has been run through the chains yet.
