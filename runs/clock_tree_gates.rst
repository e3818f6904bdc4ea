Clock gates balanced with the registers
=======================================

Cause
-----

The first tree was built with the tree builder's defaults on the placed
design with scan (8,850 scan flip-flops, 36 clock gates). The builder put the
36 ``sg13g2_slgcp_1`` gates on a separate tree of four levels and allowed for
the delay of the gated branches below them, so the gates' clock pins arrived
about 1.0 ns after the clock port while the free registers arrived after
2.4 ns. Every gate enable starts at a register on the full latency, and the
weight-bank gates lost that difference::

    lane[0].weight_bank.weight_gate.gate/GATE (sg13g2_slgcp_1)    7.42    9.33   -1.91 (VIOLATED)
    lane[5].weight_bank.weight_gate.gate/GATE (sg13g2_slgcp_1)    7.60    9.33   -1.73 (VIOLATED)

The worst enable path starts at ``ant_in.valid_pin`` and passes the frame
start and commit logic before it reaches all twelve weight gates.

Fix
---

A larger buffer distance at the root shortened the tree but left the gates
where they were. Building the tree with ``-no_insertion_delay`` balances the
gates' clock pins with the registers instead. The gated registers then
arrive about 0.8 ns after the free ones, which the weight update paths
(into gated registers) can take. The figures below are from the tree alone,
before any repair, at the slow corner with placement parasitics.

========================== ========= ========== ========== ===========
tree                       free mean gated mean setup WNS  setup TNS
========================== ========= ========== ========== ===========
distance 100 um, default   2.43 ns   2.37 ns    -1.98 ns   not read
distance 200 um, default   2.10 ns   2.05 ns    -1.91 ns   -362 ns
distance 400 um, default   1.91 ns   1.95 ns    -1.90 ns   -324 ns
distance 100 um, balanced  2.26 ns   3.04 ns    -0.99 ns   -79 ns
========================== ========= ========== ========== ===========

Distances above 100 um left buffers with 16 and 32 loads, against the
Liberty fanout limit of 8, so the distance stayed at 100 um.

Open
----

The gate enables are not registered next to the gates, as the architecture
asks. A register in front of each weight gate would give the enable a whole
cycle and let the gated branches return to the free registers' latency.
Hold at the fast corner was repaired with the gated registers late, which
costs hold buffers on paths from free into gated registers, scan paths
included.

Routed timing with the gates balanced
-------------------------------------

The first detailed route (run ``route-trial``, the netlist of commit
2c5c836 with the tree above) had no DRC and no antenna violation, but its
extracted timing at the slow corner was far from the tree stage's::

   slow  setup clk   WNS  -2.091 ns  TNS  -150.229 ns  failing 528
   slow  setup hclk  WNS  -2.192 ns  TNS   -10.764 ns  failing 8
   fast  hold  clk   WNS  -0.190 ns  TNS    -1.296 ns  failing 24

The worst ``clk`` path runs from the shared write pointer, on a free
branch, to a read pointer behind lane 10's ring gate, whose clock arrives
1.3 ns later. Hold repair had put nine ``sg13g2_dlygate4sd3_1`` cells on it,
about 0.7 ns each at the slow corner::

   2.59 ^ lane[0].ring.write_pointer[1]$_DFFE_PN0P_/Q
   3.28 ^ hold43902/X (sg13g2_dlygate4sd3_1)
   ...
  12.03 v hold42985/X (sg13g2_dlygate4sd3_1)
                                 -2.09   slack (VIOLATED)

Every path from a free register into a gated one needs as much delay as the
gated branch is late, so the late gated branches, not the logic, set these
figures. The ``hclk`` figure is a placement buffer (``sg13g2_buf_1``
driving 0.38 pF) that the ECO stage's repair is there to fix; that stage
stopped with RSZ-0074 on its first run.

Fix
---

Commit 648af46 registers the enables of the tap-line and weight-bank gates a
cycle ahead (the ring gate already had a register, the lane enable), and the
tree is built without ``-no_insertion_delay`` again, so that the gates are
clocked ahead of their branches and gated registers are balanced with the
free ones. The netlist of commit b9bf1c4 had reached the tree stage at
-0.636 ns with 658 hold buffers (run ``base-b9``) when it was stopped for
this change.
