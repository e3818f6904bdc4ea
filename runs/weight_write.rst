Weight-write slack
==================

The final drop adds a shift multiplexer in front of the weight accumulators,
so the base keeps at least 0.5 ns of setup slack on every path into them.
Each run below is ``make ci-flow`` from an empty folder, timed in ``func`` at
``slow_1p08V_125C`` with ideal clocks, scan flip-flops, 5% derates and the
SDC's uncertainty. The accumulators are the registers named
``cdc.weights[...]`` after the readback bus that they drive.

First placement
---------------

The worst path ran from the one ``cfg_mu`` register in the crossing unit to
the shifters of all 24 update units, 1.87 ns through five buffers, and then
through the shift, the rounding carry, the 11-bit add, the upper-bit
increment and the saturation::

   Startpoint: cdc.cfg_mu[1]$_DFFE_PN0P_
   Endpoint: cdc.weights[1422]$_DFF_PN0_
                                    -0.099   slack (VIOLATED)

Copy of mu in each bank
-----------------------

Each weight bank now loads its own copy of ``mu`` at the commit that loads
the configuration, gated by the lane's enable so that synthesis does not
merge the twelve copies. The worst path then showed the second use of
``mu``: the LMS error unit forms the rounding carry from ``mu`` and the
dither and broadcasts it to every bank, where it entered the ripple adder at
bit 0 and crossed all eleven bits::

   1.740 ^ place33602/X (sg13g2_buf_8)        carry broadcast reaches the bank
   4.738 ^ _80057_/Y (sg13g2_nand2_2)         end of the ripple
                                    -0.149   slack (VIOLATED)

Carry select, then a prefix adder
---------------------------------

Forming both sums and letting the late carry select one moved the worst
path to the phase select, which comes from a frame-step register shared by
every lane (synthesis merges the equal registers of the twelve rings) and
reaches the weight operand multiplexers after 1.7 ns of buffering. The
operand then rippled again::

   Startpoint: lane[0].ring.ram.read$_DFF_PN0_
   0.882 v place38106/X (sg13g2_buf_8)
   4.115 ^ _73262_/Y (sg13g2_nand2_2)         end of the ripple
                                    -0.222   slack (VIOLATED)

The low ten bits of the update add are now a plain ``+``, which synthesis
builds as a prefix adder, with the rounding carry as its carry-in. The
ripple carries stay in the form stage, whose results are registered.

Results
-------

=============================== ========= ========= ========= ============ ========
run                             clk WNS   clk TNS   hclk WNS  weight write cells
                                (ns)      (ns)      (ns)      (ns)         placed
=============================== ========= ========= ========= ============ ========
``place6``, first               -0.147    -4.645    -0.100    -0.099       68,302
``place6-mu``, mu copies        -0.169    -14.179   -0.001    -0.149       70,675
``place6-cs``, carry select     -0.222    -23.127   -0.144    -0.222       70,170
``place6-ks``, prefix adder     -0.190    -3.938    -0.144    -0.035       72,017
``place6-ph``, bank phases      -0.110    -0.932    -1.045    -0.039       71,349
=============================== ========= ========= ========= ============ ========

Registering the apply phases in each bank (``place6-ph``) moved the start of
the worst path to those registers but gained nothing, because each still
drives the operand multiplexers of both update units in its bank, and the
register-port read path fell to -1.045 ns in that placement. The change was
reverted, so the base stands at ``place6-ks``, 0.535 ns short of the
weight-write target, and at -0.052 ns once the scan chains are stitched
(``place6-scan``). The remaining path is the phase select and the
36-bit operand multiplexer ahead of the prefix adder, the upper-bit select
and the saturation. Forming the update one cycle earlier, from weights that
are stable between pass starts, is the next step; it changes the update
pipeline and needs its own review against seed loads at idle copies.

``place6-mu`` also dropped ABC's buffering and sizing from synthesis, which
changed the mapped netlist and its outline slightly. Bench and mutants passed
after every change.

Registered operand, one-hot mu, prefix form adders
--------------------------------------------------

Each update unit now registers its weight operand one cycle ahead, selected
by the form phase instead of the apply phase. A seed load on the same edge,
which an idle copy can make at edge 0, passes its seed straight to the
operand register. The ``reload`` bench run covers that edge and was seen to
fail without the bypass. Run ``place6-op`` (die still derived, 2292.00 x
1432.62 um) moved the worst path to the bank's ``mu`` register, whose
1.4 ns of buffering fed the barrel shifter::

   Startpoint: lane[8].weight_bank.mu[0]$_DFFE_PN0P_
   1.71 ^ place36213/X (sg13g2_buf_1)        mu reaches the shifter
                                    -0.09   slack (VIOLATED)

