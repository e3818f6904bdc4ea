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
new tree and ECO stages at the time. Synthesis was looked at next (below).


Synthesis delay target and weight-bank density
----------------------------------------------

A delay target does not reach ABC's ``map``. The command only raises its
required time to a target above the depth of its own delay-optimal
mapping, and the frozen netlist's logic is deeper than 7142 in the
mapper's units, which ``-B 0.9`` scales by the fanin count. Run on the
input that Yosys writes for ABC in run ``base``, ``map -B 0.9 -D 7142``
gave the same area as ``map -B 0.9``::

   Cannot meet the target required times (7142.00). Continue anyway.
   Area     : Delay =  8768.81  Flow =         0.0  Area =    495190.7  44.3 %

Wire loads play no part in the mapping either. ``map`` works on a
load-independent gain model derived from the Liberty (slew 174 ps, gain
250), and the ``100k`` wire-load model enters only the closing ``stime -c``
report. Without ``-c`` that report still reads 46 ns, because ABC's netlist
is unbuffered and one NAND2 drives 758 pins (19.5 ns of slew). The 2.87 us
figure of the synthesis log says nothing about the mapping.

What does set the depth of the update is the single required time of an
ABC run, which is that of its deepest cone, the LMS error logic. Mapped on
their own, the input cones of the weight accumulators need 7288 against
the 8769 that the whole block gets, and the LMS error cones 8559. The cones
of ``ABC_CONES`` (the accumulators ``cdc.weights``) are now mapped in a run
of their own ahead of the rest, with the same script. That adds 5,800 um2
of cells (``syn_a``). Synthesis stops when a pattern of ``ABC_CONES``
matches no register, and did so for ``no_such_register*``. Separate runs
for the combiner, the MAC array and the lanes as well would add 30,000
to 54,000 um2 of cells (about 51.9 % to 52.6 %), and were not placed.

ABC's ``&nf`` maps for the fewest levels (it reports ``Delay = 20.00`` for
the whole block), and is smaller. In the accumulators' cones alone it
gave 16 levels against 31, at 118,400 um2 against 129,500 um2. Used for
the whole block (``syn_b``) it took 54,000 um2 of cells away, and
utilization fell to 49.4 %, outside the 51 +- 0.5 % of the frozen outline.
Used for the accumulators' cones only (``syn_c``) it stayed in the window
at 50.8 %, but gave no better weight write and a worse ``hclk``.

None of the netlists moves the weight write by more than the spread
between placements. In ``syn_a`` the worst path still starts at a bank's
copy of ``mu`` and passes 32 cells, 2.0 ns of it in six buffers that
placement added for fanout and distance. With ``&nf`` (``syn_b``) it passes
21 cells, among them slow four-input gates that repair left at the
smallest size::

   Startpoint: lane[5].weight_bank.way[0].formed_step[9]$_DFF_P_
   5.087 ^ _40335_/Y (sg13g2_nor4_1)
   5.477 v _40336_/Y (sg13g2_nand4_1)
                                    -0.090   slack (VIOLATED)

The density target is met with partial placement blockages, which
global placement honours. Global placement fills the sites of such a
blockage with fixed dummy cells up to 100 % less the blockage's maximum density (``Dummy
instances`` in ``GPL-0009``). Instance padding is read by detailed
placement only, as found before. A single column east of the SRAMs, as
wide as the banks need at 0.40 (``syn_d1``, 853 to 1741 um), brought the
region to 0.459, because the banks spread east out of it at 0.55 to 0.65
while the logic south of them kept the column's lower part. A column of
1110 um (``syn_d2``) reached 0.429 but took ``clk`` to -0.380 ns, past the
-0.36 ns limit, on the frame start that reaches every bank.

Two global placements work. The first finds the 100 um bins in which
weight-bank cells hold most of the area. Those bins and their neighbours
get a blockage of 64.5 % maximum density (0.40 over ``PLACE_DENSITY``),
one for each run of such bins in a row, for the second placement, and the
blockages are removed before repair. With an untimed first placement and a
second one from scratch (``syn_d3``), 159 bins were capped, but the banks of
the south lanes moved partly into the south strip in the second placement,
outside the capped bins::

   weight-bank region density   0.432 (530 bins of 50 um)
   average density              0.454 (cells over core less macros)

``flow/place.tcl`` now runs both placements timed, and the second starts
from the first (``-skip_initial_place``), so that the banks spread where
they are (``syn_d4``, 174 bins capped)::

   weight-bank region density   0.410 (567 bins of 50 um)

The second timed placement adds about 8 minutes to the stage at 3 threads.
An untimed first placement with the same start (``syn_d5``) is not a way
to save them. The timed placement then keeps the untimed arrangement, and
``clk`` fell to -0.561 ns and ``hclk`` to -1.344 ns.

========================= ======== ======== ======== ======== ============ ======== ======== ============ ===========
run                       clk WNS  clk TNS  hclk WNS hclk TNS weight write cells    cells    utilization  weight-bank
                          (ns)     (ns)     (ns)     (ns)     (ns)         synth.   placed   scan netlist density
