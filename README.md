# Echinacea-CMB

Echinacea-CMB is the adaptive array combiner of a deep-space ground-station
receiver. It takes twelve antenna streams of 8-bit complex baseband, delays
each by a whole number of samples in an SRAM ring, aligns it with a four-tap
complex fine-delay filter whose taps are the antenna's weights, and adds the
twelve filter outputs into one 16-bit combined sample. A sign-error LMS loop
adapts the weights from the array sum. An AHB-Lite slave on the fabric clock
sets delays, step size, gain and lane enables and reads the weights back.
The block is one flat level, `echinacea`, in IHP SG13G2 at a 140 MHz sample
clock, with twelve `RM_IHPSG13_1P_256x32_c2_bm_bist` macros.

![routed layout](doc/images/routed.png)

The picture is the netlist of 648af46 routed after the ECO stage (run
base-gate, flow of commit 816d238), drawn by `flow/finish.tcl` and reduced
to 800 pixels and 64 colours with ImageMagick's `convert`.
`doc/images/placed.png` is the placement of run base.

## Targets and measured results

The RTL is frozen at commit 5c2590b (`doc/spec.rst`, section RTL freeze),
in the outline that was fixed at the first freeze. Placement figures come
from run dup8, the files of commit 5c2590b through `make place`. The
newest routed run, dup4, took an earlier state of the same work (commit
adfe756: register copies, but neither the register port's read change nor
the banks' own frame decode) through the tree, global and detailed routing
and the ECO stage; it has no sign-off run. Sign-off figures still come from
run base-gate, the netlist of commit 648af46 routed with the flow of
commit 816d238 and checked by a whole `signoff run` (signoff 1.6d,
`--record`). Runs are listed in `runs/runs.csv`.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at least 17.5 Msps (8 cycles a sample at 140 MHz) | 17.5 Msps, `sample_cycles` 8 | bench `workload` |
| I/O latency | exactly 18 cycles after the frame | 18, checked on every output | bench, all runs |
| loop latency | 3 passes at any input rate | 3, checked at periods 8, 9 and 18 and irregular gaps | bench `loop` |
| coverage | 90% of lines and branches | 100% and 100% | `--only coverage`, 5c2590b |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 (2 more proved equivalent) | `--only mutants`, 5c2590b |
| `clk` setup WNS, placed, slow corner | at least -0.36 ns | -0.145 ns | dup8 |
| `hclk` setup WNS, placed, slow corner | at least -0.50 ns | -0.025 ns | dup8 |
| weight-write slack, placed | at least +0.5 ns | +0.580 ns | dup8 |
| weight-bank density, placed | below the block's average | 0.394 against 0.457 | dup8 |
| outline | 1.6:1 | die 2328.48 x 1455.30 um, core 2308.32 x 1432.62 um (1.600:1) | base, `check_floorplan` |
| utilization, own figure | 51% | 51.2 % | dup8 |
| cells as placed | about 31,000 | 77,287 (dup8); sign-off's `placed_cells` 90,190 after the tree and ECO of base-gate (corrected in the specification) | dup8; base-gate |
| setup after the tree, slow | 0 | `clk` -0.324 ns, `hclk` -0.836 ns, hold met at both corners | dup4 |
| setup, routed, func slow | 0 | -2.663 ns before the ECO stage in dup4; -1.878 ns, 551 endpoints at sign-off of base-gate (open) | dup4; base-gate sign-off |
| hold, routed | 0 | -0.033 ns at fast on 3 scan paths, met at slow and typical (open) | base-gate sign-off |
| removal in shift | 0 | -0.381 ns on `rst_n` into lane 9's read pointers (open) | base-gate sign-off |
| static IR drop | 3% per rail | VDD 0.28 %, VSS 0.22 % | base-gate sign-off |
| power at the workload | none set | 144.1 mW | base-gate sign-off |
| LVS, equivalence, RTL to netlist | clean | clean | base-gate sign-off |
| DRC, routing, antennas | clean | clean; dup4 routed without router violation | base-gate sign-off; dup4 |
| clock slew, port skew | 150 ps at typical; 1.2 ns in shift | 549 ps on lane 9's registers in channel B; 2.70 ns in shift (open) | base-gate sign-off |
| slew and capacitance | Liberty's limits | 70 pins over slew, 21 drivers over 300 fF at slow (open) | base-gate sign-off |

The design is one flat level, so the sign-off command's timing is already
flat timing and no separate flat run is made.

## State

Nothing is signed off. The whole `signoff run` of run base-gate ended in
SIGNOFF FAIL with slack, clocks and electrical open, and `signoff/pending`
lists every miss with its figure. That run's worst paths started at
sequencer registers that each drove all twelve lanes. The RTL now has a
copy of each for every SRAM channel and for the sign queue, and each
weight bank decodes the frame start for itself (`runs/register_copies.rst`).

Closed:

- Specification, interface description and review table (`doc/`).
- Bit-exact reference model and its test cases.
- RTL of every unit at full size, `NUM_MACS` = 6 (N = 8 cycles a sample).
  Clock-gate enables are registered a cycle ahead, as the architecture asks.
- Testbench: nine runs pass, the mutants check passes its bars, and coverage
  is 100% of lines and branches. Coverage runs in CI.
- Placed timing at the slow corner within 5% of the period on both clocks,
  at least 0.5 ns on the weight-write path, and the weight-bank region
  below the block's average density, all in one run (dup8, the files of
  commit 5c2590b).
