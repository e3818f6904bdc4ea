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

The picture is the netlist of 5c2590b routed after the ECO stage (run
fin2, flow of commit c0ba3f8), drawn by `flow/finish.tcl` and reduced to
800 pixels and 64 colours with ImageMagick's `convert`.
`doc/images/placed.png` is the placement of run base.

## Targets and measured results

The RTL is frozen at commit 5c2590b (`doc/spec.rst`, section RTL freeze),
in the outline that was fixed at the first freeze. Placement figures come
from run dup8, the files of commit 5c2590b through `make place`. Routed and
sign-off figures come from run fin2: dup8's placement taken through the
tree by the flow of ae4ab13 (run fin1) and from global routing to GDS by
the flow of c0ba3f8, then checked by a whole `signoff run` (signoff 1.6d,
`--record`, `build/so_fin2`). Runs are listed in `runs/runs.csv`.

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
| cells as placed | about 31,000 | 77,287 (dup8); 84,209 after the tree and ECO, fillers and diodes apart (corrected in the specification) | dup8; fin2 sign-off |
| setup, routed, func slow | 0 | -0.598 ns, 85 of 19,822 endpoints (open) | fin2 sign-off |
| hold, removal, recovery | 0 | met in both modes at slow, typical and fast | fin2 sign-off |
| clock slew, port skew | 150 ps at typical; 1.2 ns in shift | met | fin2 sign-off |
| slew and capacitance | Liberty's limits | 23 SRAM data inputs over 0.595 ns (worst 0.705 ns), 7 SRAM data outputs over 64 fF (worst 75.1 fF) at slow (open) | fin2 sign-off |
| static IR drop | 3% per rail | VDD 0.15 %, VSS 0.10 % | fin2 sign-off |
| power at the workload | none set | 153.4 mW | fin2 sign-off |
| LVS, equivalence, RTL to netlist | clean | clean | fin2 sign-off |
| DRC, routing, antennas | clean | clean (SRAMs checked as black boxes) | fin2 sign-off |

The design is one flat level, so the sign-off command's timing is already
flat timing and no separate flat run is made.

## State

Nothing is signed off. The whole `signoff run` of run fin2 ended in
SIGNOFF FAIL with 25 checks passed, slack and electrical open, and
crossings and clocks failed. Crossings failed on a stale name in the
configuration and clocks on a stale pending row; both are corrected, and
`--only crossings` passed on the same database afterwards. `signoff/pending`
lists every remaining miss with its figure. Setup
at the slow corner misses by 0.598 ns on 85 endpoints, against 1.878 ns on
551 in the earlier sign-off of the netlist of 648af46 (run base-gate).
The gain came from the register copies of 57918c9 and 5c2590b and from
repair to a 0.75 ns transition with sizing on global-route estimates
(commit c0ba3f8). Routing-layer figures fitted to the block's own
extraction (commit ddda8fb) came after run fin2 and are in run fin3 only
(`runs/routed_estimates.rst`).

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
  commit 5c2590b), and again in CI's own placement at ddda8fb.
- Eight scan chains of 1,180 and 1,181 flip-flops stitched by location.
  `make scan-shift` passes on the final netlist of run fin2, and
  `make four-state` passes on the RTL (and in CI); each was seen to fail on
  a damaged input.
- The netlist of 5c2590b routed to GDS and signed off whole in both modes
  and at three corners (run fin2): hold, removal, clock slew and port skew
  are met there, and the lane split of lanes 8 to 11 that caused the clock
  misses of base-gate is gone.

Open:

- Routed setup, -0.598 ns. The worst paths run from the antenna valid pin
  registers through each weight bank's own frame-start decode into its form
  stage. There the frame start selects the phase sample ahead of the two
  adds that form the step, so the decode and about 4.4 ns of adds and
  wire are in series. An RTL trial that formed that phase on adds of its
  own passed the bench but put the project's utilization at 52.1 %,
  outside the frozen outline's 51 +-0.5 %, and is not committed
  (`runs/routed_estimates.rst`). The fix has to come without added area.
- SRAM pin limits: 23 data inputs over the macro's transition limit and 7
  data outputs over its load limit after the ECO stage's second route. The
  capture registers are placed by the global placer up to 255 um from
  their `A_DOUT` pins, where the architecture places them along the pin
  edge.
- The ECO stage's second route loses part of its repair (-0.029 ns on its
  estimates, -0.598 ns after routing in fin2). Repair that keeps the routed
  wires failed on earlier databases (`runs/gates_and_eco.rst`).
- Run fin3, with the fitted layer figures (commit ddda8fb), read -0.916 ns
  and 171 failing endpoints after detailed routing, against -1.194 ns and
  346 for fin2. Its ECO stage had not ended at the time of this record, so
  it has no final or sign-off figures.
- The placed figures vary by about 0.2 ns between netlists that differ
  only slightly (`runs/register_copies.rst`), and the weight-write margin
  rests on a flow-only repair target of 0.6 ns on those paths.
- `make signoff` from an empty folder has not been run at HEAD; run fin2
  ran by make from the tree database of fin1, whose placement is dup8's.
- Size: 84,209 placed cells after the tree and ECO against the
  requirement's estimate of 31,000, corrected in the specification.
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

From a clean clone with an empty HOME `.ci/run` passed in 28 minutes on
eight threads at 6087205 (and at ddda8fb in 27 minutes, beside two flow
runs). Its own placement at 6087205 met every placement target as well
(`clk` -0.102 ns, `hclk` +0.009 ns, weight write +0.572 ns, weight-bank
density 0.393 against the average).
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
