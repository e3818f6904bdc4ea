Clock gates at their registers and repair on sign-off's extraction (base-gate)
==============================================================================

Run ``base-gate`` took the placement of run ``base-grid`` (frozen netlist,
grid vias beside the SRAM keep-outs, commit 0d7e37c) through the tree,
global and detailed routing, the ECO stage and GDS with the flow of commit
816d238, and then through a whole ``signoff run`` (signoff 1.6d, ``--record``, folder
``build/so_gate``). The run ended::

   SIGNOFF FAIL echinacea (not signed off): 25 passed; failed: ir; open:
   slack, clocks, electrical

IR drop failed only on a pending row that it no longer needed, since it
passed at 0.28 %.

Causes
------

The whole sign-off of run ``base-ch`` failed clock slew (418 ps at typical),
port skew in shift (2.23 ns), hold at all three corners and removal in
shift, all on lane 8's capture registers. Lane 8's ring gate had been placed
beside its enable register in channel B, and its one-size cell drove the
377 fF wire to its gated tree in channel C with a slew of 2.4 ns. On the
placement of run ``base-grid`` 31 of the 36 gates stood 90 to 720 um from
the centre of their registers.

The ECO stage of run ``base-ch`` repaired to -0.460 ns on nominal
extraction, while sign-off read -1.885 ns after it. Sign-off scales the
kit's nominal extraction by 1.12 at the slow corner and 0.88 at the fast
one (``*C_UNIT`` of its SPEF files), and the flow did not.

Changes
-------

``flow/gate_placement.tcl`` moves every clock gate onto the register nearest
the centre of the registers that it clocks, before the channel clock nets
and the tree are built, and legalizes. ``flow/extract.tcl`` writes the
extraction once and a copy for each corner with sign-off's factor, and the
ECO stage reads them by corner. On the routed database of run ``base-ch``
the flow's report then read exactly what sign-off's whole run had read on
it (run ``base-ch-route``)::

   slow  setup clk   WNS  -3.282 ns  TNS -1345.749 ns  failing 2296
   slow  hold  clk   WNS  -0.873 ns
   fast  hold  clk   WNS  -0.411 ns

Two forms of the ECO stage that keep the routed wires were tried on the
routed database of ``base-ch`` (folder ``build/eco2``) and failed:

- Incremental global routing around the repair (``global_route
  -start_incremental``) stopped the resizer with GRT-0703 (no segment that
  connects to the pin position) in its first setup pass, as in the routed
  trial. With the parasitics estimated before the incremental start, the
  estimator stopped with EST-0104 (inconsistent parasitics state).
- Destroying only the wires of new and changed nets (2,647) and giving every
  net new guides stopped the detailed router with DRT-1010 (non-orthogonal
  wire) on 47 nets. The router writes extended path ends at off-grid SRAM
  and port pins, and cannot read them back from the database: 1,417 nets
  carry such ends, 1,081 at SRAM pins and 336 at ports. With those nets
  rerouted too (3,992 in all), the first iteration stood at 325,178
  violations at 60 %, against about 20,000 for the whole block, and was
  stopped.

The ECO stage therefore still routes the whole block again after its
repair. Its setup repair now keeps a margin of 0.3 ns (``ECO_SETUP_MARGIN``)
for the lengthening that the second route brings.

Results
-------

Figures at ``slow_1p08V_125C`` in ``func`` unless named. The flow's figures
after the tree and on global routing use placement and global-route
estimates. From the routed stage on they use the corner-scaled extraction
in both runs, so they compare with sign-off directly.

=============================== ==================== ====================
figure                          base-ch              base-gate
=============================== ==================== ====================
``clk`` setup after the tree    -0.082 ns            -0.030 ns
hold after the tree, fast       +0.050 ns            +0.050 ns
``clk`` setup, global route     -1.581 ns            -1.357 ns
gated registers' spread, groute 1.850 ns             2.248 ns
routed, setup                   -3.282 ns, 2,296     -3.407 ns, 2,338
routed, hold slow and fast      -0.873, -0.411 ns    -0.574, -0.195 ns
ECO repair on its estimates     -0.460 ns (nominal)  -0.260 ns (scaled)
sign-off setup func slow        -1.885 ns, 953       -1.878 ns, 551
sign-off hold slow, typ         -0.366, -0.193 ns    met, met
sign-off hold fast              -0.079 ns, 4         -0.033 ns, 3
removal in shift, worst         -0.174 ns            -0.381 ns
clock slew at typical           418 ps, lane 8       549 ps, lane 9
port skew in shift, slow        2.23 ns              2.70 ns
pins over slew, slow            77                   70
drivers over 300 fF, slow       29                   21
static IR drop                  VSS 7.77 %           VDD 0.28 %, VSS 0.22 %
power at the workload           147.0 mW             144.1 mW
DRC, LVS, antenna, routing      pass                 pass
=============================== ==================== ====================

The grid vias beside the SRAM keep-outs (commit 0d7e37c) took the IR drop
from 7.77 % to 0.28 %. The gates at their registers cured lane 8, whose
gate now sits in channel C beside its capture registers, and with it the
hold misses at the slow and typical corners. Lanes 8 to 11 still have a
third of their ring registers (read pointers, sample counts) in channel B,
so each of their gated trees now crosses an SRAM row towards channel B
instead. On lane 9 the router took that branch around the SRAM block: its
gate drives 0.30 pF with a slew of 1.87 ns, its registers in channel B
miss clock slew and port skew in shift, and ``rst_n`` misses removal
there. The cure is in placement: the ring registers of each lane belong in
the channel of its SRAM.

The ECO stage's repair read -0.260 ns on the scaled extraction and the
block read -1.878 ns after the second route. The worst paths now start at
the sequencer registers that drive the whole block from one place, and
the second route lengthened exactly those nets::

   lane[0].tapline.shift  -> lms_error.queue_1      -1.878 ns   46 endpoints
   lane[0].ring.ram.read  -> lane[8].ring.ram.macro/A_ADDR  -1.646 ns
   lane[0].ring.ram.write_high -> lane[N].ring.read_pointer -1.486 ns
   ant_in.valid_pin       -> lane[N].weight_bank.way.formed_carry -0.730 ns, 123 endpoints

Those registers are the sequencer's frame steps, write pointer and frame
start, shared by every lane. The weight-write paths into ``cdc.weights``
are at -0.090 ns at worst.

Not run
-------

The ECO stage was run once. A second repair on the routed result, and
repair that keeps the routed wires, were not run. The placement of run
``base-grid`` was used unchanged, so the split ring registers of lanes 8
to 11 and the density and synthesis changes of commit ff8a8d7 are not in
this run.