- Eight scan chains of 1,180 and 1,181 flip-flops stitched by location
  (dup8). `make scan-shift` passed on the final netlist of run base-gate,
  and `make four-state` passes on the RTL (and in CI); each was seen to
  fail on a damaged input.
- The netlist of 648af46 routed to GDS and signed off whole in both modes
  and at three corners (run base-gate, `runs/gates_and_eco.rst`,
  `runs/signoff.csv`): IR drop, LVS, DRC, antennas, equivalence and hold at
  the slow and typical corners are met there.
- Lanes 8 to 11 keep all their ring registers in channel C now that each
  channel's register copies are held between its SRAMs (run dup4).

Open:

- Routed setup. In run dup4 the pass start's copy in the LMS error unit
  (-2.662 ns into the sign queue) and the frame start (-2.244 ns into the
  weight banks' form stage) led after detailed routing, against -1.011 ns
  on global-route estimates. The banks' own frame decode came after that
  run. The sign queue, spread towards the banks that read it, is the next
  item.
- The placed figures vary by about 0.2 ns between netlists that differ
  only slightly (`runs/register_copies.rst`), and the weight-write margin
  rests on a flow-only repair target of 0.6 ns on those paths.
- Hold at fast, removal and clock skew in shift, and slew and capacitance
  after the ECO's second route, as listed for base-gate. The lane split that
  caused the clock and removal misses is gone at placement (dup4), and has
  not been through sign-off.
- The netlist of 5c2590b has been placed, not routed. `make signoff` at
  HEAD builds it, and has not been run.
- Size: 90,190 placed cells after the tree and ECO against the requirement's
  estimate of 31,000, corrected in the specification.
- The final drop (automatic slip) is specified but not built.

## Documents

| document | content |
|---|---|
| `doc/spec.rst` | specification: datapath, pipeline, latencies, LMS equations, clocks, resets, floorplan, RTL freeze |
| `doc/interface.rst` | ports and registers, AHB-Lite responses, the order where requests meet |
| `doc/design_review.rst` | review findings and the run that covers each |
| `doc/verification.rst` | testbench runs, coverage and the own checks |
| `model/README.rst` | reference model and the cases it writes |
| `runs/` | run table and a record of each run that decided something |

## Building and testing

The test command is `.ci/run`, which runs `make ci`:

- `signoff run signoff/echinacea.toml --only lock,design,bench,mutants,coverage`
- `make four-state` and `make four-state-fails`
- synthesis, floorplan and placement (`make place`), which stop on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro
  or an unconnected supply
- `signoff run signoff/echinacea.toml --early` on the placed database
- `scripts/check_floorplan.tcl` on the placed database and the flow settings
  (outline, utilization by the project's own figure, keep-outs, pin sides,
  SRAM orientation, scan chains, routing layers, and a grid via on every
  rail at least every two TopMetal1 pitches), and the same check on a
  damaged copy, which must fail

From a clean clone with an empty HOME `.ci/run` passed in 23 minutes on
eight threads at ebd4bb2, beside an ECO run. Its own placement of the same
files met every placement target as well (`clk` -0.128 ns, `hclk` +0.016
ns, weight write +0.559 ns, weight-bank density 0.401 against 0.458).
Stages are `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`,
`eco` and `finish` (GDS). Results go to `build/`; each stage reruns when
the content of its inputs or settings changes. `make signoff` rebuilds from
an empty folder to GDS, runs the whole sign-off and then the own checks
(`scan-shift` on the final netlist, `four-state`, `check_floorplan.tcl` on
the placed database);
it takes hours and runs outside CI. `python3 model/make_cases.py` writes the
test cases again.

Tools the project needs, all from the machine's image: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD with the
OpenROAD-flow-scripts IHP SG13G2 platform, KLayout, the IHP SG13G2 PDK,
Verilator, Icarus Verilog, Python 3, GNU make. Only SIGNOFF PASS from
`signoff` counts as signed off.
