Removal in shift mode on the routed base (run s2)
=================================================

Run s2 (``make signoff`` of both revisions from empty folders at 0c20415,
seven threads each) met setup in both modes at every corner on the base:
``clk`` +0.055 ns and ``hclk`` +0.219 ns at the slow corner in ``func``,
after one ECO round and no round of the fix stage. Its sign-off failed on
two removal checks in ``shift`` at the fast corner::

   FAIL  slack        41 of 42 items passed, 296 s
        fail removal/shift/fast_1p32V_m40C: -0.038168 ns (at least 0),
        hresetn to cdc.fabric_reset_sync.stage[0]$_DFF_PN0_/RESET_B;
        2 of 4556 endpoints miss, by 0.07578 ns in all

Cause
-----

In ``shift`` the tester drives both clocks in phase and the reset
synchronizers are bypassed, so ``hresetn`` reaches the two stages of the
fabric reset synchronizer in the ``clk`` domain as a timed input. The tree
stage repairs hold and removal in ``shift`` with a margin of 0.05 ns
(``flow/shift_hold.tcl``). Every later repair works in ``func``, where this
path is not timed, and the ECO stage's repair rebuffered the ``hresetn``
net (``place55257``, ``wire56114``), which took 0.088 ns from the path::

   0.7395 ^ hresetn (in)
   0.7796 ^ fanout11979/X (sg13g2_buf_1)
   0.8616 ^ place55257/X (sg13g2_buf_4)
   0.9672 ^ wire56114/X (sg13g2_buf_8)
   0.9899 ^ cdc.fabric_reset_sync.stage[0]$_DFF_PN0_/RESET_B
   ...
  -0.0382   slack (VIOLATED)

Fix
---

``flow/eco_shift.tcl`` is a stage of its own between the fix stage and the
finish stage. It reads the routed database with the ``shift`` constraints,
extracts it, and puts a delay cell (``SHIFT_DELAY_CELL``) ahead of every
pin within ``SHIFT_HOLD_MARGIN`` of a hold or removal miss at either
corner, one cell for each net. Only the new cells are legalized, the global
router adds their nets incrementally, and the block is routed again along
its guides as in the fix stage. With nothing to repair the stage passes the
database on unchanged.

Results
-------

The stage put one cell (``shift_delay_0``) ahead of both pins of the net
and routed the block with no router violation. The finish stage and the
whole sign-off then ran again on that database with ``--record``:

============================== ================ ================
figure                         s2, first        s2, after stage
============================== ================ ================
removal, shift, fast           -0.038 ns        met
hold WNS, fast                 +0.046 ns        +0.033 ns
``clk`` setup WNS, func slow   +0.055 ns        +0.036 ns
verdict                        SIGNOFF FAIL     SIGNOFF PASS
============================== ================ ================

The route along the kept guides took 0.019 ns of setup and 0.013 ns of
hold elsewhere. The final drop had nothing within the margin, and the stage
passed its database on. The stage was added after run s2 had started, so
the base has not yet passed one whole ``make signoff`` with it.
