Run 014: decap cells before detailed routing (stopped)
======================================================

Run 014 (commit c1021d2, continued from run 013's global route) placed the decap and filler cells
(sg13g2_decap_8, decap_4, fill_2, fill_1) ahead of the stock detailed route, as flow/config.mk's
FILL_CELLS then did. The rows were then full, so the antenna repair after detailed routing found no site
for its diodes and the detailed placer stopped::

    [ERROR DPL-0036] Detailed placement failed.

The run was stopped there. It decided that the decap and filler cells go in only after the ECO's antenna
rounds (commit 964e0dc): flow/route_eco.tcl fills the rows, and each antenna round takes the fillers out,
repairs and fills again.
