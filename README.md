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

The picture is the routed base of run s2 (`make signoff` at 0c20415, then
the shift-mode stage of ddf58df), drawn by `flow/finish.tcl` and reduced to
800 pixels and 64 colours with ImageMagick's `convert`.

## Releases

| version | commit | run | `echinacea` | `echinacea_slip` |
|---|---|---|---|---|
| 1.0 | 52834ec | d1 (`make signoff` of both revisions at 6a2d9a7), with d1f and d1s2 | not signed off: SIGNOFF FAIL, slack open (-0.066 ns on 3 endpoints in d1f) and record; floorplan check fails on one capture register in d1 | not signed off: SIGNOFF FAIL in d1s2, setup open (-0.591 ns on 52 endpoints) and SRAM-pin slew; own checks pass |

Release 1.0 is the state of both revisions as delivered for integration:
views, pin order and integration notes. Neither revision was signed off
then, and `signoff run --release` was not run. Run s2 is newer than 1.0 and
is not a release (see State).

## Targets and measured results

The RTL froze at commit 5c2590b and changed after freeze at 8b6e017 (the
registered frame start) and e1db624 (the register port's read copy of the
DELAY registers), both in the frozen outline (`doc/spec.rst`, section RTL
freeze). Figures come from run s2: `make signoff` from empty build folders
at 0c20415, both revisions side by side at seven threads each, synthesis to
GDS and the whole `signoff run` (signoff 1.6d) with the own scripts. Its
base sign-off found one miss, removal in shift mode, so the base was taken
on from its fix-stage database through the new shift-mode stage of ddf58df
(`flow/eco_shift.tcl`) and the finish stage, and signed off again with
`--record` (`runs/shift_removal.rst`). Figures marked s2 come from that last
sign-off, those marked placed or stage from the stage reports of s2. Runs
are listed in `runs/runs.csv`.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at least 17.5 Msps (8 cycles a sample at 140 MHz) | 17.5 Msps, `sample_cycles` 8 | bench `workload`, s2 |
| I/O latency | exactly 18 cycles after the frame | 18, checked on every output | bench, all runs |
| loop latency | 3 passes at any input rate | 3, checked at periods 8, 9 and 18 and irregular gaps | bench `loop` |
| coverage | 90% of lines and branches | 100% and 100% | s2 sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 | s2 sign-off |
| `clk` setup WNS, placed, slow corner | at least -0.36 ns | -0.112 ns | s2 placed |
| `hclk` setup WNS, placed, slow corner | at least -0.50 ns | +0.020 ns | s2 placed |
| weight-write slack, placed | at least +0.5 ns | +0.575 ns | s2 placed |
| weight-bank density, placed | below the block's average | 0.406 against 0.458 | s2 placed |
| outline | 1.6:1, die 3,388,600 to 3,388,700 um2 | die 2328.48 x 1455.30 um, core 2308.32 x 1432.62 um (1.600:1) | s2, `check_floorplan` |
| utilization, own figure | 51% | 51.6 %, a listed miss of the check (the read copy, after freeze) | s2, `check_floorplan` |
| cells as placed | about 31,000 | 76,420 at placement, 85,034 after the tree, ECO and shift stage (corrected in the specification) | s2 |
| setup, routed, func slow | 0 | `clk` +0.036 ns, `hclk` met (met at every corner in both modes; +0.055 ns before the shift-mode stage's reroute) | s2 sign-off |
| hold, removal, recovery | 0 | met in both modes at every corner (hold +0.033 ns at fast, removal met after the shift-mode stage) | s2 sign-off |
| clock slew, port skew | 150 ps at typical; 0.5 ns, 1.2 ns in shift | met (103.7 ps; port skew 0.19 ns) | s2 sign-off |
| slew and capacitance | Liberty's limits | met, SRAM pins included (worst `A_DIN` 0.545 ns against 0.595 ns) | s2 sign-off |
| static IR drop | 3% per rail | 0.13 % on the worse rail | s2 sign-off |
| power at the workload | none set | 147.0 mW | s2 sign-off |
| LVS, equivalence, RTL to netlist | clean | clean (SRAMs as black boxes; `scan_out` not compared, scan_en = 0) | s2 sign-off |
| DRC, routing, antennas | clean | clean (SRAMs as black boxes; density not checked) | s2 sign-off |

The design is one flat level, so the sign-off command's timing is already
flat timing and no separate flat run is made. The final drop's figures, and
the comparison with the base, are in `doc/final_drop.rst`.

## State

The base is signed off: `SIGNOFF PASS echinacea: 29 passed` (run s2, last sign-off at ddf58df with `--record`). The final drop is not signed off.

Run s2 built both revisions from empty folders with one `make signoff` at
0c20415. The base met setup in both modes at every corner after one ECO
round (`clk` +0.055 ns, `hclk` +0.219 ns at the slow corner), with the
combiner's registers kept off the SRAM channels' clock nets
(`runs/combiner_clock.rst`) and the capture registers held at their SRAM
pins through placement. Its first sign-off failed on removal in shift mode
at the fast corner (-0.038 ns on `hresetn` into the fabric reset
synchronizer, two endpoints), which the functional repairs after the tree
had taken from it. The new shift-mode stage (`flow/eco_shift.tcl`, ddf58df)
put one delay cell ahead of those two pins on the routed database and
routed the block again along its guides (+0.053 ns after), and the finish
stage and the whole sign-off were run again on that database, with
`--record`. The own checks passed in the same build: scan shift on the final
netlist, four-state, pin order, and the floorplan check with its one listed
miss (utilization 51.61 % against 51 +-0.5 %, the read copy after freeze,
`signoff/floorplan_misses`).

Because the base was finished from s2's fix-stage database by the stage
added after the run started, it has not yet passed one whole `make signoff`
from an empty folder at one commit. The next run of `make signoff` at the
current commit does that.

The final drop in s2 ended in SIGNOFF FAIL with 29 checks passed (frozen,
goals, electrical, DRC, LVS and IR drop among them) and its own checks
passing (scan shift, four-state, floorplan check with its 56 % cap, pin
order). Setup is open at -0.348 ns on 11 of 21,584 endpoints, from the
frame step (`combiner.frame_step[3]`) through the slip steering into the
form stage of lane 0's weight bank. Its ECO stage routed both rounds in s2,
and the final drop went through the same fix, shift-mode and finish stages
as the base. `doc/final_drop.rst` compares the two revisions.

`signoff/pending` lists the open sign-off items with their figures and
causes.

Closed in this revision:

- Base setup (d1f: -0.066 ns on 3 endpoints from `combiner.antenna_done`):
  the combiner's registers stay on the main clock tree wherever they stand
  (`CHANNEL_CLOCK_EXCLUDE`). Keeping every east unit off the channel nets was
  tried on d1's placement and was worse at global route (run c2).
- The floorplan check's capture-register miss (d1: 56.1 um from its pin):
  the capture registers stay fixed through the place stage (run c3, s2).
- Removal in shift on the routed base: the shift-mode stage
  (`runs/shift_removal.rst`).
- The final drop's ECO stage now routes its repair (s2: two rounds, no
  overflow). A round whose global route leaves overflow is given up and the
  round before is kept, which d1's final drop needed.
