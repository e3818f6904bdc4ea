One clean make signoff of both revisions (run r8)
=================================================

Run r8 is ``make signoff REVISION_THREADS=7 SIGNOFF_ARGS=--record`` from
empty build folders on an archive of 57a93ae, both revisions side by side
at seven threads each, started at 08:12. 57a93ae holds the design and flow
of a08f57c (the ECO round along kept guides, ``flow/sram_drivers.tcl``) with
``signoff/pending`` empty. The stage figures are in the run table (rows r8
and r8_slip).

Result
------

Base: ``SIGNOFF FAIL echinacea (not signed off): 28 passed; failed:
clocks``. The one failing item is the clock slew at the typical corner
(below). Among the checks that passed: slack (setup +0.115 ns at slow,
from ``ant_valid[2]`` into lane 11's frame start; hold +0.084 ns at fast,
into lane 11's SRAM ``A_DIN``), electrical (no pin over its limits; worst
SRAM pin ``lane[8]`` ``A_ADDR[0]`` 0.425 ns against 0.595 ns at slow,
``A_DOUT`` 21 fF against 64 fF), port skew (0.142 ns in ``func``, 0.286 ns
in ``shift``), DRC, LVS, routing, antennas, IR drop (0.12 % on VDD), power
(146.7 mW at the workload), equivalence and RTL comparison (463 of 31,249
points on random cycles), bench, coverage (100 % and 100 %) and mutants
(30 of 30, 19 of 20 in control). The own checks: ``make scan-shift`` on the final netlist (SCAN SHIFT PASS,
eight chains of 1,204 and 1,205 flip-flops), ``make four-state`` (FOUR
STATE PASS, 80 combined samples, 14 reads), the pin-order check (347 pins)
and ``check_floorplan.tcl`` on the placed database (PASS with its one
listed miss, utilization 51.66 %). The base's run ended at 13:15.

Final drop: its sign-off had passed each of the 28 checks that had ended
by 13:25 and had failed none: among them slack (setup +0.083 ns at slow,
hold +0.089 ns at fast), electrical, clocks, frozen (outline, pins and pin
order unchanged from the base), LVS, routing, IR drop (0.33 % on VDD) and
power (155.0 mW). Its DRC, started at 12:34, was still running when this
record was written, so the run had given the final drop no verdict. Its
own checks were run by hand on the run's outputs beside it (the command
runs them after sign-off): ``make scan-shift`` on the final netlist (SCAN
SHIFT PASS, eight chains of 1,293 and 1,294), ``make four-state`` (PASS),
``make fabric-skew`` (PASS on both branches), ``check_floorplan.tcl`` with
the 56 % cap (PASS, 54.87 %) and the pin-order check (347 pins, PASS).
``runs/signoff.csv`` holds the base's figures from r8 (``--record``); its
final-drop rows are still those of run s5.

Timing through the stages
-------------------------

Setup at the slow corner in ``func``, ``clk`` WNS / TNS, from each stage's
report:

================== ======================= =======================
stage              base                    final drop
================== ======================= =======================
placement          -0.070 / -0.661 ns      -0.059 / -0.243 ns
clock tree         -0.040 / -0.121 ns      -0.025 / -0.086 ns
global route       -0.290 / -3.792 ns      -0.251 / -2.873 ns
detailed route     -0.300 / -1.049 ns      -0.246 / -2.683 ns
ECO stage          +0.111 / 0 ns           +0.083 / 0 ns
================== ======================= =======================

Global routing had no overflow in either revision. After detailed routing
the base missed on 5 endpoints and the final drop on 28 (and ``hclk`` on
one, -0.015 ns). One ECO round in each revision met setup and hold after
its route, so neither stage ran a second round, the fix stages found
nothing to do, and the shift-mode stages found no endpoint within their
0.05 ns margin and routed nothing again:

=============================== ==================== ====================
ECO round 1                     base                 final drop
=============================== ==================== ====================
repair's estimate, setup / hold +0.202 / +0.120 ns   +0.279 / +0.120 ns
routed, setup / hold (worst)    +0.111 / +0.084 ns   +0.083 / +0.106 ns
cells resized                   296 + 27             297 + 105
buffers (slew, setup, hold)     183, 20, 64          175, 100, 951
=============================== ==================== ====================

Along the kept guides the route gave back 0.091 ns (base) and 0.196 ns
(final drop) of the repair's setup, against 0.35 to 0.5 ns when every net
got new guides (runs s5 and r7). ``flow/sram_drivers.tcl`` sized 479, 0,
98 and 11 SRAM input drivers to strength 4 in the base's placement, tree,
global routing and ECO stages (final drop: 486, 1, 101, 11).

Time
----

The base's flow ended at 11:30 and the final drop's at 12:20 (3 h 18 min
and 4 h 8 min). Detailed routing ended at 09:58 and 10:49, and each ECO
round took about 1 h 25 min. The base's sign-off ran from 11:30 to 13:08,
most of it in DRC (one deck alone about 85 minutes), and its own checks
ended at 13:15: 5 h 3 min for the base's whole command.

The base's clock pin
--------------------

The one failing item of the base is the clock slew at the typical corner
at ``combiner.frame_step[6]$_DFF_PN0_/CLK``: 155.22 ps against the
specification's 150 ps (the same pin in ``func`` and ``shift``); the next
register clock pin read 79 ps in sign-off's typical timing. Read on r8's
databases of the base: the tree builder hung that register on
``clknet_7_1_0_clk_regs``, a level-7 net of the register tree, driven by
an ``sg13g2_buf_16`` 737 um away, whose other loads are four leaf buffers,
an ``sg13g2_inv_16`` and one other register. The register did not move
after placement; the tree stage made the connection. On the tree's
placement estimate (OpenROAD on ``4_cts.odb``) that pin read 244 ps at the
slow corner, and the next register 158 ps; in the final drop of r8 the
same register read 183 ps there and passed sign-off.

``flow/clock_sinks.tcl``, from f53070b after this run, gives every
register clock pin over 0.15 ns on that estimate a buffer of its own at the
register. On r8's ``4_cts.odb`` of the base it buffered these two pins, to
44 ps and 39 ps on the estimate, and legalization moved cells by at most
4.3 um. No ``make signoff`` has run it yet.
