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

