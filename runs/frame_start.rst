Registered frame start (run c1)
===============================

Run h1 ended with setup at -0.334 ns on 27 endpoints, all of one class::

   Startpoint: ant_in.valid_pin[8]
   Endpoint:   lane[8].weight_bank.way[1].formed_carry[9]

The valid bits are registered at the west edge. Each weight bank decoded the
frame start from all twelve of them and used it to select the phase sample
ahead of the two adds of its form stage, about 1.4 mm of wire, the decode
and both adds in one cycle. With four phases and one apply cycle before the
pass start, two forms precede any registered frame-start indication, so the
decision itself has to come from a register.

Fix
---

Commit 8b6e017 loads a register in each weight bank at edge 0 with the frame
start of the next cycle, decoded from the ``ant_valid`` ports, the lane
enables that will be in force after that edge and the spacing counter
(specification, Frames and passes). The per-lane commit strobe is taken from
the same register. An assertion in ``echinacea`` checks in every bench run
that each copy equals the decoded frame start. It was seen to fail with the
lane-enable term replaced by the current enables (``lanes``) and with the
spacing term dropped (five runs). The change is area-neutral: 51.2 % by the
project's figure before and after, 61,464 synthesized cells against 61,611.

Results
-------

======================== ============== ============== ==============
stage (slow corner)      b0 (h1 files)  c1 ``clk``     c1 ``hclk``
======================== ============== ============== ==============
placement                -0.206         -0.145         -0.021
clock tree               -0.341         -0.021         -0.001
global route             -0.798         -0.249         -0.513
detailed route           -0.764         -0.248         -0.419
======================== ============== ============== ==============

The frame-start class no longer appears in the worst paths of c1. Its worst
``clk`` paths now start at the sequencer's step register
(``combiner.frame_step[7]``), which drives the operand selects of every MAC
unit and the combiner. The worst ``hclk`` paths run from ``ahb_haddr`` to
``ahb_hrdata``, through the shadow bank's delay registers, which the placer
had put in the SRAM channels next to their ``clk``-side copies: the read
path crossed the block twice (port at x 1,325 um, mux at x 146 um, response
register at x 1,919 um). ``flow/place.tcl`` now holds the shadow bank under
the register port's pins through global placement (run t1, below); a fence
of the same area stopped the global placer (GPL-0307).

After two ECO rounds ``clk`` met setup (+0.074 ns on the flow's extraction)
and hold was met everywhere. Sign-off of c1 found setup only on the 9
``hclk`` endpoints (-0.973 ns), removal in shift met, and every electrical
limit met at the SRAM pins. Run t1 (commit bc9b297) placed the shadow bank
under the register port: ``hclk`` +0.016 ns and ``clk`` -0.111 ns at
placement, weight write +0.634 ns, 78,968 cells against c1's 74,516, the
difference in buffers on the longer crossing nets to the ``clk``-side
copies. Its routing was left to the next whole run.
