Final drop: effect on timing and utilization
============================================

Run r8 (``make signoff REVISION_THREADS=7 SIGNOFF_ARGS=--record`` of both
revisions from empty build folders at 57a93ae, side by side at seven
threads each) gives the figures, both revisions from the same run.
Neither revision is signed off: the base's sign-off failed on one clock
pin's slew (README, State). The final drop's sign-off had
passed each of its checks that had ended, frozen (outline, pins and pin
order against the base) among them, but its DRC had not ended when the
session stopped, so it has no verdict from r8. The later clean runs r9 and
r10 did not lay the final drop out: its global routing stayed over
capacity (run record of the global route's overflow). Figures are at the slow corner
in ``func`` unless a row says otherwise; placed figures come from the
placement stage's report, the others from each revision's sign-off.

======================================== ==================== ====================
figure                                   base (r8)            final drop (r8)
======================================== ==================== ====================
setup WNS, slow (both clocks)            +0.115 ns            +0.083 ns
hold WNS, fast (both modes)              +0.084 ns            +0.089 ns
``clk`` setup WNS placed                 -0.070 ns            -0.059 ns
``hclk`` setup WNS placed                +0.100 ns            +0.068 ns
weight-write slack placed                +0.512 ns            +0.580 ns
weight-bank region density placed        0.397 (avg 0.457)    0.431 (avg 0.505)
logic cells, synthesized                 61,929               69,642
cells placed, placement stage            75,492               85,940
cells placed, sign-off's count           83,803               94,473
utilization, project's figure            51.7 %               54.9 %
utilization, flow's figure after ECO     61.4 %               65.4 %
power at the workload, typical           146.7 mW             155.0 mW
static IR drop, worse rail               0.12 % (VDD)         0.33 % (VDD)
verdict                                  FAIL (clocks)        none (DRC running)
======================================== ==================== ====================

The final drop adds 7,713 logic cells (12.5 %) and stays under its cap of
56 % by the project's figure (the floorplan check with the cap passes on
its placed database). Power at the workload rises by 8.3 mW (5.7 %).

Timing through the stages (r8)
------------------------------

================== ======================= =======================
stage              base ``clk`` WNS / TNS  final drop
================== ======================= =======================
placement          -0.070 / -0.661 ns      -0.059 / -0.243 ns
clock tree         -0.040 / -0.121 ns      -0.025 / -0.086 ns
global route       -0.290 / -3.792 ns      -0.251 / -2.873 ns
detailed route     -0.300 / -1.049 ns      -0.246 / -2.683 ns
ECO stage          +0.111 / 0 ns           +0.083 / 0 ns
================== ======================= =======================

Global routing had no overflow in either revision (31.5 % and 33.6 % of
the resources used). One ECO round met setup and hold in each revision, so
the fix and shift-mode stages changed nothing. The final drop's ECO round
inserted 951 hold buffers against the base's 64, and its detailed route
had also missed ``hclk`` by 0.015 ns on one endpoint.
