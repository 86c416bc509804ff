Run 043: make signoff of f75a209, stopped at global route
==========================================================

``make signoff`` on a clean clone of f75a209, the first commit with the rounded half vector and the video
blocks left out of the field class. It was stopped 30 minutes in, during global route, because a review of
the new class rule (rows 28 and 29 of doc/design_review.rst) showed that leaving video blocks out keeps a lock
on video after a wipe or a dissolve from film, and locks on a film inset in a mostly video picture. The class
V of commit a5f492c mends both, and run 044 is the full run of that RTL.

The run decided one more thing. A dry run of flow/revb_eco.tcl on its 3_3_place_gp.odb, stopped before
routing, mapped both revision B changes on the new synthesis (tie-break 14 gates, sticky bit 12), so the RTL
change alone left the ECO's queries intact. The next synthesis (run 044) did not, see
:doc:`044_make_signoff`.

Nothing of the run is kept beyond this record.