========================= ======== ======== ======== ======== ============ ======== ======== ============ ===========
``base``, frozen          -0.196   -8.276   -0.025   -0.028   -0.147       65,255   80,730   51.0 %       0.570/0.452
``syn_a``, own cone run   -0.132   -2.779   -0.108   -0.123   -0.088       64,112   79,718   51.2 %       0.580/0.455
``syn_b``, ``&nf``        -0.090   -1.015   -0.060   -0.060   -0.090       49,571   61,062   49.4 %       0.560/0.419
``syn_c``, ``&nf`` cone   -0.148   -2.718   -0.254   -0.292   -0.090       60,726   74,493   50.8 %       0.573/0.445
``syn_d1``, column 888 um -0.224   -5.666   -0.019   -0.027   -0.067       64,112   79,142   51.2 %       0.459/0.456
``syn_d2``, column 1110   -0.380   -36.399  -0.247   -0.601   -0.194       64,112   80,381   51.2 %       0.429/0.460
``syn_d3``, bins, anew    -0.127   -2.930   -0.286   -0.504   -0.127       64,112   78,828   51.2 %       0.432/0.454
``syn_d4``, bins, kept    -0.166   -2.437   -0.301   -0.301   -0.084       64,112   80,507   51.2 %       0.410/0.460
``syn_d5``, untimed kept  -0.561   -69.514  -1.344   -2.680   -0.372       64,112   80,532   51.2 %       0.419/0.462
``syn_final2``, the files -0.166   -2.437   -0.301   -0.301   -0.084       64,112   80,507   51.2 %       0.410/0.460
========================= ======== ======== ======== ======== ============ ======== ======== ============ ===========

Each run is ``make place`` or its placement stage on the netlist of
``syn_a``. ``syn_d3`` was repeated through the flow files at 3 threads
instead of 2 (``syn_final``) with the same figures, and ``syn_final2`` is
the files as they stand. On ``syn_final2`` the floorplan check passed
(utilization 51.18 %), and so did the early sign-off run. The weight write
stays about 0.6 ns short of its 0.5 ns margin with every netlist, and so
does not decide between them. The own run for the accumulators' cones is
kept because it stays in the window, keeps both clocks inside their limits
and takes the ``clk`` TNS from -8.3 to -2.8 ns. Each change reaches every
stage after synthesis. Clock tree, routing and sign-off were not run on
these netlists, and sign-off's equivalence check was not run, because it
reads the routed database (``files.odb``, ``6_final.odb``).


Register copies and a margin for repair
---------------------------------------

The RTL of commit 57918c9 brings back the kept carry selects of 5cccbc0
and registers the rounding carries for mu above 9 in the LMS error unit,
from the values that the LFSR output and mu take at the same edge, so that
``cdc.cfg_mu`` no longer starts a path into the banks. Synthesis maps the
accumulators' cones and those of the form stage with ``&nf`` in runs of
their own (``runs/register_copies.rst``).

The placement stage repairs with a flow-only setup uncertainty on the
accumulators' clock pins of 0.21 ns plus ``WEIGHT_WRITE_MARGIN``, and lifts
it before the reports, so that repair works towards the specification's
margin on those paths and the reports read the sign-off SDC. With a margin
of 0.5 ns repair stopped a picosecond short of it, on the bank's copy of
mu through the shift::

   weight write WNS   0.499 ns  worst lane[7].weight_bank.mu_select[2]$_DFFE_PN0P_/Q -> cdc.weights[1138]$_DFF_PN0_/D

With 0.55 ns (``dup6``, ``dup7``) repair reached its target, and the last
legalization took up to 0.054 ns from it (+0.540 and +0.496 ns placed). The
margin in the flow is now 0.6 ns, and run ``dup8`` keeps +0.580 ns on the
weight-write paths with both clocks inside their limits. The worst of those
paths starts at the form stage's sign bit. Clock tree, routing and sign-off
were not run on this netlist, so the margin is a placement figure.

========================= ======== ======== ======== ============ ======== ============ ===========
run                       clk WNS  clk TNS  hclk WNS weight write cells    utilization  weight-bank
                          (ns)     (ns)     (ns)     (ns)         placed   scan netlist density
========================= ======== ======== ======== ============ ======== ============ ===========
``syn_final2``            -0.166   -2.437   -0.301   -0.084       80,507   51.2 %       0.410/0.460
``dup2``, margin 0.5      -0.552   -23.866  -0.250   +0.197       81,219   51.4 %       0.414/0.463
``dup4``, form cones      -0.255   -4.204   -0.725   +0.499       77,422   51.1 %       0.399/0.457
``dup5``, sizing pass     -0.168   -3.112   -0.725   +0.499       77,422   51.1 %       0.399/0.458
``dup6``, margin 0.55     -0.391   -14.350  -0.039   +0.540       79,342   51.2 %       0.402/0.464
``dup7``, frame decode    -0.144   -1.544   -0.001   +0.496       76,466   51.2 %       0.399/0.454
``dup8``, margin 0.6      -0.145   -2.537   -0.025   +0.580       77,287   51.2 %       0.394/0.457
========================= ======== ======== ======== ============ ======== ============ ===========
