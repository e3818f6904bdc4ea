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

The picture is the base of run d1f after the fix stage (run d1's ECO
database with `flow/eco_fix.tcl` and the finish stage, flow of ffbb528),
drawn by `flow/finish.tcl` and reduced to 800 pixels and 64 colours with
ImageMagick's `convert`.

## Releases

| version | commit | run | `echinacea` | `echinacea_slip` |
|---|---|---|---|---|
| 1.0 | 52834ec | d1 (`make signoff` of both revisions at 6a2d9a7), with d1f and d1s2 | not signed off: SIGNOFF FAIL, slack open (-0.066 ns on 3 endpoints in d1f) and record; floorplan check fails on one capture register in d1 | not signed off: SIGNOFF FAIL in d1s2, setup open (-0.591 ns on 52 endpoints) and SRAM-pin slew; own checks pass |

Release 1.0 is the state of both revisions as delivered for integration:
views, pin order and integration notes. Neither revision is signed off, and
`signoff run --release` was not run. The items that stay open are listed
under State.

## Targets and measured results

The RTL froze at commit 5c2590b and changed after freeze at 8b6e017 (the
registered frame start) and e1db624 (the register port's read copy of the
DELAY registers), both in the frozen outline (`doc/spec.rst`, section RTL
freeze). Figures come from run d1: `make signoff` from an empty build folder
at 6a2d9a7, both revisions side by side at seven threads each, synthesis to
GDS and the whole `signoff run` (signoff 1.6d) with the own scripts. Run d1f
continues d1's base from its ECO database with the fix stage of ffbb528
(`flow/eco_fix.tcl`), then the finish stage and the whole sign-off again;
its figures are marked d1f. Runs are listed in `runs/runs.csv`.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at least 17.5 Msps (8 cycles a sample at 140 MHz) | 17.5 Msps, `sample_cycles` 8 | bench `workload`, d1 |
| I/O latency | exactly 18 cycles after the frame | 18, checked on every output | bench, all runs |
| loop latency | 3 passes at any input rate | 3, checked at periods 8, 9 and 18 and irregular gaps | bench `loop` |
| coverage | 90% of lines and branches | 100% and 100% | d1 sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 | d1 sign-off |
| `clk` setup WNS, placed, slow corner | at least -0.36 ns | -0.175 ns | d1 |
| `hclk` setup WNS, placed, slow corner | at least -0.50 ns | +0.041 ns | d1 |
| weight-write slack, placed | at least +0.5 ns | +0.523 ns | d1 |
| weight-bank density, placed | below the block's average | 0.402 against 0.457 | d1 |
| outline | 1.6:1, die 3,388,600 to 3,388,700 um2 | die 2328.48 x 1455.30 um, core 2308.32 x 1432.62 um (1.600:1) | d1, `check_floorplan` |
| utilization, own figure | 51% | 51.6 % (the check's 51 +-0.5 % fails) | d1, `check_floorplan` |
| cells as placed | about 31,000 | 75,992 at placement, 85,550 after the tree, ECO and fix (corrected in the specification) | d1, d1f |
| setup, routed, func slow | 0 | `hclk` met (+0.107 ns in d1, +0.147 ns in d1f); `clk` -0.105 ns on 11 endpoints in d1, -0.066 ns on 3 of 20,158 in d1f (open) | d1, d1f sign-off |
| hold, removal, recovery | 0 | met in both modes at every corner (hold +0.106 ns at fast) | d1f sign-off |
| clock slew, port skew | 150 ps at typical; 1.2 ns in shift | met (88.5 ps; port skew 0.24 ns) | d1f sign-off |
| slew and capacitance | Liberty's limits | met, SRAM pins included | d1f sign-off |
| static IR drop | 3% per rail | 0.13 % on the worse rail | d1f sign-off |
| power at the workload | none set | 156.3 mW | d1f sign-off |
| LVS, equivalence, RTL to netlist | clean | clean (SRAMs as black boxes; `scan_out` not compared, scan_en = 0) | d1f sign-off |
| DRC, routing, antennas | clean | clean (SRAMs as black boxes; density not checked) | d1f sign-off |

The design is one flat level, so the sign-off command's timing is already
flat timing and no separate flat run is made. The final drop's figures, and
the comparison with the base, are in `doc/final_drop.rst`.

## State

Neither revision is signed off.

The base ended run d1 in SIGNOFF FAIL with 28 checks passed: setup was open
on 11 `clk` endpoints (-0.105 ns at the slow corner) after the ECO stage's
two whole reroutes, and record failed on c1's figures. Run d1f took d1's ECO
database through the new fix stage and signed it off again: SIGNOFF FAIL
with 28 checks passed, slack open and record failed (renewed from d1f with
`--record`). Setup is open on 3 endpoints (-0.066 ns), all from
`combiner.antenna_done[1]`, which the placer put in SRAM channel 0, so the
channel's clock tree launches it about 0.2 ns after the LMS error stage that
it feeds. `hclk` is met (+0.107 ns in d1, the read copy). Hold, removal and
recovery, the electrical limits, IR drop, DRC, LVS, equivalence, scan shift
and four-state pass. The project's floorplan check fails on d1's placed base
on one capture register (`lane[6].ring.capture[0]`, 56.1 um from its SRAM
pin against 40 um), which stays a failing miss. Its utilization figure,
51.61 % against its 51 +-0.5 %, is a listed miss
(`signoff/floorplan_misses`): the read copy added 0.4 points in the frozen
outline, and the check reports the miss with its reason and fails if it is
no longer seen.

The final drop was laid out in the base's outline and pins by the same
scripts in d1. Its ECO stage could not route its repair: the new global
route left two gcells over capacity after 950 hold buffers (GRT-0116), and
with congestion allowed (b4f2de3, run d1s) detailed routing refused the
guides (DRT-0352). Run d1s2 took its detailed route through the fix stage
with no ECO round (`ECO_ROUNDS=0`, a recovery setting of that run only) and
signed it off: SIGNOFF FAIL with 28 checks passed (frozen, goals, DRC, LVS
and IR drop among them) and its own checks passing (scan shift, four-state,
floorplan check with its 56 % cap, pin order). Setup is open at -0.591 ns on
52 endpoints (the slip decision in the form stage), and two SRAM input pins
miss their slew limit because the ECO's SRAM-pin repair was skipped.
`doc/final_drop.rst` compares the two revisions.

`signoff/pending` lists the open sign-off items with their figures and
causes.

Closed in this revision:

- `hclk` setup (c1: -0.973 ns on 9 endpoints): the register port reads a
  copy of its own of the DELAY registers (e1db624, `runs/register_read.rst`);
  +0.107 ns at sign-off in d1.
- Fix stage on the routed database (`flow/eco_fix.tcl`): sizing and pin
  swaps only, routed again along the kept guides with no router or antenna
  violation (`runs/fix_stage.rst`).
- `make signoff` builds both revisions side by side and runs sign-off and
  the own checks on each (pin order included).
- Hand-off: `make views` (both revisions written and checked, the base from
  d1f and the final drop from d1s2, VIEWS PASS with 11 files each),
  `doc/pin_order.csv` with its generator and check (seen failing on a
  moved `ahb_hsel`; the routed base of d1 and the final drop of d1s2 both
  pass it, 347 pins), `doc/integration.rst`, `doc/final_drop.rst`.
- Final drop's bench: survivors of the slip mutants answered by steering
  lanes 4 and 8 (30 of 30, 19 of 20); `lane[10].tapline.hold` stuck at 0
  survives and is listed in `doc/verification.rst`.

Open:

- Base setup, -0.066 ns on 3 endpoints (d1f): the channel-0 clock tree's
  late launch of the combiner's step registers. Next: keep those registers
  out of the channel trees, or balance the channel trees against the main
  tree at their sinks' mean.
- The ECO stage's whole reroute moves the worst path by up to 0.8 ns (d1:
  -0.154 ns at the repair, -0.914 ns after the route) and failed to route the
  final drop. Its rounds should route along the kept guides as the fix stage
  does, with incremental global routing for new buffers.
