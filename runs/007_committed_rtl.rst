CI measurement and the committed RTL
====================================

Run 006 is make ci on a clean build/flow, and run 007 is make place from synthesis on commit 966b06e, the
first commit with the window fetch and register file changes in place. Neither run changed the flow.

CI
--

The ci target took 29 min 25 s on this machine, with the flow on 8 threads and sign-off on 7::

    ci: signoff-bench failed
    ci: global-place passed
    ci: flow-logs passed
    ci: detail-place passed
    ci: signoff-early passed
    ci: check-floorplan passed
    ci: check-floorplan-fault passed
    ci: signoff-mutants failed
    ci: 6 passed, 2 failed

The two failures belong to the RTL and testbench of that moment. The bench failed its cadence run (register
0x02 read 00000940 after a field was abandoned while locked, 00000971 expected), and the mutant run stopped
because the workload run, with no mutant on, fails on the RTL as Yosys reads it (record 00026f00 for block 0,
0000008a expected). The bench takes about 4 min, the flow to global placement about 16 min, detailed placement
with the repair about 5 min and the early sign-off under a minute.

Committed RTL
-------------

+----------------------------------+--------------------+--------------------+
| Figure                           | Run 006            | Run 007            |
+==================================+====================+====================+
| Logic cells after synthesis      | 51,009             | 51,388             |
+----------------------------------+--------------------+--------------------+
| Setup WNS, slow corner           | +0.151 ns          | +0.098 ns          |
+----------------------------------+--------------------+--------------------+
| Setup TNS, slow corner           | 0                  | 0                  |
+----------------------------------+--------------------+--------------------+
| Hold WNS, slow corner            | -0.394 ns          | -0.407 ns          |
+----------------------------------+--------------------+--------------------+
| Setup WNS, fast corner           | +2.538 ns          | +2.590 ns          |
+----------------------------------+--------------------+--------------------+
| Vector stage slack               | +4.719 ns          | +5.749 ns          |
+----------------------------------+--------------------+--------------------+
| Utilization, core less keep-out  | 53.1%              | 53.1%              |
+----------------------------------+--------------------+--------------------+
| Utilization, whole core          | 52.3%              | 52.3%              |
+----------------------------------+--------------------+--------------------+
| Spare share                      | 2.34%              | 2.33%              |
+----------------------------------+--------------------+--------------------+
| Farthest logic from a spare      | 120.2 um           | 127.2 um           |
+----------------------------------+--------------------+--------------------+

In run 007 the placement repair started from 31 failing endpoints, the worst again scan_en into the register
bridge (-0.194 ns), and ended at +0.109 ns. After detailed placement the worst endpoints are the first stage
of the argmin tree (u_search_engine.u_argmin.stage_column and stage_sad, +0.10 to +0.13 ns). In the
functional view no endpoint fails. The excerpts are in 007_place_timing.txt and 007_check_floorplan.txt, and
ivtc_placed.png shows this run.

The scan_en tree is built of sg13g2_buf_1 with slews near 1 ns at the slow corner. It meets the flow's bound,
but the shift mode and the tree have not been timed after the clock tree.
