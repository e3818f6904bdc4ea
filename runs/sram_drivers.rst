SRAM input drivers at strength 4 (run r7)
==========================================

Run r7 is ``make signoff REVISION_THREADS=7 SIGNOFF_ARGS=--record`` from
empty build folders on an archive of aeeafa4, both revisions side by side
at seven threads each, started at 01:22. aeeafa4 adds
``flow/sram_drivers.tcl`` after each ``repair_design`` (placement, tree,
global routing, ECO rounds) and after the fix stage's sizing. The stage
figures are in the run table (rows r7 and r7_slip). The run did not reach
sign-off in either revision; what it shows is below.

Where the weak drivers came from
--------------------------------

Read on run r6's databases of the base (placed, globally routed, final):
at placement the net into ``lane[7]`` ``A_BM[0]`` was driven by an
``sg13g2_buf_2`` with seven loads. The global routing stage puts an antenna
diode beside every SRAM input, which took the net to eight loads, the
Liberty fanout limit, and that stage's ``repair_design`` put a new
``sg13g2_buf_1`` (``fanout57006``) in front of all eight. It drove lanes 5
and 7 across an SRAM row, 0.815 ns at sign-off against 0.595 ns. In r7 the
step sized 471 drivers at placement (base), none after the tree, and 99
after the global routing stage's repair, which is where such buffers are
added; the ECO stage's repair then added 15 more weak drivers, which the
step sized too.

SRAM pin slew after the route
-----------------------------

Checked with OpenROAD on each routed database (``5_2_route.odb``) with the
flow's corner-scaled extraction of it and the kit's unaltered Liberty (the
macro's own 0.5952 ns at slow), ``report_check_types -max_slew
-max_capacitance -violators``:

============================ ===================================
database                     SRAM pins over the limit at slow
============================ ===================================
r6, base (before aeeafa4)    over, worst ``A_BM`` 0.81 ns
r7, base                     0
r7, final drop               0
============================ ===================================

This is the flow's extraction, not sign-off's; sign-off's electrical check
was not reached in r7.

Timing through the stages
-------------------------

Both revisions missed setup after detailed routing (base -0.188 ns on 5
endpoints, all from ``lane[8]``'s frame start into the form stage; final
drop -0.165 ns on 15). In r6 the base had met it (+0.033 ns); placement
differs between runs. One ECO round ran in each and was worse after its
route than the routed database (base +0.152 ns at the repair, -0.249 ns
routed; final drop +0.164 ns and -0.194 ns), so each stage kept the routed
database. Each round took about 1.5 hours.

The ECO round's repair on the routed base found 488 slew violations
against the flow's 0.75 ns with its 20 % margin, inserted 134 setup
buffers, sized 152 cells and inserted 1,127 hold buffers for the 0.12 ns
hold margin, and then every net got a new global route. The new routes of
nets that repair did not touch are one source of what the route gives
back.

Time
----

Detailed routing ended at 03:12 (base) and 03:35 (final drop), about two
hours after the start. With one ECO round of 1.5 hours, a fix round of
about an hour, the shift-mode stage's route of about an hour and sign-off
of about an hour, one ``make signoff`` of both revisions takes more than
six hours, which is longer than the time in which a session lands. The
final drop's run was stopped in its fix stage at 05:27, to give its cores
to the trial below; the base's run went on.

Base fix stage
--------------

Round 1 sized 8 cells (4 moved) to +0.058 ns on the routed extraction and
routed the block again along its guides: -0.247 ns routed, worse than the
ECO stage's database (-0.188 ns), which the stage kept. The failing
endpoints after the round are the same three (``lane[8]``'s frame start
into ``way[0].formed_carry[7..9]``, now -0.247, -0.240 and -0.174 ns) and
one more of the same bank. So on these paths the estimate of the sizing
missed the route by 0.3 ns, against 0.063 ns in run d1f: the sizing's
estimate after legalization and the new route of the whole block are as
far apart as the ECO rounds' estimates and routes.

Trial e2: the ECO round along the kept guides
---------------------------------------------

On r7's routed base, copied to a folder of its own, the ECO round was run
with the global router's incremental mode open around the repair
(``global_route -start_incremental`` before it, ``-end_incremental`` after
legalization), so that only nets that repair changed get new guides; every
wire was then removed and the block routed again along the guides, as the
fix stage does. It ran as ``openroad -threads 7 flow/eco.tcl`` with the
flow's settings, ``OUT`` at that folder and ``ECO_ROUNDS`` 1, from 05:16
while r7's base ran its fix stage beside it. The repair ran under
incremental routing without GRT-0703 on this database (the error that
stopped such a trial on older databases, run record of the ECO stage); its
repair was the same as the stage's (+0.152 ns), and detailed routing
ended with 0 violations after one antenna round (22 diodes). The flow's
report of the round, on its extraction:

=========================== ================ ======================
figure                      r7 ECO round     trial, kept guides
=========================== ================ ======================
setup ``clk``, slow         -0.249 ns        +0.116 ns
setup ``hclk``, slow        not reported     +0.222 ns
hold, worst of both corners +0.096 ns        +0.102 ns
=========================== ================ ======================

So the route along kept guides gave back 0.036 ns of the repair, against
0.401 ns with new guides for every net. It is one round on one database of
the base; the final drop was not tried, and nothing after the ECO stage
(fix, shift-mode stage, sign-off) was run on it. The same code, with its
comments brought up to date, is now the ECO stage's round
(``flow/eco.tcl``); no ``make signoff`` has run it yet.
