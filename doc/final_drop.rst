Final drop: effect on timing and utilization
============================================

Run s2 (``make signoff`` of both revisions at 0c20415, each finished
through the shift-mode stage of ddf58df) gives the newest figures. The
final drop's ECO stage routed both of its rounds there, and the crossing's
request window is registered from its next state in ``eco/slip``, which
took the path from ``cdc.ignore_count`` out of the form stage.

======================================== ==================== ====================
figure (func)                            base (s2)            final drop (s2)
======================================== ==================== ====================
``clk`` setup WNS / TNS, slow            +0.036 / 0 ns        -0.348 / -2.019 ns
``hclk`` setup WNS, slow                 +0.219 ns            +0.211 ns
hold WNS, fast (both modes)              +0.033 ns            +0.078 ns
logic cells, synthesized                 61,975               69,969
cells placed, sign-off's count           85,034               94,181
utilization, project's figure            51.6 %               54.9 %
utilization, sign-off's placed figure    61.5 %               65.1 %
power at the workload, typical           147.0 mW             152.5 mW
static IR drop, worse rail               0.13 %               0.18 %
verdict                                  SIGNOFF PASS         SIGNOFF FAIL
======================================== ==================== ====================

The final drop's worst paths in s2 run from the frame step
(``combiner.frame_step[3]``) through the slip steering into the form stage
of lane 0's weight bank. Two changes after s2 take the form stage's selects
off long nets (see the run record of the frame steps and slip withdrawal):
the frame steps that select its phases are counted beside each weight bank,
in the base RTL as well (02a5bb7), and the slip withdrawal is registered in
each lane from the crossing's next request window instead of being decoded
from the pending commit (739e0e4, ``eco/slip``). With the first alone, run
s3_slip met neither at global route (-0.627 ns) nor routed (-0.640 ns),
both on the withdrawal. No sign-off has been run with both, so the table
above is still the newest comparison. The sections below give the figures of run d1 and
its continuations d1f and d1s2.

The final drop (``echinacea_slip``) adds the automatic slip to the base
(specification, section Automatic slip): an energy measure in each MAC
group, a slip controller and count in each lane, the two-sample shift of the
tap line and the spare SRAM read. It is laid out by the same scripts in the
base's outline, pins, macros and grid, and both revisions were built side by
side by one ``make signoff`` (run d1, commit 6a2d9a7, seven threads each).
Figures are at the slow corner in ``func`` unless a column says otherwise.

Size and utilization
--------------------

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

Placement and clock tree
------------------------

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

Timing through the stages
-------------------------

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

Routing and sign-off
--------------------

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
