Routed estimates and the netlist of 5c2590b (fin1 to fin3)
=========================================================

The netlist of 5c2590b, placed in run ``dup8``, was taken through the tree
and global routing by the flow of commit ae4ab13 (run ``fin1``). The tree
stage ended near the placement figures, and global routing lost a whole
nanosecond::

   stage             clk WNS    clk TNS    failing   hclk WNS
   placement (dup8)  -0.145     -2.537          --     -0.025
   tree              -0.075     -0.515          23     -0.004
   global route      -1.038   -268.855         723     -0.098

In run ``dup4`` the same gap had grown further after detailed routing:
-1.011 ns at global route and -2.663 ns on the corner-scaled extraction of
the routed database, for the same netlist.

Causes
------

Two faults were found in the estimates that the flow repairs against.

Weak drivers on long nets. Liberty's limit of 2.5 ns on transitions left
``sg13g2_buf_1`` cells and register outputs driving 0.2 to 0.35 pF of
Metal5 at transitions of 1.2 to 2.2 ns. On dup4's routed database 1,924
pins were over 0.8 ns and 81 over Liberty's own limit.

Metal5 capacitance. For the worst path of dup4 (the pass-start copy into
the sign queue) the global route and the detailed route agree on length
within 5 % (``lms_error.pop`` 1,548 um and 1,561 um), but the extracted
capacitance is about twice the estimate (0.348 pF against 0.175 pF at the
slow corner). A least-squares fit of the nominal extraction of dup4 over
the 2,825 nets that span more than 200 um, by routed length per layer,
gives (``scripts/fit_layer_rc.py``, ``make fit-layer-rc``)::

   layer    fitted C (fF/um)   platform C   fitted R (ohm/um)   platform R
   Metal2        0.145           0.169           2.25              2.54
   Metal3        0.158           0.183           1.20              1.54
   Metal4        0.147           0.166           0.751             0.631
   Metal5        0.185           0.086           0.794             0.684

Metal5 carries 42 % of the long nets' length. In this block it runs over
the SRAM straps at a 20 um pitch and over full Metal4 tracks, which the
platform's figures, taken from smaller designs, do not see. With the fitted
figures, scaled by 1.12 at the slow corner as sign-off scales the
extraction, dup4's global route reads -3.108 ns and TNS -1,031 ns, against
-2.663 ns and -1,047 ns extracted after detailed routing. The platform's
figures read -1.011 ns and -298 ns there.

Fixes
-----

Commit c0ba3f8: repair after global routing and in the ECO stage works to a
transition of 0.75 ns (``REPAIR_MAX_SLEW``), set in the flow only, and
setup at global route is repaired by sizing and pin swaps, which leave the
routed estimates valid. Run ``fin2`` took fin1's tree database through
this flow.

Commit ddda8fb: the global-route and ECO stages take the fitted layer
figures (``LAYER_RC``), scaled by corner (``flow/layer_rc.tcl``). Placement
and the tree stage keep the platform's single wire figure, whose mean over
the long nets (0.173 fF/um) is close to the fitted mean (0.163 fF/um).
Run ``fin3`` took fin1's tree database through this flow.

Results
-------

Global route and detailed route, slow corner, ``clk``:

======================  ==========  ===========  =========  ==========
run                     WNS (ns)    TNS (ns)     failing    hclk (ns)
======================  ==========  ===========  =========  ==========
fin1, global route      -1.038      -268.9       723        -0.098
fin2, global route      -0.714      -45.5        204        +0.053
fin2, fitted figures    -1.310      -248.9
fin2, routed            -1.194      -108.8       346        -0.391
fin3, global route      -1.162      -122.6       421        -0.475
fin3, routed            -0.916      -54.9        171        -0.260
======================  ==========  ===========  =========  ==========

"Fitted figures" reads fin2's global route again with the fitted layer
figures. "Routed" is the ECO stage's corner-scaled extraction of the
detailed route, before its repair. Detailed routing of fin2 ended without
a violation.