- Final drop setup (-0.591 ns) and SRAM-pin slew, above.
- The floorplan check's two misses on the base, above.
- No revision has passed one whole `make signoff` from an empty folder; d1f
  and d1s2 continue d1's databases with later flow files.
- R28 of the design review: a fabric reset during a pending commit can let a
  bank write reach that commit. Not fixed.
- Size: 85,542 cells placed in the base against the requirement's estimate
  of 31,000, corrected in the specification.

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
the content of its inputs or settings changes. `make signoff` rebuilds both
revisions from empty folders, side by side at `REVISION_THREADS` (7) each:
the base in `OUT` (`build/echinacea`) and the final drop in `OUT`_slip,
whose RTL, model and testbench are the base's with `eco/slip` applied. It
then runs the whole `signoff run` on each configuration and the own checks
on each (`scan-shift` on the final netlist, `four-state` on the revision's
RTL, `check_floorplan.tcl` on the placed database, with the final drop's
56 % cap, and `check-pin-order` on the routed database). The verdicts of
each revision go to `logs/verdict.log` in its folder. Both revisions to
sign-off take about three and a half hours on this machine (run d1).
`make views` writes the hand-off views of both revisions into
`build/views/REVISION/` (GDS, abstract LEF, Liberty at slow, typ and fast
written one corner a session, netlist, SPEF per corner, SDC per mode).
`make pin-order` writes `doc/pin_order.csv` from the routed base, and
`make check-pin-order-fails` shows the check failing on a moved pin.
`python3 model/make_cases.py` writes the test cases
again.

Tools the project needs, all from the machine's image: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD with the
OpenROAD-flow-scripts IHP SG13G2 platform, KLayout, the IHP SG13G2 PDK,
Verilator, Icarus Verilog, Python 3, GNU make. Only SIGNOFF PASS from
`signoff` counts as signed off.
