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
registered frame start), e1db624 (the register port's read copy of the
DELAY registers) and 02a5bb7 (the frame-step copies beside the weight
banks), all in the frozen outline (`doc/spec.rst`, section RTL freeze).
The table gives run s2, on the RTL before 02a5bb7; no sign-off has been run
on 02a5bb7 yet. Figures come from run s2: `make signoff` from empty build folders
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

Neither revision is signed off at the current commit. The base was signed
off in run s2 (`SIGNOFF PASS echinacea: 29 passed`, its last sign-off at
ddf58df with `--record`), but not by one whole `make signoff`, and its RTL
has changed since.

Run s3 was that whole `make signoff`, at ba36713 from empty folders on a new
machine, seven threads for each revision. Its placement of the base was not
the same as s2's (`clk` -0.104 ns against -0.112 ns, 75,422 cells against
76,420), and after detailed routing the base missed setup by -0.315 ns from
the sequencer's frame steps into the form stage of lane 4's weight bank. Its
ECO stage repaired to +0.264 ns and its route of the whole block gave back
0.470 ns (-0.206 ns). Its second round repaired to +0.173 ns, and its
route left -1.398 ns on the same class, which the stage kept as its result,
because it keeps its last round. The run was stopped there, when the
base RTL changed for that class (`runs/form_stage_steps.rst`). Its
final-drop half was stopped at placement, because the final drop's result
at that commit was known from s2.

Commit 02a5bb7 counts the form stage's two phases after the frame start in
a copy beside each weight bank (specification, section RTL freeze), and the
final drop's patch registers its slip withdrawal in each lane from the
crossing's next request window (739e0e4), which took the next class of the
final drop (run s3_slip: -0.640 ns routed, from the pending commit into
lane 10's form stage). Bench, coverage and mutants pass on both revisions,
and each new simulation assertion was seen to fail on a damaged copy.
Runs s4 (base at 02a5bb7) and s4_slip (final drop at 739e0e4) were built
from empty folders at seven threads each. Both globally routed without
overflow and with the frame-step and withdrawal classes gone: the base at
-0.424 ns, now from the combiner's `antenna_done` register into the LMS
error's products, and the final drop at -0.152 ns on local paths.
Neither reached sign-off within the session (`runs/form_stage_steps.rst`).

`signoff/pending` lists the open sign-off items with their figures and
causes. It holds rows for setup on both revisions, which must be removed
before a run that is expected to pass, because the sign-off command fails a
check whose row has nothing failing under it.

Closed in this revision:

- The frame-step class of the form stage, in both revisions, by the copies
  of 02a5bb7 (judged at placement and global route, see
  `runs/form_stage_steps.rst`).
- The final drop's slip withdrawal from the pending commit (739e0e4).

Open:

- One whole `make signoff` from an empty folder at the current commit, for
  both revisions, which has to show the two fixes through routing and
  sign-off.
- The ECO stage's whole reroute still gives back what its repair gains (s3
  base: +0.264 ns at the first repair and -0.206 ns after its route, +0.173
  ns and -1.398 ns in the second round; s2 final drop: +0.066 ns, -0.421
  ns), and the stage keeps its last round even when the round before was
  better. Its rounds should route along the kept guides, as
  the fix and shift-mode stages do, with incremental global routing for the
  new buffers.
- Placement differs between machines at the same commit and thread count
  (s2 and s3), so a margin that one machine shows can be missing on the
  next.
- R28 of the design review: a fabric reset during a pending commit can let a
  bank write reach that commit. Not fixed.
- A final-drop mutant survives (`lane[10].tapline.hold` stuck at 0), and a
  base mutant (`sched.idle_reg` stuck at 1), both listed in
  `doc/verification.rst`.
- Size: 85,034 cells placed in the base (s2) against the requirement's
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

From a clean clone with an empty HOME, `.ci/run` at 981297f passed its
base part (function checks, four-state, placement, `--early` and the
floorplan checks) beside runs s4 and s4_slip. Its final-drop part was still
running when this revision landed, and the same checks had passed
separately on the same patch content (bench 16 of 16, coverage and mutants,
and `--early` on the synthesized netlist). The last whole `.ci/run` to pass
locally was at 0c20415, in 25 minutes 38 s on eight threads.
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
