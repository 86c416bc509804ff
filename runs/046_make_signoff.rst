Run 046: make signoff of the new RTL, stopped in the ECO's second round
=======================================================================

``make signoff`` on a clean clone of 66fc37c, 8 flow threads, started 00:26 UTC. The flow up to the routed
database repeats run 044 exactly: the routed database reads the same -1.224 ns on the same path, the same
register spread (0.647 ns) and the same memory clock balance (+0.530 ns). The run was stopped once in the
first round of the routed-database ECO, moved to 960b1b9 and restarted from that stage, and stopped for good
in the second round, because the round's own estimate already failed the clock checks.

Clock estimates after the moves
-------------------------------

In run 044 the first round estimated +0.313 ns and extracted -0.379 ns, and its memory clock balance went
from +0.214 ns estimated to -0.328 ns extracted. The round's clock moves connect buffers to taps up to 400 um
away, and the old extraction of those nets, read over the estimate, has no wire to the new pins. With
960b1b9 the moved nets are left out of that read and keep their placement estimate. The ECO stage alone on
this run's routed database, stopped before routing, gave (4 threads each):

+---------------------------------------+---------------------------+---------------------------+
| After the first round's clock moves   | Old extraction kept       | Moved nets estimated      |
|                                       | (66fc37c)                 | (960b1b9)                 |
+=======================================+===========================+===========================+
| Setup WNS, slow                       | -0.961 ns                 | -0.946 ns                 |
+---------------------------------------+---------------------------+---------------------------+
| Register spread                       | 0.438 ns                  | 0.373 ns                  |
+---------------------------------------+---------------------------+---------------------------+
| Memory clocks                         | +0.214 ns                 | -0.248 ns                 |
+---------------------------------------+---------------------------+---------------------------+

The run then went on with 960b1b9 from the routed database::

  Round 1, estimated after repair, corner slow: setup WNS 0.321 ns, TNS 0.000 ns, hold WNS 0.169 ns, TNS 0.000 ns
  Round 1, estimated after repair: core clock registers 0.373 ns apart
  Round 1, estimated after repair: memory clocks at most -0.248 ns from their registers
  [INFO FLW-0951] Round 1: 56 new or resized cells, 145 nets routed again.
  Round 1, extracted, corner slow: setup WNS -0.407 ns, TNS -1.158 ns, hold WNS 0.168 ns, TNS 0.000 ns
  Round 1, extracted, corner fast timed alone: hold WNS -0.006 ns, TNS -0.009 ns
  Round 1, extracted: core clock registers 0.500 ns apart
  Round 1, extracted: memory clocks at most -0.328 ns from their registers
  Round 2, estimated after repair, corner slow: setup WNS 0.312 ns, TNS 0.000 ns, hold WNS 0.168 ns, TNS 0.000 ns
  Round 2, estimated after repair: core clock registers 0.613 ns apart
  Round 2, estimated after repair: memory clocks at most +0.365 ns from their registers

The new estimate came within 0.08 ns of the extracted memory balance (0.54 ns before), but 0.127 ns under the
extracted spread (0.065 ns before), and the round's extraction is within 0.03 ns of run 044's on every
figure. The setup miss is not a clock effect: the first round's worst endpoints are the window fetch's line
and staging registers (-0.41 to -0.07 ns). The second round moved four memory clock pins onto register
leaves and estimated a spread of 0.613 ns and a memory balance of +0.365 ns before its reroute, so it could
not pass, and the run was stopped in its detailed route. The first round's detailed route took 40 minutes
(681 violations in the first pass) and its antenna pass another 42.

The window fetch paths
----------------------

The routed worst path runs from a tag register through the enable decode to a staging register, across the
ref3 macro: its cells sit in the back band (y near 1,210 um) and above ref3 (y near 1,500 um), and ref3 spans
y 1,244 to 1,463 um. The same path on the global routes, with the flow's own layer values:

+------------------------------+---------+-------------+----------+-------------------+------------------+
| Net (driver)                 | HPWL    | Global      | Routed   | Load, global      | Load, routed     |
|                              | (um)    | route (um)  | (um)     | route (pF)        | (pF)             |
+==============================+=========+=============+==========+===================+==================+
| _077792_ (nand2_1)           | 360     | 850         | 795      | 0.149             | 0.177            |
+------------------------------+---------+-------------+----------+-------------------+------------------+
| net31410 (buf_1)             | 432     | 1,145       | 1,186    | 0.214             | 0.296            |
+------------------------------+---------+-------------+----------+-------------------+------------------+
| net29921 (buf_1)             | 301     | 706         | 902      | 0.125             | 0.197            |
+------------------------------+---------+-------------+----------+-------------------+------------------+
| _085501_ (nand2_1)           | 379     | 670         | 824      | 0.122             | 0.171            |
+------------------------------+---------+-------------+----------+-------------------+------------------+

Both routers take the nets around or over the macro at about twice their half-perimeter, so the global
route sees the detour, but the routed wires extract 1.2 to 1.6 times its capacitance. The path's data delay
grows from 7.53 ns at global route to 9.21 ns routed, and its slack from +0.553 to -1.224 ns. Every stage has
a drive 1 cell at 1.1 to 1.6 ns of slew, which the Liberty limit of 2.5 ns allows, so no repair at global
route touches them while the path meets timing there. The ECO's repair then buffers these nets on
placement estimates, and the reroute puts the detour back. That would explain the first round's 0.7 ns gap
between estimate and extraction, though no net-by-net comparison of the round's own result was made.

On this run's global-route database, ``repair_design -slew_margin 70`` (slews held to 0.75 ns) found 991 slew
misses, resized 720 cells and added 434 buffers in 316 nets, took the path from +0.553 to +1.891 ns and the
worst slack from -0.277 to -0.075 ns (prev ingest, unrelated), on global-route parasitics. Commit 67e97d2 puts
that repair into flow/global_route_post.tcl, and run 047 takes it from this run's tree database.

Not run
-------

No GDS, fill, sign-off, project check or revision B step of the new RTL ran. The table row gives the first
round's extraction.