fin3's global-route figures use the fitted layer figures, so they compare
with fin2's "fitted figures" row, and they came within 0.25 ns of fin3's
own extraction after detailed routing. Against fin2, the fitted figures
gave 0.28 ns of setup and half the TNS after detailed routing, and fast
hold stayed met (+0.017 ns, where fin2 read -0.001 ns). Detailed routing
of fin3 ended without a router violation, and one antenna net (ratio 256
against 200) was left after its three antenna rounds for the ECO stage's
own rounds. Its ECO stage
had not ended when this record was written, so fin3 has no figures after
the ECO stage and no sign-off run.

ECO stage and sign-off of fin2
------------------------------

The ECO stage of fin2 repaired the routed database from -1.194 ns to
-0.029 ns on its own figures (extraction for the old nets, placement
estimates for the new ones), routed the block again without a violation,
and needed three antenna rounds. On its extraction after the second route
it reads::

   slow  setup clk   WNS  -0.598 ns  TNS   -16.582 ns  failing 84
   slow  setup hclk  WNS  -0.030 ns  TNS    -0.030 ns  failing 1
   fast  hold  clk   WNS   0.056 ns  TNS     0.000 ns  failing 0

The whole ``signoff run`` of fin2 (``build/so_fin2``, 98 minutes on eight
jobs, DRC the longest at 5,907 s) ended::

   SIGNOFF FAIL echinacea (not signed off): 25 passed; failed: crossings,
   clocks; open: slack, electrical

Clocks failed only because the pending row for clock slew and port skew
of base-gate found nothing to fail (the row is removed). Hold is met at
every corner, by 0.4 ps at the least. The setup figure is the flow's::

   fail setup/func/slow_1p08V_125C: -0.59753 ns (at least 0),
   ant_in.valid_pin[0]$_DFF_PN0_/Q to lane[8].weight_bank.way[1].formed_carry[9]$_DFF_P_/D;
   85 of 19822 endpoints miss, by 16.59 ns in all

Worst classes after the ECO stage, by start and end register (slack in ns,
endpoints within 0.3 ns)::

   -0.598   107  ant_in.valid_pin[] -> lane[].weight_bank.way[].formed_carry[]
   -0.198     5  ant_in.valid_pin[] -> lane[].tapline.flags[]
   -0.198    30  ant_in.valid_pin[] -> lane[].weight_bank.way[].formed_step[]
   -0.192    18  combiner.frame_step[] -> mac_array.group[].unit[].cmac.ws[]
   -0.165     1  ant_in.i_pin[] -> scan_out[]

The worst path decodes the frame start in the bank (2.6 ns from the clock
edge, two long nets of 390 fF each on ``sg13g2_buf_16``) and then selects
the phase sample with it ahead of the two adds that form the step and the
dither carries (4.4 ns). Hold, removal, clock slew and port skew pass in
both modes. The electrical misses are SRAM pins: 23 data inputs over the
macro's 0.595 ns transition limit (worst 0.705 ns) and 7 data outputs over
its 64 fF load limit (worst 75.1 fF), whose capture registers the global
placer left up to 255 um from their pins.

The crossings check failed once on this run because the qualified
crossing of the shadow bank still named ``bank_frac``. In this netlist
the seed table's outputs are registered on ``hclk`` (504 seed registers,
named in the same entry), so ``bank_frac`` reaches ``clk`` only through
them and matched no crossing of its own. The name is removed from the entry, and ``--only crossings`` on
the same database then passed (10 of 10, ``build/so_fin2_cross``).

Trial: the late phase formed apart (form1)
------------------------------------------

An RTL trial formed the phase that the frame start opens on a path of its
own, with a second copy of the two adds in each way, and chose between the
two after the adds. The bench passed (13 of 13). Synthesis and floorplan
(run ``form1``) then gave::

   standard cells after scan    1127860 um2 in 63895 instances
   utilization (cells + macros) 52.1 %

against 1,100,132 um2 and 51.2 % for 5c2590b. The outline is frozen, and
the project's own figure must stay within 51 +-0.5 %, so the trial was
stopped before placement and is not committed. A fix of this path has to
come without added area, for example from the frame decode's own wiring.
