Final drop: effect on timing and utilization
============================================

Run s5 (``make signoff`` of both revisions from empty build folders at
760405b, side by side at seven threads each, with ``--record``) gives the
newest figures, both revisions from the same run. Both passed sign-off in
it, but s5 was not one clean ``make signoff``, and ``make signoff`` of a
clean clone of 75604c0 on a second machine failed both (setup -0.093 ns
and -0.046 ns, ``A_BM`` pin slew), so neither is signed off. The final
drop's RTL changed at 01b94f1, after this run; ``make signoff`` at that
commit (run r6) and at aeeafa4 (run r7) did not reach the final drop's
sign-off (r7: detailed route -0.165 ns on 15 endpoints).
Figures are at the slow corner in ``func`` unless a row says
otherwise; placed figures come from the placement stage's report, the
others from each revision's sign-off.

======================================== ==================== ====================
figure                                   base (s5)            final drop (s5)
======================================== ==================== ====================
``clk`` setup WNS / TNS, slow            +0.078 / 0 ns        +0.057 / 0 ns
``hclk`` setup WNS, slow                 +0.272 ns            +0.229 ns
hold WNS, fast (both modes)              +0.091 ns            +0.103 ns
``clk`` setup WNS placed                 -0.098 ns            -0.039 ns
weight-write slack placed                +0.551 ns            +0.549 ns
weight-bank region density placed        0.394 (avg 0.457)    0.426 (avg 0.498)
logic cells, synthesized                 61,929               69,444
registers                                9,636                10,349
cells placed, placement stage            75,619               84,622
cells placed, sign-off's count           84,521               93,837
utilization, project's figure            51.7 %               54.8 %
utilization, sign-off's placed figure    61.5 %               65.1 %
wire length                              4.76 m               5.09 m
power at the workload, typical           147.0 mW             154.6 mW
static IR drop, worse rail               0.11 %               0.14 %
verdict                                  SIGNOFF PASS         SIGNOFF PASS
======================================== ==================== ====================

The final drop adds 7,515 logic cells (12.1 %) and 713 registers, and
stays under its cap of 56 % by the project's figure (the floorplan check
with the cap passes on its placed database). Power at the workload rises by
7.7 mW (5.2 %). Its sign-off found outline, pins and pin order unchanged
from the base's floorplan (frozen), and both revisions pass the pin-order
check with the same 347 pins.

Placement and clock tree
------------------------

================================== ============== ==============
figure (s5)                        base           final drop
================================== ============== ==============
clock sinks, ``clk``               8,712          9,398
mean ``clk`` arrival, after tree   2.583 ns       2.608 ns
``clk`` arrival spread             0.412 ns       0.261 ns
gated ``clk`` spread               0.238 ns       0.187 ns
clock buffers                      2,751          2,806
================================== ============== ==============

The final drop's placement is denser everywhere, the weight-bank region
included, and its weight banks keep their write margin. Its tree has 686
more ``clk`` sinks and 55 more buffers. The spread of arrivals was smaller
in the final drop in this run; the tree is built anew for each placement,
so the spread is a property of each placement, not of the slip.

Timing through the stages (s5)
------------------------------

================== ======================= =======================
stage              base ``clk`` WNS / TNS  final drop
================== ======================= =======================
placement          -0.098 / -2.001 ns      -0.039 / -0.184 ns
clock tree         -0.033 / -0.113 ns      -0.011 / -0.024 ns
global route       -0.350 / -7.495 ns      -0.327 / -7.921 ns
detailed route     -0.382 / -0.529 ns      -0.341 / -3.613 ns
ECO stage          +0.078 / 0 ns           -0.028 / -0.059 ns
fix stage          +0.078 / 0 ns           +0.057 / 0 ns
================== ======================= =======================

Global routing had no overflow in either revision, and both globally
routed worst paths ran into the LMS error's multiplier operand
(``lms_error.alternating_product``). After detailed routing the base's
worst path ran from lane 4's frame-step copy into its form stage through a
chain of wire buffers, and the final drop's from the valid pins into lane
9's seed planning and from lane 4's slip stage into its form stage. Each
ECO stage kept its second round; the final drop's fix stage then resized two
cells (run record of the best round).

The sections below are older: they give the figures of run d1 and its
continuations d1f and d1s2, before the frame-step copies and the registered
slip withdrawal.

The final drop (``echinacea_slip``) adds the automatic slip to the base
(specification, section Automatic slip): an energy measure in each MAC
group, a slip controller and count in each lane, the two-sample shift of the
tap line and the spare SRAM read. It is laid out by the same scripts in the
base's outline, pins, macros and grid, and both revisions were built side by
side by one ``make signoff`` (run d1, commit 6a2d9a7, seven threads each).
Figures are at the slow corner in ``func`` unless a column says otherwise.

Size and utilization (d1)
-------------------------

================================== ============== ============== =========
figure                             base           final drop     change
================================== ============== ============== =========
logic cells, synthesized           61,975         69,750         +12.5 %
standard-cell area after scan      1,112,694 um2  1,219,299 um2  +9.6 %
utilization, project's figure      51.6 %         54.8 %         +3.2
cells placed                       75,992         86,425         +13.7 %
buffers placed                     13,265         15,900         +19.9 %
cells after the tree               81,105         91,576         +12.9 %
placed density, cells over free    0.457          0.505
weight-bank region density         0.402          0.438
================================== ============== ============== =========