The copy of ``mu`` is now one-hot (ten selects, since a 10-bit step shifted
by 9 or more keeps only its sign), which makes the shift and the rounding
carry one AND-OR level. The two ripple adders of the form stage became plain
``+``, because that stage, fed by the late frame start, was the worst path
after global routing of the old netlist (-1.36 ns before repair, into
``formed_carry[9]``). Run ``place6-oh`` then showed the rounding carry that
the LMS error unit forms from ``cdc.cfg_mu`` and the dither and sends to all
24 update units::

   Startpoint: cdc.cfg_mu[3]$_DFFE_PN0P_
   1.84 ^ place34799/X (sg13g2_buf_2)        carry reaches the bank
                                    -0.13   slack (VIOLATED)

Both sums, with and without the rounding carry, are now formed and the carry
selects one. In the netlist of run ``base-b9`` that structure is gone again:
ABC's delay mapping does not see the broadcast's wire delay, rebuilt the two
sums as one adder with the carry entering at bit 0, and only 83 cells were
added. The frozen RTL keeps the carry select.

========================= ========= ========= ========= ============ ======== ===========
run                       clk WNS   clk TNS   hclk WNS  weight write cells    weight-bank
                          (ns)      (ns)      (ns)      (ns)         placed   density
========================= ========= ========= ========= ============ ======== ===========
``place6-scan``, before   -0.177    -4.895    -0.144    -0.052       72,184   0.582/0.444
``place6-op``, operand    -0.745    -4.450    -0.213    -0.086       73,738   0.569/0.444
``place6-oh``, one-hot    -0.262    -4.335    -0.035    -0.128       77,478   0.574/0.449
``base-b9``, carry select -0.346    -9.136    -0.204    -0.162       77,644   0.565/0.449
``base``, gate enables    -0.196    -8.276    -0.025    -0.147       80,730   0.570/0.452
========================= ========= ========= ========= ============ ======== ===========

The ``clk`` figure of ``place6-op`` is one SRAM enable behind a NOR3 that
placement left 23.9 ns of slew on, which the tree stage's repair is there to
remove (that netlist was not taken further). At run ``base-b9`` the paths into the accumulators lie between -0.16 and +0.32 ns
from every start point (rounding carry, one-hot ``mu``, the formed step and
the frame start), so the whole apply stage, not one input, is about 6.5 ns
deep. The 0.5 ns margin stays open. It needs the apply stage split over two
cycles, which moves the last phase past the pass start, or the rounding
carry kept out of ABC's restructuring. Neither was tried before RTL freeze.

The frozen netlist (run ``base``, commit 648af46) adds the registered gate
enables and a hold path on every weight bit for a withheld idle copy. Its
worst path into the accumulators starts at the formed step and reads
-0.147 ns.


Kept selects after the freeze
-----------------------------

The synthesis log of run ``base`` shows why every structure for a late
carry was lost. ``ABC_SCRIPT`` gives ``map`` no delay target, so area
recovery may slow every cone down to the delay of the slowest one, and ABC
times its mapped netlist at 2.87 us because no net is buffered in its
model::

   ABC: WireLoad = "100k"  Gates =  55807 ( 14.0 %)  ...  Delay =2874299.75 ps

The apply stage was mapped for area alone. Yosys had already shared
``w + shifted`` between the two sums of the carry select, which left an
increment behind the add, and ABC turned the prefix adder into a ripple.

The apply stage in ``cmb_weight_bank`` is restructured with the same
registers and the same function. The rounding carry is split into a part
from the bank's own registers and two enables for the broadcast carry. Each
half of the low add is formed for both carries in, and the upper bits and
the limit flags are formed from ``w`` for either carry out of bit 9. These
nets carry ``keep``, so ABC must build them, and the rounding carry and the
carry out of the bottom half only select. A SAT miter of the frozen and the
new module, with every register cut open, found no difference, and it
reported a difference for each of two faults put in by hand. A first
version with two whole low sums and no kept nets (``ww_rtl1``) had the
rounding carry rippling through the add again::

   Startpoint: cdc.cfg_mu[1]$_DFFE_PN0P_
   2.238 ^ place36064/X (sg13g2_buf_4)        broadcast carry reaches the bank
   6.575 ^ cdc.weights[1550]$_DFF_PN0_/D
                                    0.003   slack (MET)

