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

The picture is the routed frozen netlist after the ECO stage (run
base-gate, flow of commit 816d238), drawn by `flow/finish.tcl` and reduced
to 800 pixels and 64 colours with ImageMagick's `convert`.
`doc/images/placed.png` is the placement of run base.

## Targets and measured results

The RTL is frozen at commit 648af46 with the outline below. Routing and
sign-off figures come from run base-gate: the frozen netlist on the
placement of run base-grid (commit 0d7e37c), with the flow of commit
816d238 through the tree, global and detailed routing, the ECO stage and
GDS, and a whole `signoff run` (signoff 1.6d, `--record`). The placement
figures of the current flow, which has since changed synthesis and
placement (commit ff8a8d7), come from run syn_final2 and were not taken
further. Runs are listed in `runs/runs.csv`.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at least 17.5 Msps (8 cycles a sample at 140 MHz) | 17.5 Msps, `sample_cycles` 8 | bench `workload` |
| I/O latency | exactly 18 cycles after the frame | 18, checked on every output | bench, all runs |
| loop latency | 3 passes at any input rate | 3, checked at periods 8, 9 and 18 and irregular gaps | bench `loop` |
| coverage | 90% of lines and branches | 100% and 100% | `--only coverage`, 648af46 |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 | `--only mutants`, 648af46 |
| `clk` setup WNS, placed, slow corner | at least -0.36 ns | -0.166 ns (-0.196 ns in run base) | syn_final2 |
| `hclk` setup WNS, placed, slow corner | at least -0.50 ns | -0.301 ns (-0.025 ns in run base) | syn_final2 |
| weight-write slack, placed | at least +0.5 ns | -0.084 ns (open) | syn_final2 |
| weight-bank density, placed | below the block's average | 0.410 against 0.460 | syn_final2 |
| setup and hold after the tree | 0 at slow and fast | `clk` -0.030 ns, `hclk` 0.000 ns, hold +0.050 ns | base-gate |
| outline | 1.6:1 | die 2328.48 x 1455.30 um, core 2308.32 x 1432.62 um (1.600:1) | base, `check_floorplan` |
| utilization, own figure | 51% | 51.0 % frozen netlist, 51.2 % current synthesis | base; syn_final2 |
| cells as placed | about 31,000 | 80,730 (base), 80,507 (syn_final2); sign-off's `placed_cells` 90,190 after the tree and ECO (corrected in the specification) | base; syn_final2; base-gate |
| setup, routed, func slow | 0 | -1.878 ns, 551 endpoints (open) | base-gate sign-off |
| hold, routed | 0 | -0.033 ns at fast on 3 scan paths, met at slow and typical (open) | base-gate sign-off |
| removal in shift | 0 | -0.381 ns on `rst_n` into lane 9's read pointers (open) | base-gate sign-off |
| static IR drop | 3% per rail | VDD 0.28 %, VSS 0.22 % | base-gate sign-off |
| power at the workload | none set | 144.1 mW | base-gate sign-off |
| LVS, equivalence, RTL to netlist | clean | clean | base-gate sign-off |
| DRC, routing, antennas | clean | clean | base-gate sign-off |
| clock slew, port skew | 150 ps at typical; 1.2 ns in shift | 549 ps on lane 9's registers in channel B; 2.70 ns in shift (open) | base-gate sign-off |
| slew and capacitance | Liberty's limits | 70 pins over slew, 21 drivers over 300 fF at slow (open) | base-gate sign-off |

The design is one flat level, so the sign-off command's timing is already
flat timing and no separate flat run is made.

## State

Nothing is signed off. The whole `signoff run` of run base-gate ended in
SIGNOFF FAIL with slack, clocks and electrical open. Its one failed check,
IR drop, failed only because the pending list still held a row for it, and
that row is removed. `signoff/pending` lists every miss with its figure.

Closed:

- Specification, interface description and review table (`doc/`).
- Bit-exact reference model and its test cases.
- RTL of every unit at full size, `NUM_MACS` = 6 (N = 8 cycles a sample),
  frozen at 648af46 (`doc/spec.rst`, section RTL freeze). Clock-gate enables
  are registered a cycle ahead, as the architecture asks.
- Testbench: nine runs pass, the mutants check passes its bars, and coverage
  is 100% of lines and branches. Coverage runs in CI.
- Placed timing at the slow corner within 5% of the period on both clocks,
  and the weight-bank region below the block's average density (run
  syn_final2, current flow).
- Eight scan chains of 1,173 and 1,174 flip-flops stitched by location.
  `make scan-shift` passes on the final netlist of run base-gate, and
  `make four-state` passes on the RTL (and in CI); each was seen to fail on
  a damaged input.
- The frozen netlist routed to GDS with clock gates beside their registers
  and the ECO stage repairing on sign-off's corner-scaled extraction (run
  base-gate, `runs/gates_and_eco.rst`), and a whole sign-off run on it in
  both modes and at three corners, recorded in `runs/signoff.csv`. IR drop,
  hold at the slow and typical corners, and lane 8's clock are met there.

Open:

- Routed setup -1.878 ns at func slow. The worst paths start at sequencer
  registers that drive the whole block from one place (the tap-line shift
  into the LMS sign queue, the read slot into the SRAM addresses, the write
  pointer into the read pointers, the frame start into the banks). The ECO
  stage repairs them to -0.260 ns on its estimates, and its second route of
  the whole block takes that back; keeping the routed wires failed
  (`runs/gates_and_eco.rst`). Copies of those registers for each channel and
  for the LMS error unit are the next step.
- Lanes 8 to 11 have a third of their ring registers in channel B and their
  SRAMs in channel C. Lane 9's gated clock reaches channel B around the SRAM
  block (clock slew 549 ps, port skew 2.70 ns in shift, removal -0.381 ns),
  and the SRAM address pins of lanes 8 to 10 see up to 1.85 ns of slew.
- Slew and capacitance misses after the ECO's second route.
- Weight-write slack -0.084 ns against +0.5 ns at placement (`runs/weight_write.rst`).
- The synthesis and placement changes of commit ff8a8d7 were judged at
  placement only. Their netlist has not been through the tree, routing,
  equivalence or the gate-level bench.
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

From a clean clone `.ci/run` took 23 minutes on eight threads at ff8a8d7,
beside a sign-off run.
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
