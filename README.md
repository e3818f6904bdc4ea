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

The picture is run h1 after the ECO stage (`make signoff` from an empty
build folder at commit 887f11b), drawn by `flow/finish.tcl` and reduced to
800 pixels and 64 colours with ImageMagick's `convert`.
`doc/images/placed.png` is the placement of run base.

## Targets and measured results

The RTL is frozen at commit 5c2590b (`doc/spec.rst`, section RTL freeze),
in the outline that was fixed at the first freeze. Placement figures come
from run dup8, the files of commit 5c2590b through `make place`. Routed and
sign-off figures come from run h1: `make signoff` at commit 887f11b from an
empty build folder at 8 threads, synthesis to GDS and the whole `signoff run`
(signoff 1.6d) with the own scripts. Runs are listed in `runs/runs.csv`.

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
| cells as placed | about 31,000 | 77,287 (dup8); 82,921 after the tree and ECO, fillers and diodes apart (corrected in the specification) | dup8; h1 |
| setup, routed, func slow | 0 | -0.334 ns, 27 of 19,822 endpoints (open) | h1 sign-off |
| hold, removal, recovery | 0 | hold met everywhere; removal in shift at fast -0.024 ns on rst_n into the reset synchronizer (open) | h1 sign-off |
| clock slew, port skew | 150 ps at typical; 1.2 ns in shift | met (72 ps, 0.21 ns) | h1 sign-off |
| slew and capacitance | Liberty's limits | 20 SRAM data inputs over 0.595 ns (worst 0.673 ns), 9 SRAM data outputs over 64 fF (worst 78.5 fF) at slow (open) | h1 sign-off |
| static IR drop | 3% per rail | 0.24 % | h1 sign-off |
| power at the workload | none set | 152.2 mW | h1 sign-off |
| LVS, equivalence, RTL to netlist | clean | clean | h1 sign-off |
| DRC, routing, antennas | clean | clean (SRAMs checked as black boxes) | h1 sign-off |

The design is one flat level, so the sign-off command's timing is already
flat timing and no separate flat run is made.

## State

Nothing is signed off. Run h1, `make signoff` from an empty build folder
at commit 887f11b, ended in SIGNOFF FAIL with 27 checks passed, slack and
electrical open, and record failed because `runs/signoff.csv` still held the
setup figure of run fin2 (-0.598 ns); the file is renewed from run h1 with
`--only slack --record`. `make scan-shift` (8 chains of 1,180 and 1,181),
`make four-state` and the floorplan check passed in the same run.
`signoff/pending` lists every remaining miss with its figure.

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
  commit 5c2590b), and again in CI's placement at 6087205 and in run h1
  (clk -0.144 ns, hclk -0.001 ns, weight write +0.537 ns, density 0.399
  against 0.454).
- `make signoff` rebuilds synthesis to GDS from an empty folder and runs the
  command and the own scripts (run h1, about five hours at 8 threads).
- DRC, LVS, antennas, routing, equivalence, RTL to netlist, crossings, IR
  drop (0.24 %), clock slew and port skew pass on run h1.

Open:

- Routed setup, -0.334 ns on 27 endpoints (run h1; -0.598 ns on 85 in
  run fin2). The worst paths run from the antenna valid pin registers
  through each weight bank's own frame-start decode into its form stage.
  There the frame start selects the phase sample ahead of the two adds
  that form the step, so the decode and about 4.4 ns of adds and wire are
  in series. An RTL trial that formed that phase on adds of its own put the
  utilization at 52.1 %, outside the frozen outline's 51 +-0.5 %, and is not
  committed (`runs/routed_estimates.rst`).
- Removal in shift at the fast corner, -0.024 ns on `rst_n` into the first
  stage of the sample-domain reset synchronizer (2 endpoints, run h1).
- SRAM pin limits: 20 data inputs over the macro's transition limit (worst
  0.673 ns) and 9 data outputs over its load limit (worst 78.5 fF) after
  the ECO stage's second route (run h1). The capture registers are placed
  by the global placer away from their `A_DOUT` pins (up to 255 um in run
  fin2), where the architecture places them along the pin edge.
- The ECO stage's second route loses part of its repair; in run h1 the
  route read -0.782 ns and the ECO stage's final extraction -0.334 ns,
  equal to sign-off's figure.
- Size: 82,921 placed cells after the tree and ECO against the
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
