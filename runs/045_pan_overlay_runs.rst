Run 045: the bench runs pan and overlay before and after the RTL change
========================================================================

The bench runs ``pan`` and ``overlay`` (tb/README.rst) were run through the sign-off command's bench class
on the RTL of 7c26ee2, which is release 1.1's RTL, on f75a209 (video blocks left out of the class, no
class V), and on e6e1156, whose RTL equals a5f492c's. Each run also passed on seeds 2 to 9 of the new RTL,
and on revision B's RTL with ``+revision=B``; revision B's list in design_revb.json holds twelve runs, the
most the command takes, so the two are not in it.

+-------------------------------+-------------------------------------+-------------------------------------+
| RTL                           | pan                                 | overlay                             |
+===============================+=====================================+=====================================+
| e6e1156 (a5f492c's RTL)       | PASS, 710,889 cycles, 4.8 s         | PASS, 448,346 cycles, 3.3 s         |
+-------------------------------+-------------------------------------+-------------------------------------+
| 7c26ee2, present model and    | FAIL at cycle 18,771: field set 3   | FAIL at cycle 52,175: field set 4,  |
| bench                         | block 0, record 00c00003, expected  | decision 00040400, expected         |
|                               | 00800003                            | 00040000                            |
+-------------------------------+-------------------------------------+-------------------------------------+
| 7c26ee2 with its own model    | FAIL: the left 3 and left 1 3:2     | FAIL: the model did not lock to     |
| (bench before class V)        | sections and the 2:2 left section   | 3:2, and every decision equals the  |
|                               | never lock, and mirror mismatches   | one without n_video                 |
+-------------------------------+-------------------------------------+-------------------------------------+
| f75a209 (no class V)          | PASS                                | FAIL: the wipe keeps the lock       |
|                               |                                     | (field set 19), the inset locks     |
|                               |                                     | (field set 33)                      |
+-------------------------------+-------------------------------------+-------------------------------------+

On 7c26ee2 the overlay run's decisions equal those of its second model, which classes from n_same and n_new
alone, so that model reproduces the old rule. In overlay, 10 of the 16 decisions of the crawl section differ
from the old rule's. The present bench uses CLASS_V and no longer compiles against 7c26ee2's model, so the
third row is the bench as it stood before class V.
