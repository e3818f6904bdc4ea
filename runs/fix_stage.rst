Fix stage on the routed database (runs d1 and d1f)
==================================================

Run d1 (``make signoff`` of both revisions at 6a2d9a7) ended the base's ECO
stage at -0.105 ns on 11 ``clk`` endpoints. Each ECO round repairs on the
extraction and then builds new guides for every net and routes the block
again, and the new global route moved the worst path far more than the
repair had gained::

   round 0: setup failing 1, hold failing 0
   worst slack max -0.154      (after repair, on the extraction)
   worst slack max -0.914      (after the new global and detailed route)
   round 1: setup failing 1, hold failing 0
   worst slack max -0.045
   worst slack max -0.105

The paths left are of two classes. One register (``lane[10].ring.lane_en``,
the enable of lane 10 after synthesis merged its copies) reaches the DELAY
copies of the crossing, the sample counts of lane 9 and the channel copies.
The combiner's antenna-done register is clocked from the channel-0 tree,
about 0.2 ns after the registers of the LMS error stage that it feeds.

Fix
---

``flow/eco_fix.tcl`` runs after the ECO stage. It repairs setup on the
routed database by cell sizing and pin swaps alone (``repair_timing
-sequence "sizeup,swap"``), so no net is added or removed and every net
keeps its guide. Only the resized cells are legalized, the global router
updates the guides of the nets that changed (incremental global routing),
and the block is routed again along its guides with all signal wires
removed. The resizer stopped with signal 11 in the global router's callback
when incremental routing was not open around the repair. Reading the routed
wires back as the surroundings of a partial route was not tried again (see
the run record of the ECO stage).

Results
-------

Run d1f takes d1's ECO database and runs the fix stage with the flow's
command (``flow/eco_fix.tcl``, eight threads), then the finish stage and
sign-off.

================================ ============ ============ ==============
step (func, slow)                estimate     routed       cells resized
================================ ============ ============ ==============
d1 ECO stage                                  -0.105
trial, margin 0.05, one round    +0.035       -0.028       4 (18 swaps)
round 1, margin 0.1              +0.035       -0.096       9 (49 swaps)
round 2, margin 0.1              +0.066       -0.066       14 (74 swaps)
================================ ============ ============ ==============

Each route along the kept guides ended with no router violation and no
antenna violation after its rounds, in about 14 minutes of detailed routing
at eight threads. The route still moves the worst path by 0.06 to 0.13 ns
against the estimate, so sizing alone closes only misses of that order. The
trial's database (-0.028 ns) was overwritten by the two-round run and was
not signed off.

Sign-off of d1f ended in SIGNOFF FAIL with 28 checks passed: setup open at
-0.066 ns on 3 of 20,158 endpoints, all from ``combiner.antenna_done[1]``
into ``lms_error.alternating_product.group[1]``, and record failed on c1's
figures (renewed from d1f with ``--record``). Hold (+0.106 ns at fast), the
electrical limits, DRC, LVS, IR drop (0.13 %) and the rest pass, and scan
shift passes on d1f's final netlist.
