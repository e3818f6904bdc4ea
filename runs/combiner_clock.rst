Combiner registers on the channel clock nets (runs c2 and c3)
=============================================================

Cause
-----

The three setup misses left in run d1f all start at the combiner's
antenna-done register, a bit of its frame step that the placer had put at the
east end of SRAM channel 0 (660, 343 um). The channel clock script moves
every sink west of the SRAMs' east edge onto its channel's clock net, so
that register was launched by the channel-0 tree, which carries the SRAM
clock offset and reaches its registers about 0.2 ns after the main tree::

   0.9922 ^ clkbuf_channel_0_clk/X (sg13g2_buf_16)
   ...
   2.4336 ^ combiner.antenna_done[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
   ...
   9.3834 ^ lms_error.alternating_product.group[1].chain[0][26]$_DFF_P_/CLK
  -0.0662   slack (VIOLATED)

The capture edge at the LMS error stage is 2.24 ns after the clock edge, so
the launch lost 0.19 ns against a path of 6.4 ns of logic and wire.

A walk of d1's tree found many more sinks of the east units on the channel
nets: 577 in all, from the LMS error stage, the weight banks' form stage,
the combiner and the weight copies, all placed in the channels' east ends.

Trials
------

Run c2 took d1's placement through the tree and global route with every
east unit kept off the channel nets (a trial, not committed). The tree was
better than d1's, global route was worse:

========================= ================== ==================
stage (func, slow, clk)   d1                 c2
========================= ================== ==================
tree WNS / TNS            -0.153 / -0.739    -0.111 / -0.631
global route WNS / TNS    -0.467 / -18.869   -0.959 / -49.455
failing endpoints, groute 91                 189
========================= ================== ==================

c2's worst path at global route runs from ``combiner.frame_step[10]``, now
on the main tree, into the MAC array through a ``sg13g2_buf_2`` that drives
0.34 pF at 1.07 ns of slew. The main tree reaching into the channels did not
give the east units' registers an earlier clock than their channel nets had.

Fix
---

``CHANNEL_CLOCK_EXCLUDE`` names the registers that stay on the main tree
wherever they stand, and holds the combiner alone (``combiner.*``), whose
frame step feeds the MAC array and the LMS error stage. The rest of the
channel nets are as in d1.

Run d1 also left one capture register 56.1 um from its ``A_DOUT`` pin
(``lane[6].ring.capture[0]``), against the floorplan check's 40 um. It was
held at (12.0, 616.1 um) through global placement and moved to
(27.4, 650.2 um) by the legalization after repair, among the input buffers
at the channel mouth. The capture registers now stay fixed until the
placement is written. The held cells are at least 0.48 um apart in d1's
global placement, the width that an upsized capture register gains, so
repair cannot make two of them overlap.

Run c3 placed d1's floorplan with that change at seven threads:

====================== ================ ================
figure (placed)        d1               c3
====================== ================ ================
``clk`` WNS / TNS      -0.175 / -3.015  -0.090 / -0.560
``hclk`` WNS           +0.041           +0.027
weight-write slack     +0.523           +0.522
weight-bank density    0.402 (0.457)    0.405 (0.460)
floorplan check        capture miss     PASS, 1 listed miss
====================== ================ ================

c3's worst placed path starts at ``combiner.antenna_done[3]``, again into
the LMS error stage.