- The final drop's path from the crossing's request window into the form
  stage (d1s2: -0.591 ns): the window is registered from its next state
  (`eco/slip`).

Open:

- One whole `make signoff` from an empty folder at the current commit, for
  both revisions.
- The ECO stage's whole reroute still gives back what its repair gains (s2
  final drop: +0.066 ns at the repair, -0.421 ns after the route). Its
  rounds should route along the kept guides, as the fix and shift-mode
  stages do, with incremental global routing for the new buffers.
- R28 of the design review: a fabric reset during a pending commit can let a
  bank write reach that commit. Not fixed.
- A final-drop mutant survives (`lane[10].tapline.hold` stuck at 0), listed
  in `doc/verification.rst`.
- Size: 85,034 cells placed in the base against the requirement's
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

From a clean clone with an empty HOME `.ci/run` passed in 25 minutes 38 s
on eight threads at 0c20415, beside the flow runs of s2. Its own placement
met every placement target as well (`clk` -0.067 ns, `hclk` +0.029 ns,
weight write +0.586 ns, weight-bank density 0.395 against 0.454).
Stages are `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`,
`eco`, `fix`, `shift` and `finish` (GDS). Results go to `build/`; each stage reruns when
the content of its inputs or settings changes. `make signoff` rebuilds both
revisions from empty folders, side by side at `REVISION_THREADS` (7) each:
the base in `OUT` (`build/echinacea`) and the final drop in `OUT`_slip,
whose RTL, model and testbench are the base's with `eco/slip` applied. It
then runs the whole `signoff run` on each configuration and the own checks
on each (`scan-shift` on the final netlist, `four-state` on the revision's
RTL, `check_floorplan.tcl` on the placed database, with the final drop's
56 % cap, and `check-pin-order` on the routed database). The verdicts of
each revision go to `logs/verdict.log` in its folder. Both revisions to
sign-off take about three and a half hours on this machine (runs d1 and
s2). `SIGNOFF_ARGS` passes extra arguments to each sign-off run, such as
`--record`.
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
