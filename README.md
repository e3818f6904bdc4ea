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

The picture is the routed base of run s5 (`make signoff` at 760405b),
drawn by `flow/finish.tcl` and reduced to 800 pixels and 64 colours with
ImageMagick's `convert`.

## Releases

| version | commit | run | `echinacea` | `echinacea_slip` |
|---|---|---|---|---|
| 1.0 | 52834ec | d1 (`make signoff` of both revisions at 6a2d9a7), with d1f and d1s2 | not signed off: SIGNOFF FAIL, slack open (-0.066 ns on 3 endpoints in d1f) and record; floorplan check fails on one capture register in d1 | not signed off: SIGNOFF FAIL in d1s2, setup open (-0.591 ns on 52 endpoints) and SRAM-pin slew; own checks pass |
| 1.1 | 760405b (design and flow; records in 75604c0) | s5, not one clean `make signoff` (started from 9b424b6, `flow/rounds.tcl` of 760405b put in during the run); `make signoff` of a clean clone of 75604c0 on a second machine | not signed off: that clean run gave SIGNOFF FAIL, setup -0.093 ns on 1 endpoint, `A_BM` pin slew 0.695 ns against 0.595 ns, record (s5 passed with +0.078 ns) | not signed off: that clean run gave SIGNOFF FAIL, setup -0.046 ns on 4 endpoints, `A_BM` pin slew 0.653 ns (s5 passed with +0.057 ns) |

Release 1.0 was the state of both revisions as delivered for integration:
views, pin order and integration notes; neither revision was signed off
then, and `signoff run --release` was not run. Release 1.1 is not signed
off: the design is signed off only by one `make signoff` from empty build
folders at one commit that gives SIGNOFF PASS for both revisions, and the
only such run of its design failed on both (table). Items that stay open
are listed under State.

## Targets and measured results

The RTL froze at commit 5c2590b and changed after freeze at 8b6e017 (the
registered frame start), e1db624 (the register port's read copy of the
DELAY registers) and 02a5bb7 (the frame-step copies beside the weight
banks), all in the frozen outline (`doc/spec.rst`, section RTL freeze).
The figures below come from run s5 at 760405b (`make signoff
REVISION_THREADS=7 SIGNOFF_ARGS=--record`, both revisions side by side at
seven threads each, with `runs/signoff.csv` recorded from it; run record
`runs/best_round.rst`), which was not one clean `make signoff`: it was
started from the tree of 9b424b6 and `flow/rounds.tcl` of 760405b was put
in before the ECO stages. Figures marked placed or stage come from the
stage reports of s5, the others from its sign-off. The design is not
signed off: `make signoff` of a clean clone of 75604c0 (the same design
and flow) on a second machine gave `SIGNOFF FAIL echinacea` (setup -0.093
ns on 1 endpoint, five `A_BM` pins over the slew limit, record) and
`SIGNOFF FAIL echinacea_slip` (setup -0.046 ns on 4 endpoints, five `A_BM`
pins over). Runs are listed in `runs/runs.csv`.

