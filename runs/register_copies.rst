Register copies and placement repair (dup1 to dup8)
===================================================

The sign-off run of ``base-gate`` failed setup at -1.878 ns. Its worst
paths all started at sequencer registers that one cell each drove across
the block, read from the routed database after the ECO stage
(``build/next``, corner-scaled extraction)::

   -1.878   48  lane[].tapline.shift -> lms_error.queue_1[]
   -1.729   29  lane[].tapline.shift -> lms_error.queue_0[]
   -1.646   31  lane[].ring.ram.read -> lane[].ring.ram.macro/A_ADDR[]
   -1.486   23  lane[].ring.ram.write_high -> lane[].ring.read_pointer[]
   -1.071   43  lane[].tapline.shift -> lane[].tapline.flags[]
   -0.903   16  lane[].ring.ram.write_high -> lane[].ring.ram.macro/A_BM[]
   -0.730  153  ant_in.valid_pin[] -> lane[].weight_bank.way[].formed_carry[]

The names are those of nets that the registers drive. ``tapline.shift`` is
the pass-start step, ``ring.ram.read`` the read slot and
``ring.ram.write_high`` bit 0 of the write pointer, one register each for
all twelve lanes. The same run kept 20 of the 52 ring registers of each of
lanes 8 to 11 in channel B, beside the one write pointer, while their SRAMs
and capture registers were in channel C.

RTL (commit 57918c9)
--------------------

Each SRAM channel now has its own copy of the write pointer, the read slot
and the tap-line shift, and the sign queue has its own copy of the pass
start. Synthesis merges equal registers (``opt_merge`` does not read
``keep``), so the copies sit in ``cmb_duplicate``, which keeps its hierarchy
through mapping and is flattened after it. The rounding carries for mu above
9 are registered in the LMS error unit from the values that the LFSR output
and mu take at the same edge, so they match them in every cycle. The
weight bank takes the apply stage with kept carry selects from commit
5cccbc0. Bench (13 of 13), mutants (the known survivor only), coverage and
the four-state check pass.

Placement
---------

``dup1`` stalled in timing repair at -18.6 ns on an SRAM enable. The scan
enable is a constant in ``func``, so ``repair_design`` had left it
unbuffered, and its slew on 9,465 pins (127 ns) reached the enable through
the NOR3 that it shares with the access decode::

   B slews: 127.597435 111.543282
   Y slews: 14.607547 16.610281

The placement stage now lifts the constant for ``repair_design``, as the
tree stage does. ``dup1`` then placed at -0.571 ns, and channel C's copy of
the write pointer still sat in channel B. Each channel's copies are now
placed between its four SRAMs before global placement and held there until
repair, and lanes 8 to 11 keep all their ring registers in channel C.

``dup2`` repaired the weight-write paths toward the 0.5 ns margin through a
flow-only uncertainty of 0.71 ns on the accumulators' clock pins, which is
lifted before the reports, and reached +0.197 ns there. Its worst ``clk``
path was the weight banks' form stage, whose two adds ABC had built as
ripples behind the frame start::

   Startpoint: ant_in.valid_pin[0]$_DFF_PN0_
   3.04 v place57153/X (sg13g2_buf_1)        frame start reaches the bank
   5.65 ^ _071463_/X (sg13g2_xor2_1)         end of the first ripple
   7.09 v lane[1].weight_bank.way[1].formed_carry[9]$_DFF_P_/D
                                    -0.552   slack (VIOLATED)

The form stage's cones are now mapped in an ABC run of their own. With the
main script that added 13,400 um2 (51.8 %, ``dup3``, stopped at placement).
Both own runs now map with ``&nf`` for the fewest levels, which is also
smaller, and utilization fell to 51.1 % (``dup4``). In ``dup4`` legalization
took an AHB read-data path from -0.310 ns after repair to -0.725 ns. A
sizing pass after legalization (``dup5``) took ``clk`` to -0.168 ns and left
that path as it was, because its delay is in the wires. The read data of a
delay register was taken from the register's next state, which is formed
beside each of the twelve shadow registers, and those sit in the SRAM
channels beside the copied delays that they feed. The write data therefore
went from the north edge to channel C and back before the read mux::

   Startpoint: ahb_hwdata[6] (input port clocked by hclk)
   6.13 v place60650/X (sg13g2_buf_16)       at (127.7, 722.0) um
   7.20 v place54496/X (sg13g2_buf_8)        at (99.8, 347.8) um
   10.05 v ahb_hrdata[6]$_DFFE_PN0P_/D       at (1704.5, 1436.4) um
                                    -0.725   slack (VIOLATED)