With the kept selects (``ww_final``, the files as they stand) the worst
path starts at the bank's copy of ``mu``. The shift ends at 2.1 ns, the
bottom ripple and its select at 3.6 ns, and the limit select, which drives
all 18 bits, at 5.6 ns::

   Startpoint: lane[10].weight_bank.mu_select[3]$_DFFE_PN0P_
   3.575 v _097231_/Y (sg13g2_nand2_1)        carry out of the bottom half
   5.634 ^ place28653/X (sg13g2_buf_2)        limit select
   6.469 v cdc.weights[1564]$_DFF_PN0_/D
                                    0.089   slack (MET)

The other start points follow at +0.175 ns (``cdc.cfg_mu``, the broadcast
carry), +0.259 ns (the frame start through the seed load) and +0.538 ns
(the formed step). Forming the saturated result for either carry out of
the bottom half as well (``ww_rtl3``) gained nothing and raised the
scan-netlist utilization to 51.6 %, outside the 51 +- 0.5 % of the
floorplan check. A repair margin of 0.5 ns at placement on ``ww_rtl2`` left
the same worst path at +0.151 ns, because ``repair_timing`` stopped with
431 endpoints short of the margin, although ``clk`` improved to -0.112 ns.
Neither was kept.

Weight-bank padding
-------------------

``set_placement_padding -instances`` is read by detailed placement only.
``global_placement`` pads every cell by its own ``-pad_left`` and
``-pad_right`` or none, and a global placement of one bank gave the same
iterations with and without instance padding. Run ``ww_pad`` padded the
33,507 weight-bank cells of the frozen netlist by one site on the left and
two on the right. The region stayed at 0.569 against 0.452, and the
weight write fell to -0.293 ns because the legalizer moved cells after
repair. The padding was not kept. A second global placement with only the
bank cells movable and padded was tried as well. Incremental mode skips
placed cells (GPL-0156), and a full second pass with the other cells fixed
diverged on a single bank. The density target is still open.

``flow/weight_banks.tcl`` now reads each net once per lane. The bank list
is the same 33,507 cells on run ``base``, found in 4 s instead of 223 s,
which shortens the placement report by the same time.

=============================== ======== ======== ======== ============ ======== ============ ===========
run                             clk WNS  clk TNS  hclk WNS weight write cells    utilization  weight-bank
                                (ns)     (ns)     (ns)     (ns)         placed   scan netlist density
=============================== ======== ======== ======== ============ ======== ============ ===========
``base``, frozen                -0.196   -8.276   -0.025   -0.147       80,730   51.0 %       0.570/0.452
``ww_pad``, bank padding        -0.293   -29.148  -0.025   -0.293       80,730   51.0 %       0.569/0.452
``ww_rtl1``, two sums           -0.269   -4.956   -0.356   +0.003       81,807   51.0 %       0.572/0.455
``ww_rtl2``, first kept selects -0.163   -7.238   -0.007   +0.151       81,712   51.2 %       0.577/0.456
``ww_rtl3``, saturation twice   -0.156   -2.488   -0.043   -0.006       83,657   51.6 %       0.573/0.461
``ww_rtl2m``, repair margin     -0.112   -0.474   +0.012   +0.151       81,768   51.2 %       0.577/0.457
``ww_final``, kept selects      -0.206   -6.365   -0.063   +0.089       81,709   51.2 %       0.574/0.455
=============================== ======== ======== ======== ============ ======== ============ ===========

Each run is ``make place``. ``ww_pad`` took the synthesized netlist of
``base``, and ``ww_rtl2m`` that of ``ww_rtl2``. ``ww_final`` differs from
``ww_rtl2`` only in names, comments and one redundant term of the limit
flags, which a surviving mutant showed. Its weight write is 0.06 ns lower,
about the spread between placements. The 0.5 ns margin stays open. Clock
tree, routing and sign-off timing were not run on this netlist.

The restructured module is kept in commit 5cccbc0 and was taken out again in
the commit after it, so the RTL stays frozen at 648af46. It reaches less
than half of the margin, and the frozen netlist was being routed with the
new tree and ECO stages at the time. The next step is synthesis itself:
``map`` with the delay target and a model without wire loads, which changes
every cone of the block and so every stage after it.