| target | specification | measured (base, s5) | source |
|---|---|---|---|
| throughput | at least 17.5 Msps (8 cycles a sample at 140 MHz) | 17.5 Msps, `sample_cycles` 8 | bench `workload`, s5 sign-off |
| I/O latency | exactly 18 cycles after the frame | 18, checked on every output | bench, all runs |
| loop latency | 3 passes at any input rate | 3, checked at periods 8, 9 and 18 and irregular gaps | bench `loop` |
| coverage | 90% of lines and branches | 100% and 100% | s5 sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 | s5 sign-off |
| `clk` setup WNS, placed, slow corner | at least -0.36 ns | -0.098 ns | s5 placed |
| `hclk` setup WNS, placed, slow corner | at least -0.50 ns | +0.030 ns | s5 placed |
| weight-write slack, placed | at least +0.5 ns | +0.551 ns | s5 placed |
| weight-bank density, placed | below the block's average | 0.394 against 0.457 | s5 placed |
| outline | 1.6:1, die 3,388,600 to 3,388,700 um2 | die 2328.48 x 1455.30 um (3,388,637 um2), core 2308.32 x 1432.62 um (1.600:1) | s5, `check_floorplan` and sign-off |
| utilization, own figure | 51% | 51.66 %, a listed miss of the check (changes after freeze) | s5, `check_floorplan` |
| cells as placed | about 31,000 | 75,619 at placement, 84,521 in the sign-off's count after the tree, ECO and shift-mode stages (corrected in the specification) | s5 |
| setup, routed, func slow | 0 | `clk` +0.078 ns, `hclk` +0.272 ns; met at every corner in both modes. Clean run of 75604c0 on a second machine: -0.093 ns on 1 endpoint, unmet. Run r6 at 01b94f1: +0.068 ns. Run r7 at aeeafa4: -0.188 ns after detailed routing, no sign-off | s5 sign-off; second machine; r6 sign-off; r7 routed stage |
| hold, removal, recovery | 0 | met in both modes at every corner (hold +0.091 ns at fast; removal +0.908 ns, recovery +1.667 ns at slow) | s5 sign-off |
| clock slew, port skew | 150 ps at typical; 0.5 ns, 1.2 ns in shift | met (123.3 ps; port skew 0.180 ns in func, 0.221 ns in shift) | s5 sign-off |
| slew and capacitance | Liberty's limits | met in s5, SRAM pins included (worst `A_DIN` 0.556 ns against 0.595 ns, worst `A_DOUT` 22.0 fF against 64 fF). Clean run of 75604c0 on a second machine: five `A_BM` pins over, worst 0.695 ns, unmet. Run r6 at 01b94f1: 31 SRAM pins over at slow, worst `A_BM` 0.815 ns, unmet. Run r7 at aeeafa4: no SRAM pin over after detailed routing in either revision, on the flow's extraction; no sign-off | s5 sign-off; second machine; r6 sign-off; r7 routed stage |
| static IR drop | 3% per rail | 0.11 % on the worse rail (VSS) | s5 sign-off |
| power at the workload | none set | 147.0 mW at typical | s5 sign-off |
| LVS, equivalence, RTL to netlist | clean | clean (SRAMs as black boxes; `scan_out` not compared, scan_en = 0; 365 of 31,249 RTL compare points rest on 20,000 random cycles) | s5 sign-off |
| DRC, routing, antennas | clean | clean (SRAMs as black boxes; density not checked) | s5 sign-off |

The own scripts passed on the base in the same run: `make scan-shift` on
the final netlist (eight chains of 1,204 and 1,205 flip-flops), `make
four-state`, the pin-order check (347 pins) and `check_floorplan.tcl` on
the placed database with its one listed miss. The design is one flat level,
so the sign-off command's timing is already flat timing and no separate
flat run is made. The final drop's figures, and the comparison with the
base, are in `doc/final_drop.rst`.

## State

