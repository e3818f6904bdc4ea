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

The picture is run c1 after the ECO stage (`make signoff` from an empty
build folder, commit f7fac79), drawn by `flow/finish.tcl` and reduced to 800
pixels and 64 colours with ImageMagick's `convert`.

## Targets and measured results

The RTL froze at commit 5c2590b and changed after freeze at 8b6e017 (the
registered frame start, `doc/spec.rst`, section RTL freeze), in the frozen
outline. Figures come from run c1: `make signoff` from an empty build folder
at 8 threads, synthesis to GDS and the whole `signoff run` (signoff 1.6d)
with the own scripts. Its flow files are those of 8b6e017, and its bench and
documents those of f7fac79, which holds both. Runs are listed in
`runs/runs.csv`.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at least 17.5 Msps (8 cycles a sample at 140 MHz) | 17.5 Msps, `sample_cycles` 8 | bench `workload` |
| I/O latency | exactly 18 cycles after the frame | 18, checked on every output | bench, all runs |
| loop latency | 3 passes at any input rate | 3, checked at periods 8, 9 and 18 and irregular gaps | bench `loop` |
| coverage | 90% of lines and branches | 100% and 100% | c1 sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 | c1 sign-off |
| `clk` setup WNS, placed, slow corner | at least -0.36 ns | -0.145 ns | c1 |
| `hclk` setup WNS, placed, slow corner | at least -0.50 ns | -0.021 ns | c1 |
| weight-write slack, placed | at least +0.5 ns | +0.538 ns | c1 |
| weight-bank density, placed | below the block's average | 0.386 against 0.449 | c1 |
| outline | 1.6:1, die 3,388,600 to 3,388,700 um2 | die 2328.48 x 1455.30 um, core 2308.32 x 1432.62 um (1.600:1) | c1, `check_floorplan` |
| utilization, own figure | 51% | 51.2 % | c1 |
| cells as placed | about 31,000 | 74,516 at placement, 81,582 after the tree and ECO (corrected in the specification) | c1 |
| setup, routed, func slow | 0 | `clk` met; `hclk` -0.973 ns on 9 of 19,846 endpoints (open) | c1 sign-off |
| hold, removal, recovery | 0 | met in both modes at every corner | c1 sign-off |
| clock slew, port skew | 150 ps at typical; 1.2 ns in shift | met (77.5 ps; 0.20 ns on 264 clk port registers, the frame-start registers among them) | c1 sign-off |
| slew and capacitance | Liberty's limits | met, SRAM pins included | c1 sign-off |
| static IR drop | 3% per rail | 0.11 % (VDD), 0.10 % (VSS) | c1 sign-off |
| power at the workload | none set | 155.4 mW | c1 sign-off |
| LVS, equivalence, RTL to netlist | clean | clean | c1 sign-off |
| DRC, routing, antennas | clean | clean (SRAMs checked as black boxes) | c1 sign-off |

The design is one flat level, so the sign-off command's timing is already
flat timing and no separate flat run is made.

## State

The base is not signed off. Run c1 ended in SIGNOFF FAIL with 27 checks
passed: slack is open on 9 `hclk` setup endpoints (-0.973 ns at the slow
corner), electrical failed only because its pending row had no miss left
(the row is removed), and record failed because `runs/signoff.csv` held run
h1's figures (renewed from c1 with `--record`). `signoff/pending` lists the
open miss with its figure and cause.

Closed in this revision:

- The frame-start class of h1 (-0.334 ns): each weight bank holds the frame
  start in a register loaded a cycle ahead from the `ant_valid` ports
  (commit 8b6e017). `clk` setup is met after the ECO stage in c1 (+0.074 ns
  on the flow's extraction).
- SRAM pin limits: capture registers and data-input drivers start at their
  pin edges, and repair works to 75 % of the macro's limits; electrical
  passes in c1.
- Removal in shift: the shift constraints time `clk` and `hclk` in phase as
  the tester drives them, and a shift-mode hold repair after the tree puts
  delay on the reset inputs; hold and removal pass in both modes in c1.
- Specification, interface description and review table, including the
  automatic slip and the review of the registered frame start (`doc/`).
- Final drop (automatic slip): RTL, model and testbench as patches in
  `eco/slip` applied by `make slip-src`; `signoff/echinacea_slip.toml`.
  On the patched copy lock, design, bench (twelve runs), coverage and
  mutants (28 of 30, 19 of 20) pass; first synthesis 68,832 cells (+11.8 %
  against the requirement's about 8 %), 54.3 % by the project's figure.

Open:

- `hclk` setup, -0.973 ns on 9 endpoints in c1: the register port reads the
  shadow bank's delay registers, which the placer put in the SRAM channels
  beside their `clk`-side copies. Commit bc9b297 holds the shadow bank under
  the register port's pins through global placement. Runs t1 and c2 placed
  it (`hclk` +0.016 and +0.040 ns, +0.003 ns after the tree in c2), but no
  run has routed or signed it off yet.
- The ECO stage still routes the whole block after each repair. Keeping the
  routed wires failed three ways (`runs/eco_stage.rst`), and in c1 each
  whole route moved the worst path (-0.419 ns before, -0.782 and -0.955 ns
  after the two rounds).
- R28 of the design review: a fabric reset during a pending commit can let a
  bank write reach that commit. Not fixed.
- The final drop has not been laid out. `make slip` builds it in the
  base's outline from the same scripts; `make signoff` does not yet build
  both revisions, and CI does not yet run the final drop's checks.
- Hand-off views (`make views`), the pin-order file and its check,
  `doc/integration.rst`, `doc/final_drop.rst` and release 1.0 are not done.
- Size: 81,582 cells after the tree and ECO against the requirement's
  estimate of 31,000, corrected in the specification.

## Documents

| document | content |
|---|---|
| `doc/spec.rst` | specification: datapath, pipeline, latencies, LMS equations, clocks, resets, floorplan, RTL freeze |
| `doc/interface.rst` | ports and registers, AHB-Lite responses, the order where requests meet |
| `doc/design_review.rst` | review findings and the run that covers each |
| `doc/verification.rst` | testbench runs, coverage and the own checks |
| `doc/integration.rst` | integration notes: views, pins, clocks, resets, port budgets, power hookup, test mode and scan |
| `doc/final_drop.rst` | the final drop's effect on timing, utilization and power, from the two sign-off runs of one `make signoff` |
| `doc/pin_order.csv` | pin order for the neighbouring blocks, generated by `scripts/pin_order.tcl` from the routed database |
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
- the final drop's checks: `make slip-src` applies `eco/slip` to a copy in
  `build/slip/src`, then `signoff run signoff/echinacea_slip.toml --only
  lock,design,bench,mutants` on it, and `--early` on its synthesized netlist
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
it takes about three hours at 8 threads on this machine (run c1) and runs
outside CI. `make slip` builds the final drop to GDS in the base's outline
from the same scripts. `python3 model/make_cases.py` writes the test cases
again.

Tools the project needs, all from the machine's image: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD with the
OpenROAD-flow-scripts IHP SG13G2 platform, KLayout, the IHP SG13G2 PDK,
Verilator, Icarus Verilog, Python 3, GNU make. Only SIGNOFF PASS from
`signoff` counts as signed off.
