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

The picture is the routed trial (run route-trial, netlist of commit
2c5c836), the one routed database so far. `doc/images/placed.png` is the
placed frozen netlist (run base).

## Targets and measured results

The RTL is frozen at commit 648af46 with the outline below. Placement and
tree figures of the frozen netlist come from run base (the placement is the
one that `.ci/run` made from a clean clone of 3fa7d44, with the same
figures). The routed and sign-off figures come from run route-trial, the
netlist of commit 2c5c836 before freeze, routed with this session's flow;
the frozen netlist has not been routed yet. Runs are listed in
`runs/runs.csv`.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at least 17.5 Msps (8 cycles a sample at 140 MHz) | 17.5 Msps, `sample_cycles` 8 | bench `workload` |
| I/O latency | exactly 18 cycles after the frame | 18, checked on every output | bench, all runs |
| loop latency | 3 passes at any input rate | 3, checked at periods 8, 9 and 18 and irregular gaps | bench `loop` |
| coverage | 90% of lines and branches | 100% and 100% | `--only coverage`, 648af46 |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 | `--only mutants`, 648af46 |
| `clk` setup WNS, placed, slow corner | at least -0.36 ns | -0.196 ns | base |
| `hclk` setup WNS, placed, slow corner | at least -0.50 ns | -0.025 ns | base |
| setup and hold after the tree | 0 at slow and fast | `clk` -0.105 ns, `hclk` -0.033 ns, hold +0.049 ns | base |
| weight-write slack, placed | at least +0.5 ns | -0.147 ns (open) | base |
| weight-bank density | below the block's average | 0.570 against 0.452 (open) | base |
| outline | 1.6:1 | die 2328.48 x 1455.30 um, core 2308.32 x 1432.62 um (1.600:1) | base, `check_floorplan` |
| utilization, own figure | 51% | 51.0 % (sign-off's placed figure: 61.4 % on route-trial) | base; route-trial |
| cells as placed | about 31,000 | 80,730 (corrected in the specification) | base |
| setup, routed, slow | 0 | -2.025 ns (open) | route-trial sign-off |
| hold, routed | 0 | -0.050 ns on one scan path (open) | route-trial sign-off |
| static IR drop | 3% per rail | 0.23 % (2.7 mV) | route-trial sign-off |
| power at the workload | none set | 129.2 mW | route-trial sign-off |
| LVS | clean | clean | route-trial sign-off |
| DRC, routing | clean | 79,022 and 19,316 markers, almost all minimum area (open) | route-trial sign-off |

The design is one flat level, so the sign-off command's timing is already
flat timing and no separate flat run is made.

## State

Nothing is signed off. The last whole `signoff run` (route-trial) ended in
SIGNOFF FAIL, and `signoff/pending` lists every miss with its figure.

Closed:

- Specification, interface description and review table (`doc/`).
- Bit-exact reference model and its test cases.
- RTL of every unit at full size, `NUM_MACS` = 6 (N = 8 cycles a sample),
  frozen at 648af46 (`doc/spec.rst`, section RTL freeze). Clock-gate enables
  are registered a cycle ahead, as the architecture asks.
- Testbench: nine runs pass, the mutants check passes its bars, and coverage
  is 100% of lines and branches. Coverage runs in CI.
- Placed timing at the slow corner within 5% of the period on both clocks,
  and the tree stage at -0.105 ns with hold met at both corners.
- Eight scan chains stitched by location. `make scan-shift` passes on the
  routed trial's netlist, and `make four-state` passes on the RTL (and in
  CI); each was seen to fail on a damaged input.
- First whole sign-off run (route-trial): lock, design, size, placement,
  bench, grid, corners, coverage, mutants, macros, goals, LVS, IR drop,
  power, SDC, constraints, exceptions, crossings, structure and
  equivalence pass. Its record is `runs/first_signoff.rst`.

Open:

- The frozen netlist is not routed in a landed run. Its global route left 18
  gcells over capacity at the east mouth of channel B, and hold repair on
  those estimates did not finish a pass (run base). With the Metal3
  adjustment at 0.4 the global route has no overflow, hold repair ends at
  -0.230 ns at the fast corner and setup reads -1.863 ns on the global-route
  estimates (run base-g2). Its detailed route was stopped at the end of the
  session in the third iteration, at 4,291 violations after the second
  (the routed trial had about 3,900 there and ended with none).
- The SRAM channels are the main layout problem: on the routed trial their
  clock nets detour (input-register clock slew 496 ps, port skew 0.62 ns,
  capture registers 1.9 ns late in shift), and the SRAM inputs across them
  are slow (bit-mask and enable pins at 1.5 ns against 0.595 ns).
- Routed setup -2.025 ns and small scan-path hold misses (route-trial).
- DRC and routing markers of the routed trial come from an ECO stage that
  wrote its database after extraction, and its antenna misses from a second
  route without antenna rounds. The ECO script is fixed but not yet run
  again.
- Weight-write slack (-0.147 ns against +0.5 ns) and weight-bank density
  (0.570 against 0.452), see `runs/weight_write.rst` and
  `runs/place_trials.rst`.
- Size: about 81,000 cells as placed against the requirement's estimate of
  31,000, corrected in the specification.
- `runs/signoff.csv` is not recorded yet, and the final drop (automatic
  slip) is specified but not built.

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
- `scripts/check_floorplan.tcl` on the placed database and the flow settings,
  and the same check on a damaged copy, which must fail

From a clean clone `.ci/run` took 22 minutes on eight threads at 3fa7d44.
Stages are `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`,
`eco` and `finish` (GDS). Results go to `build/`; each stage reruns when
the content of its inputs or settings changes. `make signoff` rebuilds from
an empty folder to GDS, runs the whole sign-off and then the own checks
(`scan-shift`, `four-state`, `check_floorplan.tcl` on the final database);
it takes hours and runs outside CI. `python3 model/make_cases.py` writes the
test cases again.

Tools the project needs, all from the machine's image: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD with the
OpenROAD-flow-scripts IHP SG13G2 platform, KLayout, the IHP SG13G2 PDK,
Verilator, Icarus Verilog, Python 3, GNU make. Only SIGNOFF PASS from
`signoff` counts as signed off.