Neither revision is signed off. Run s5 passed both at 760405b, but it was
not one clean `make signoff`, and `make signoff` of a clean clone of
75604c0 on a second machine failed both (setup -0.093 ns and -0.046 ns,
`A_BM` pin slew 0.695 ns and 0.653 ns against 0.595 ns). Run r6, `make
signoff REVISION_THREADS=7 SIGNOFF_ARGS=--record` from empty build folders
at 01b94f1, gave `SIGNOFF FAIL echinacea` on electrical alone among the
checks read: setup +0.068 ns, but 31 SRAM pins over the slew limit at slow
(worst `A_BM[0]` of lane 7, 0.815 ns against 0.595 ns); its final drop did
not reach sign-off. The weak drivers behind that failure are sized to
strength 4 after every repair from aeeafa4 on (`flow/sram_drivers.tcl`).
Run r7, the same command at aeeafa4 (the current RTL, and the flow before
the ECO stage's change under Open), had no
SRAM pin over the limit after detailed routing in either revision on the
flow's extraction, but reached sign-off in neither: both missed setup
after the route (base -0.188 ns, final drop -0.165 ns), one ECO round in
each was worse after its route, and the whole command takes longer than
six hours (run record `runs/sram_drivers.rst`). Each failing check of the
last clean sign-off of each revision stands in `signoff/pending` with its
figure.

Closed in this revision:

- The final drop's request window and the lanes' slip-withdrawal registers
  take the fabric reset's assertion from one register, so a copy and the
  withdrawal agree on every edge (`make fabric-skew`, which fails on the
  RTL before 01b94f1 and on a damaged copy).
- R28 of the design review: the structure drops a request that waits on
  the `clk` side at a fabric reset; the integration notes' restriction is
  removed.

Open:

- Until this commit the ECO stage gave every net a new global route
  after each repair, and the route gave back 0.35 to 0.5 ns of what the
  repair gained (s5: +0.211 ns at the repair and -0.281 ns routed in the
  base's first round; r7: +0.152 and -0.249 ns in the base, +0.164 and
  -0.194 ns in the final drop, both worse than the routed database, which
  each stage then kept). The round now keeps the guides of the nets that
  repair did not change. On r7's routed base that round routed at +0.116
  ns (hold +0.102 ns), 0.036 ns from its repair (trial e2, run record of
  the SRAM input drivers), but no `make signoff` has run it, and the final
  drop was not tried. The fix stage's round in r7's base, which keeps the
  guides too, still came out 0.3 ns worse than its estimate.
- Placement and routing differ between machines at the same commit and
  thread count, by 0.1 to 0.35 ns a stage: s5 signed off with 0.078 ns
  (base) and 0.057 ns (final drop) of setup margin, and the clean run of
  75604c0 on a second machine ended at -0.093 ns and -0.046 ns. There the
  shift-mode stage put three delay cells in and routed the base again
  without timing `func` afterwards (from -0.000 ns to -0.093 ns), and the
  `A_BM` bit-mask nets went over the slew limit after the last route.
- SRAM pin slew after the route is met on the flow's extraction in r7,
  but no sign-off has read it since the change (aeeafa4).
- One `make signoff` of both revisions takes more than six hours when ECO
  rounds run (r7: detailed routing ends about two hours in and each ECO
  round takes about 1.5 hours), longer than the time in which a session
  lands.
- The shift-mode stage routes the block again (29 delay cells in r6's base)
  and does not time `func` afterwards.
- Utilization of the base by the project's figure is 51.66 % against the
  target of 51 +-0.5 %, a listed miss of the floorplan check, from the two
  changes after freeze.
- A final-drop mutant survives (`lane[10].tapline.hold` stuck at 0), and a
  base mutant (`sched.idle_reg` stuck at 1), both listed in
  `doc/verification.rst`.
- Size: 84,521 cells placed in the base (s5, sign-off's count) against the
  requirement's estimate of 31,000, corrected in the specification.
- Equivalence of the netlists with the RTL is not a full proof: 365 of
  31,249 compare points in the base and 462 of 33,391 in the final drop
  rest on 20,000 random cycles (sign-off's note), `scan_out` is not
  compared, and only scan_en = 0 is compared. DRC and LVS treat the SRAMs as
  black boxes, and density is not checked.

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
  lock,design,bench,mutants` on it, `make fabric-skew` and
  `make fabric-skew-fails` (a fabric reset at a commit's copy point, with
  the reset reaching the request window and the lanes' withdrawal
  registers on different `clk` edges, in `tb/fabric_skew_tb.sv`), and
  `--early` on its synthesized netlist
- `scripts/check_floorplan.tcl` on the placed database and the flow settings
  (outline, utilization by the project's own figure, keep-outs, pin sides,
  SRAM orientation, scan chains, routing layers, and a grid via on every
  rail at least every two TopMetal1 pitches), and the same check on a
  damaged copy, which must fail

`make ci` runs three parts side by side, each a serial make with its own
log in `build/ci/part_*.log`, printed when all have ended: the base's
function checks and four-state check, and the final drop's checks, at
`CI_PART_THREADS` (4) each, beside the synthesis-to-placement part at the
flow's eight threads, so that its placement is the one a serial run gives.
CI fails when any part fails (seen on a PATH without `signoff` and
`yosys`: all three parts failed and `make ci` exited non-zero). From a
clean clone of e8889a8 with an empty HOME, `.ci/run` passed in 14 minutes
8 s on this machine; in sequence, CI on the landing of d838ddf had taken
48 minutes 16 s.
Stages are `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`,
`eco`, `fix`, `shift` and `finish` (GDS). Results go to `build/`; each stage reruns when
the content of its inputs or settings changes. `make signoff` rebuilds both
revisions from empty folders, side by side at `REVISION_THREADS` (7) each:
the base in `OUT` (`build/echinacea`) and the final drop in `OUT`_slip,
whose RTL, model and testbench are the base's with `eco/slip` applied. It
then runs the whole `signoff run` on each configuration and the own checks
on each (`scan-shift` on the final netlist, `four-state` on the revision's
RTL, `fabric-skew` on the final drop, `check_floorplan.tcl` on the placed database, with the final drop's
56 % cap, and `check-pin-order` on the routed database). The verdicts of
each revision go to `logs/verdict.log` in its folder. Both revisions to
sign-off took four hours in run s5 (22:01 to 01:58 on this machine); in
run r7, with an ECO round in each revision, the flow alone took more than
four hours and sign-off was not reached in six. `SIGNOFF_ARGS` passes extra arguments to each sign-off run, such as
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