The register port now selects the delay register first and joins the write
data after the select, with the same function. In ``dup6`` that path read
-0.039 ns, and the form stage was the worst ``clk`` path at -0.391 ns, still
behind the frame start, which one decode beside the antenna pins sent to
all twelve banks through a buffer tree (1.60 ns decoded, 3.04 ns at the
bank's select in ``dup2``).

Each weight bank now decodes the frame start for its own form stage from
the registered valid bits, the lane enables and the spacing flag
(``cmb_frame_detect``, kept apart in synthesis as the register copies are).
``dup7`` placed at -0.144 ns on ``clk`` and -0.001 ns on ``hclk``, with the
weight write at +0.496 ns: repair had reached its target of 0.55 ns, and
the last legalization took 0.054 ns from it. With a margin of 0.6 ns
(``dup8``, the files of commit 5c2590b) every placement target of the
specification is met in one run: ``clk`` -0.145 ns, ``hclk`` -0.025 ns,
weight write +0.580 ns and the weight-bank region at 0.394 against the
block's 0.457, at 51.2 % by the project's own figure. The floorplan check
passed on it::

   outline 2328.48 x 1455.30 um (1.6000:1), utilization 51.23 %, 12 SRAMs, 345 ports, 0 cells in keep-outs
   scan chains of 1181, 1181, 1181, 1181, 1180, 1180, 1180, 1180 flip-flops
   FLOORPLAN CHECK PASS

The early sign-off run was not run on it here. CI ran it on its own
placement of the same files at 8 threads (commit ebd4bb2), where the
floorplan check passed as well and the placed figures were ``clk``
-0.128 ns, ``hclk`` +0.016 ns, weight write +0.559 ns and density 0.401
against 0.458.

============ ======== ======== ======== ======== ============ ======== ============ ===========
run          clk WNS  clk TNS  hclk WNS hclk TNS weight write cells    utilization  weight-bank
             (ns)     (ns)     (ns)     (ns)     (ns)         placed   scan netlist density
============ ======== ======== ======== ======== ============ ======== ============ ===========
syn_final2   -0.166   -2.437   -0.301   -0.301   -0.084       80,507   51.2 %       0.410/0.460
dup1         -0.571   -33.627  -0.309   -1.425   -0.127       81,990   51.4 %       0.420/0.465
dup2         -0.552   -23.866  -0.250   -0.885   +0.197       81,219   51.4 %       0.414/0.463
dup4         -0.255   -4.204   -0.725   -0.943   +0.499       77,422   51.1 %       0.399/0.457
dup5         -0.168   -3.112   -0.725   -0.916   +0.499       77,422   51.1 %       0.399/0.458
dup6         -0.391   -14.350  -0.039   -0.041   +0.540       79,342   51.2 %       0.402/0.464
dup7         -0.144   -1.544   -0.001   -0.001   +0.496       76,466   51.2 %       0.399/0.454
dup8         -0.145   -2.537   -0.025   -0.025   +0.580       77,287   51.2 %       0.394/0.457
============ ======== ======== ======== ======== ============ ======== ============ ===========

Every run is ``make place`` at the slow corner in ``func`` with ideal
clocks, scan flip-flops, 5 % derates and the SDC's uncertainty, at 4
threads (``dup1``, ``dup2``, ``dup7``), 5 (``dup8``) or 6 (``dup4`` to ``dup6``).

Tree and global route of dup1
-----------------------------

``dup1`` was taken through the tree and global routing as a probe
(``dup1x``, not kept). On placement estimates with propagated clocks the
broadcast classes above are gone. The form stage (-0.578 ns) and the LMS
error chain from ``combiner.first`` (-0.629 ns) led, both placement
figures of that run. Global routing read -1.746 ns, against -1.357 ns for
``base-gate``, on the placement that ``dup2`` and ``dup4`` replaced.

Tree, global route and detailed route of dup4
---------------------------------------------

``dup4`` went on through the tree, global routing and detailed routing
with the files of commit adfe756 (8 threads). The tree left ``clk`` at
-0.324 ns and ``hclk`` at -0.836 ns with hold met at both corners, global
routing had no overflow and read -1.011 ns, and detailed routing ended
without violation. On sign-off's corner-scaled extraction the routed
database read -2.663 ns, led by the sign queue's copy of the pass start
and by the frame start::

   -2.662    38 lms_error.pop_copy.q -> lms_error.queue_1[]
   -2.550    48 lms_error.pop_copy.q -> lms_error.queue_2[]
   -2.244   154 ant_in.valid_pin[] -> lane[].weight_bank.way[].formed_carry[]
   -2.237    52 combiner.frame_step[] -> lane[].weight_bank.way[].formed_step[]
   -2.060    70 ant_in.valid_pin[] -> lane[].ring.count[]

The copy of the pass start sits beside the queue, and the queue's 144
registers spread towards the twelve banks that read them, so one driver
still reaches all of them. The banks' own frame decode (``dup7``, ``dup8``)
came after this run. The ECO stage's repair reached -1.263 ns on its
estimates, against -0.260 ns in ``base-gate``; its second route was still
running when these records were written, and no sign-off was run on this
netlist.
