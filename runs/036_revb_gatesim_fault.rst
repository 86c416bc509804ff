Run 036: revision B's new bench runs on revision A's netlists
=============================================================

``make revb-gatesim-fault`` (mk/revb.mk) runs the bench runs ``ties`` and ``sticky`` of design_revb.json,
with revision B's bench and the model at revision B, through the sign-off command's gatesim class on
revision A's two netlists: its synthesis with the scan pins connected (files.synth, 1_3_scan_pins.v) and
its final netlist, which the command writes from 6_final.odb. gatesim runs each from three random starts
and from all ones. The target passes only when the gatesim class fails and each of the sixteen logs holds
the message of the missed change: ``record ..., expected`` for ``ties`` and
``register 0x02 after the lock dropped: read`` for ``sticky``, with no ``scenario not reached``.

Both runs below use the databases of run 032 (make signoff of d596396), with ``SIGNOFF_CORES=2``. The
target is run with ``RESULTS`` set to the folder that holds the netlists.

+-----------------------------------+---------------------------------------------------+------------------+
| Input                             | gatesim                                           | Target           |
+===================================+===================================================+==================+
| revision A: run 032's             | fails, 0 of 4 items: ``ties`` fails from seed1,   | passes           |
| 1_3_scan_pins.v and 6_final.odb   | seed2, seed3 and ones on both netlists (first:    |                  |
|                                   | block 2, record 00000110 where 00000000 is        |                  |
|                                   | expected, cycle 1809); ``sticky`` fails from every|                  |
|                                   | start on both (STATUS read 00000000 where         |                  |
|                                   | 00008000 is expected, cycle 11842); 1,047 s       |                  |
+-----------------------------------+---------------------------------------------------+------------------+
| bad input: revision B's netlists  | passes, 4 of 4 items, 1,005 s                     | fails at the     |
| of run 032 (revb_synth's          |                                                   | gatesim step, as |
| 1_3_scan_pins.v and the revb      |                                                   | it must          |
| folder's 6_final.odb)             |                                                   |                  |
+-----------------------------------+---------------------------------------------------+------------------+

The second row also shows both new runs passing at gate level on revision B's synthesis and on run 032's
revision B layout. That layout holds the ECO of d596396, whose cadence_break differs from the patched RTL
only in states that the machine cannot reach (run 033), so it says nothing about the ECO that follows
run 033.

The target becomes a step of ``make signoff`` (after ``clock-skew-fault``), and the copy of the patched RTL
that it reads (``make revb``) is now made before the two branches of ``make signoff`` start.
