ECO and fix stages keep their best round (run s5)
=================================================

Run s5 is ``make signoff REVISION_THREADS=7 SIGNOFF_ARGS=--record`` from
empty build folders, both revisions side by side at seven threads each. It
was started from the tree of 9b424b6; ``flow/rounds.tcl`` was replaced by
that of 760405b on the placed database before either revision reached its
ECO stage, so every stage ran on the content of 760405b (the two commits
differ in that file alone, and 0aeb318 after them in the run table alone).

Cause
-----

The ECO stage repairs the routed database on its extraction and then routes
the whole block again, because routing only the changed nets among the kept
wires failed (run record of the ECO stage). The new route moves nets that
the repair estimated from placement, and it can give back more than the
repair gained. Before 9b424b6 the stage handed on its last round whatever it
scored. In run s3 that was the worse of two::

   routed database     -0.315 ns
   round 1             +0.264 ns at the repair, -0.206 ns after its route
   round 2             +0.173 ns at the repair, -1.398 ns after its route
   handed on           round 2, -1.398 ns

Fix
---

Each round of the ECO stage and of the fix stage writes its database apart
(``6_eco_N.odb``, ``6_fix_N.odb``) and is scored on its own extraction by
the worst slack of setup and hold at the slow and fast corners
(``flow/rounds.tcl``). A round that scores no better than the best before it
ends the stage, and the stage's output is a copy of the best round, or of its
input when no round improved on it. When the design in memory is not the
kept round, the stage's timing report says which round was kept and the next
stage reports the kept database.

A first version read only the first path that ``find_timing_paths -corner
C -group_path_count 1`` returns, which is one path for each path group, and
scored the placed base of s5 at +0.499 ns where its worst hold was -0.178 ns
(ideal clocks). 760405b takes the worst over every group; on the same
database the score was -0.178 ns, equal to ``report_worst_slack -min``.

Figures of s5
-------------

Setup at the slow corner, ``func``, from the stages' own extraction (the ECO
stage's repair figures are its estimate before the route)::

                        base (echinacea)          final drop (echinacea_slip)
   routed database      -0.382 ns (3 endpoints)   -0.341 ns (31 endpoints)
   round 1 repair       +0.211 ns                 +0.201 ns
   round 1 routed       -0.281 ns                 -0.280 ns
   round 2 repair       +0.041 ns                 +0.084 ns
   round 2 routed       +0.078 ns                 -0.028 ns
   kept                 round 2                   round 2

In both revisions the second round was the best, so the new rule changed
nothing that the old stage would have handed on in this run. The path that
a round's route takes back is not the repaired one: the base's routed worst
path ran from lane 4's frame-step copy into ``formed_step[9]`` of its
weight bank through a chain of seven wire buffers, and after round 1 the
worst path ran from ``combiner.frame_step[7]`` into the complex multiplier's
operand register ``mac_array.group[2].unit[1].cmac.xs[7]`` through a
``sg13g2_buf_2`` that the repair had added (``fanout56477``, 0.30 pF and
0.95 ns slew after the route). Round 2 repaired that path and its route held
it (+0.078 ns).

The base's fix stage had nothing to repair (0 rounds). The final drop's fix
stage resized two cells in one round and routed along the kept guides,
which took it from -0.028 ns to +0.057 ns, and kept that round. Neither
revision's shift-mode stage found an endpoint within 0.05 ns.

Sign-off (signoff 1.6d, ``--record``) of the same run::

   SIGNOFF PASS echinacea: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS echinacea_slip: 30 passed; not applicable: rebuilt, levels, faults, record

The own scripts passed on both revisions in the same run (scan shift on the
final netlist, four-state, the pin-order check, and the floorplan check,
the base's with its one listed utilization miss and the final drop's with
its 56 % cap). ``signoff run --release`` on each configuration, on the same
build folders and the recorded figures, ended::

   SIGNOFF PASS echinacea: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS echinacea_slip: 31 passed; not applicable: rebuilt, levels, faults

The worst paths of both revisions are in the worst-path record.

What was not shown
------------------

The branch that ends the stage on a worse round did not run in s5, because
no round scored worse than the one before it. Its code was read and its
score function was run on the placed base only.