The final drop stays under its cap of 56 % by the project's figure
(``check_floorplan.tcl`` with the cap passes on its placed database). Its
cells exceed the requirement's estimate of about 8 % more than the base,
because the squarers of the energy measure and the two-sample shift of the
tap line came to more than that estimate (specification, section Size).

Placement and clock tree (d1)
-----------------------------

The weight banks hold their margins in both revisions, and the final drop's
placement is denser everywhere, the weight-bank region included.

================================== ============== ==============
figure                             base           final drop
================================== ============== ==============
``clk`` WNS placed                 -0.175 ns      -0.034 ns
``hclk`` WNS placed                +0.041 ns      +0.009 ns
weight-write slack placed          +0.523 ns      +0.561 ns
clock sinks, ``clk``               8,688          9,373
mean ``clk`` arrival, after tree   2.686 ns       2.654 ns
``clk`` arrival spread             0.330 ns       0.367 ns
clock buffers                      3,076          3,201
================================== ============== ==============

The slip's 685 more ``clk`` registers sit mostly in the MAC groups and the
lane controllers, and the tree grows by 125 buffers. The spread of arrivals
rises by 37 ps, most of it on the gated branches (0.218 to 0.276 ns).

Timing through the stages (d1)
------------------------------

================== ======================= =======================
stage              base ``clk`` WNS / TNS  final drop
================== ======================= =======================
clock tree         -0.153 / -0.739 ns      -0.103 / -0.575 ns
global route       -0.467 / -18.869 ns     -0.660 / -27.203 ns
detailed route     -0.157 / -0.184 ns      -0.620 / -17.711 ns
================== ======================= =======================

Global routing had no overflow in either revision (31.4 % and 34.1 % of the
resources used). After detailed routing the final drop's worst paths run
from the commit sequencer's count (``cdc.ignore_count``) through the lane's
slip decision into the form stage of the weight banks
(``lane[4].weight_bank.way[1].formed_carry``), because a slip moves the
weights by one tap at the same pass start and so selects the operands of the
form stage. The base's worst paths are of the classes in the run record of
the fix stage.

Routing and sign-off (d1)
-------------------------

The two revisions did not finish the same way. The base's ECO stage ended at
-0.105 ns, and run d1f took its database through the fix stage (sizing along
the kept guides, ffbb528) and signed it off again. The final drop's ECO
stage could not route its repair: after 950 hold buffers its new global
route left two gcells over capacity (GRT-0116), and with congestion allowed
the detailed router refused the guides (DRT-0352, run d1s). Run d1s2 took
the final drop's detailed route through the fix stage with no ECO round and
signed it off. Its figures therefore carry no ECO repair, which the base's
have.

======================================== ==================== ====================
figure (func)                            base (d1f)           final drop (d1s2)
======================================== ==================== ====================
``clk`` setup WNS / TNS, slow            -0.066 / -0.113 ns   -0.591 / -11.214 ns
``clk`` setup WNS, typ                   +1.631 ns            +1.612 ns
``clk`` setup WNS, fast                  +2.418 ns            +2.445 ns
``hclk`` setup WNS, slow                 +0.147 ns            +0.122 ns
``hclk`` setup WNS, typ                  +1.941 ns            +1.958 ns
hold WNS, fast (both clocks)             +0.106 ns            +0.018 ns
setup endpoints missing, slow            3 of 20,158          52 of 21,582
cells placed, sign-off's count           85,550               94,393
utilization, sign-off's placed figure    62.2 %               65.4 %
power at the workload, typical           156.3 mW             162.0 mW
static IR drop, worse rail               0.13 %               0.12 %
SRAM pin slew                            met                  2 pins over
verdict                                  SIGNOFF FAIL         SIGNOFF FAIL
======================================== ==================== ====================

The final drop's worst paths are those of detailed routing, less what
sizing could take, and the worst end in the form stage of a weight bank. The two
SRAM input pins over their slew limit (``lane[11].ring.ram.macro/A_WEN`` at
1.091 ns, ``lane[4].ring.ram.macro/A_BM[31]`` at 0.640 ns, against
0.595 ns) are on nets that the ECO stage repairs to 75 % of the macro's
limits, and that repair did not run. Both revisions pass the pin-order
check on their routed databases with the same 347 pins, and the final
drop's sign-off found outline, pins and pin order unchanged from the base's
floorplan (frozen).

Both sign-offs ended in SIGNOFF FAIL with 28 checks passed. The base has
setup open, and record failed on older figures. The final drop has setup
and the SRAM pin slew open, and record failed because no figures of it were
recorded yet (recorded from d1s2 since). The final drop passes frozen
(outline, pins and pin order against the base's floorplan), goals (69,750
logic cells against 70,000, utilization), DRC, LVS, IR drop and power, and
its own checks: scan shift on its final netlist, four-state on its RTL, the
floorplan check with its 56 % cap and the pin order. Power at the
workload rises by 5.7 mW (3.6 %) with the slip's logic. Hold at the fast corner is thinner in the final
drop (+0.018 ns) because it has no ECO hold repair.
