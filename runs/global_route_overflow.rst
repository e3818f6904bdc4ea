Runs r9 and r10: the final drop's global route over capacity at a TopMetal1 strap
===================================================================================

Both runs are ``make signoff REVISION_THREADS=7 SIGNOFF_ARGS=--record``
from empty build folders on an archive of one commit, both revisions side
by side at seven threads each. The stage figures are in the run table
(rows r9, r9_slip, r10, r10_slip and the trial rows t10m3_slip,
t9m3_slip and t10m3_base).

- r9: b2b4726 (d54cc62 with ``signoff/pending`` empty), started at 14:32.
  This is the first ``make signoff`` that runs the tree stage's clock-sink
  buffers (``flow/clock_sinks.tcl``).
- r10: 5784050 (b2b4726 with the global-route stage change below),
  started at 15:53.

Neither run signed off the final drop. Its global-route stage failed in
both.

Base
----

At the same commit and thread count the base came out the same in r9 and
r10, figure for figure, up to detailed routing: placed ``clk`` setup
-0.066 ns, tree -0.036 ns, global route -0.453 ns (no overflow), detailed
route -0.373 ns on 4 endpoints with no violations. The tree stage gave
three register clock pins a buffer of their own. The figures are on the
tree's placement estimate at slow:

- ``combiner.frame_step[6]``, the pin that failed r8's sign-off: 0.218 ns
  before, 0.043 ns after.
- ``lane[5].weight_bank.seed[40]``: 0.163 ns before, 0.040 ns after.
- ``lane[6].weight_bank.way[1].w[3]``: 0.176 ns before, 0.040 ns after.

r9's base was stopped in its ECO stage, so that r10 had the cores. r10's
base is under Result below.

The final drop's global-route stage
-----------------------------------

The final drop's placement differed between the two runs, although the
commit and thread count were the same:

- placed ``clk`` setup: -0.150 ns in r9, -0.116 ns in r10
- tree: +0.004 ns in r9, +0.001 ns in r10

The base's placement did not differ.

In both runs the stage's first full global route had no overflow. Then
``repair_design`` put in 388 buffers (r9), and legalization moved cells
by up to 131 um. The incremental route after that left gcells over
capacity (GRT-0115).

- r9 at b2b4726: after antenna repair, ``estimate_parasitics
  -global_routing`` found no global routes (EST-0005) and the stage
  stopped. The one gcell over capacity was (626.4, 626.4) to (633.6,
  633.6) um, one track over.
- 5784050 changed the stage. Each incremental route that leaves overflow
  is now followed by a full route of the block. Antenna repair that leaves
  no global routes is followed by a full route and a second repair.
- r10 at 5784050: the full routes did not clear the overflow. The first
  left Metal3 one track over in one gcell. After the setup repair's route,
  the next full route left 5 tracks over in five gcells, and the stage
  failed. I stopped it so that the cores could serve the trials below.

Cause
-----

Every gcell over capacity in r9, r10 and the trial on r9's database lay
in one column, x from 626.4 to 633.6 um, at y from 626 to 835 um. That is
the channel between lane 7's SRAM (top edge at 611.0 um, pins facing up)
and lane 5's (bottom edge at 844.3 um).

- Each overflow was horizontal, of one track, in gcells with a horizontal
  capacity of 18 to 23.
- A TopMetal1 supply strap stands at that x: offset 20 um, pitch 75.6 um,
  the ninth strap from 624.8 um.
- Under each strap a via stack runs from every rail up to TopMetal1. Each
  stack takes horizontal tracks on Metal3 and Metal5, so the strap's gcell
  column has fewer horizontal tracks than its neighbours.
- The channel between lanes 5 and 7 carries the most horizontal traffic
  at that column: lane 7's ring and tap-line nets, its tap clock and the
  antenna input's write data.

A full route on r9's database with the old adjustment ended with no
overflow on any layer in the router's own table. The stage's
two-dimensional congestion report still listed that one gcell one track
over, and the stage failed on that report.

Trials with 0.3 on Metal3
-------------------------

The layer adjustment on Metal3 was 0.4. With 0.5, the frozen netlist had
kept 18 gcells over capacity at the east mouth of channel B, and 0.4 had
left none. At 0.3, global routing gets about two more Metal3 tracks a gcell
(7.2 um of 0.42 um tracks).

I ran the global-route stage of the current flow with ``LAYER_ADJUSTMENTS
= Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15`` on the final drop's tree
databases. These are trials, not ``make signoff`` runs:

- t10m3_slip, on r10's ``4_cts.odb`` at two threads: no incremental route
  left overflow, the stage ended with no overflow and no antenna
  violations, and ``clk`` setup was -0.422 ns on the routed estimates (r8:
  -0.251 ns).
- t9m3_slip, on r9's ``4_cts.odb`` at four threads: the same outcome
  (no incremental route left overflow, no overflow at the end, no antenna
  violations), with ``clk`` setup -0.271 ns on the routed estimates.
- t10m3_base, on r10's base ``4_cts.odb`` at four threads: no overflow,
  no antenna violations, and ``clk`` setup -0.427 ns / -8.491 ns on the
  routed estimates (-0.453 / -18.213 ns with 0.4 in r9 and r10).
- Detailed routing of t10m3_slip at four threads was still running when
  this record was written. Through its first three iterations it followed
  r8's final drop, which had the old setting, within 10 %: 23,781, 4,942
  and 4,182 violations, against 23,684, 4,610 and 3,916.

The setting is shared by the global-route and ECO stages. It changes the
base's routing too, so the base has to be laid out again as well.

Result
------

r10's base went on into its ECO stage, with the old Metal3 adjustment.
Round 1 came out at -0.216 ns after its route, against -0.080 ns at the
repair and -0.373 ns on the routed database. The worst path was no longer
in ``clk``. It was an ``hclk`` path from the port ``ahb_haddr[8]`` into
``ahb_hrdata[25]``, read with OpenSTA on the round's database and SPEF at
slow:

- A hold delay cell, ``sg13g2_dlygate4sd3_1``, took 0.633 ns of it at the
  port.
- Further on, a ``sg13g2_buf_1`` with seven loads and a ``sg13g2_buf_2``
  passed slews of 0.55 ns.

The stage went on to a second round. Its sign-off had not ended when this
record was written. Neither run gives the final drop a
verdict, and a sign-off of the base alone does not sign the design off.
The next clean ``make signoff`` runs the Metal3 adjustment of 0.3.
