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

The picture is the routed base of run r8 (`make signoff` at 57a93ae),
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
only such run of its design failed on both (table). The newest such run,
r8 at 57a93ae, is under State; it is not a release. Items that stay open
are listed under State.

## Targets and measured results

The RTL froze at commit 5c2590b and changed after freeze at 8b6e017 (the
registered frame start), e1db624 (the register port's read copy of the
DELAY registers) and 02a5bb7 (the frame-step copies beside the weight
banks), all in the frozen outline (`doc/spec.rst`, section RTL freeze).
The figures below come from run r8 at 57a93ae, one `make signoff
REVISION_THREADS=7 SIGNOFF_ARGS=--record` of both revisions from empty
build folders, side by side at seven threads each (run record
`runs/clean_run.rst`). Figures marked placed or stage come from the stage
reports of r8, the others from the base's sign-off in it, which ended in
`SIGNOFF FAIL echinacea` on one clock pin's slew (below), so the design is
not signed off. Runs are listed in `runs/runs.csv`.

| target | specification | measured (base, r8) | source |
|---|---|---|---|
| throughput | at least 17.5 Msps (8 cycles a sample at 140 MHz) | 17.5 Msps, `sample_cycles` 8 | bench `workload`, r8 sign-off |
| I/O latency | exactly 18 cycles after the frame | 18, checked on every output | bench, all runs |
| loop latency | 3 passes at any input rate | 3, checked at periods 8, 9 and 18 and irregular gaps | bench `loop` |
| coverage | 90% of lines and branches | 100% and 100% | r8 sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 | r8 sign-off |
| `clk` setup WNS, placed, slow corner | at least -0.36 ns | -0.070 ns | r8 placed |
| `hclk` setup WNS, placed, slow corner | at least -0.50 ns | +0.100 ns | r8 placed |
| weight-write slack, placed | at least +0.5 ns | +0.512 ns | r8 placed |
| weight-bank density, placed | below the block's average | 0.397 against 0.457 | r8 placed |
| outline | 1.6:1, die 3,388,600 to 3,388,700 um2 | die 2328.48 x 1455.30 um (3,388,637 um2), core 2308.32 x 1432.62 um (1.600:1) | r8, `check_floorplan` and sign-off |
| utilization, own figure | 51% | 51.7 %, a listed miss of the check (changes after freeze) | r8, `check_floorplan` |
| cells as placed | about 31,000 | 75,492 at placement, 83,803 in the sign-off's count after the tree and ECO stages (corrected in the specification) | r8 |
| setup, routed, func slow | 0 | +0.115 ns (worst of both clocks; `hclk` +0.299 ns in the ECO stage's report); met at every corner in both modes | r8 sign-off |
| hold, removal, recovery | 0 | met in both modes at every corner (hold +0.084 ns at fast; removal +1.083 ns, recovery +1.612 ns at slow) | r8 sign-off |
| clock slew, port skew | 150 ps at typical; 0.5 ns, 1.2 ns in shift | clock slew unmet: 155.22 ps at `combiner.frame_step[6]`'s clock pin, 1 of 9,637 pins (next 79 ps); port skew met (0.142 ns in func, 0.286 ns in shift) | r8 sign-off |
| slew and capacitance | Liberty's limits | met, SRAM pins included (worst `A_ADDR` 0.425 ns against 0.595 ns, worst `A_DOUT` 21 fF against 64 fF) | r8 sign-off |
| static IR drop | 3% per rail | 0.12 % on the worse rail (VDD) | r8 sign-off |
| power at the workload | none set | 146.7 mW at typical | r8 sign-off |
| LVS, equivalence, RTL to netlist | clean | clean (SRAMs as black boxes; `scan_out` not compared, scan_en = 0; 463 of 31,249 RTL compare points rest on 20,000 random cycles) | r8 sign-off |
| DRC, routing, antennas | clean | clean (SRAMs as black boxes; density not checked) | r8 sign-off |

The own scripts passed on the base in the same run: `make scan-shift` on
the final netlist (eight chains of 1,204 and 1,205 flip-flops), `make
four-state`, the pin-order check (347 pins) and `check_floorplan.tcl` on
the placed database with its one listed miss. The design is one flat level,
so the sign-off command's timing is already flat timing and no separate
flat run is made. The final drop's figures, and the comparison with the
base, are in `doc/final_drop.rst`.

## State

Neither revision is signed off. The newest clean run with sign-off
verdicts, r8 (`make signoff REVISION_THREADS=7 SIGNOFF_ARGS=--record`
from empty build folders at 57a93ae), gave `SIGNOFF FAIL echinacea` on one
check, clocks: the clock slew at the typical corner at
`combiner.frame_step[6]$_DFF_PN0_/CLK` is 155.22 ps against the
specification's 150 ps, in both modes. 28 checks passed, among them slack
(setup +0.115 ns, hold +0.084 ns), electrical (no SRAM pin over its
limits), DRC, LVS and IR drop. The final drop's sign-off in r8 passed each
of the 28 checks that ended; its DRC had not ended when the session
stopped, so it has no verdict (run record `runs/clean_run.rst`).

The tree stage now gives such a clock pin a buffer of its own
(`flow/clock_sinks.tcl`). The next two clean runs, r9 at b2b4726 and r10
at 5784050, buffered that pin and two others in the base's tree and
routed the base without overflow. In both, the final drop's global-route
stage failed: its routing stayed one to two Metal3 tracks over capacity
in the gcell column of one TopMetal1 supply strap, in the channel between
lanes 5 and 7. The Metal3 adjustment for global routing is now 0.3 instead
of 0.4. The stage then ended without overflow on the final drop's tree
databases of both runs and on the base's of r10, but no `make signoff`
has run it (run record
`runs/global_route_overflow.rst`). Each failing check of the last clean
sign-off of each revision, and each check that the final drop could not
reach, stands in `signoff/pending` with its figure.

Closed since release 1.1:

- The ECO round keeps the guides of the nets that repair did not change.
  In r8 one round met setup and hold after its route in each revision
  (base +0.111 ns, final drop +0.083 ns, against +0.202 and +0.279 ns at
  the repair).
- SRAM input drivers are sized to strength 4 after each repair
  (`flow/sram_drivers.tcl`); r8's base sign-off found no SRAM pin over
  its limits (worst `A_ADDR` 0.425 ns against 0.595 ns at slow).
- The final drop's request window and the lanes' slip-withdrawal registers
  take the fabric reset's assertion from one register, so a copy and the
  withdrawal agree on every edge (`make fabric-skew`, which fails on the
  RTL before 01b94f1 and on a damaged copy).
- R28 of the design review: the structure drops a request that waits on
  the `clk` side at a fabric reset; the integration notes' restriction is
  removed.

Open:

- Neither revision is signed off. One clean `make signoff` with the new
  Metal3 adjustment is next. The tree-stage buffer has not yet been
  through a sign-off.
- Placement and routing differ between runs and machines at the same
  commit and thread count, by 0.1 to 0.35 ns a stage (placed `clk` setup:
  -0.163 ns in r7, -0.070 ns in r8, on the same placement code), and so
  does which register the tree builder leaves far out. In r9 and r10, at
  one commit, the base came out the same figure for figure up to detailed
  routing, and the final drop did not (placed -0.150 ns and -0.116 ns). The clean run of
  75604c0 on a second machine ended at -0.093 ns where s5 had met setup.
- The shift-mode stage, when it finds endpoints within its margin, puts
  delay cells in and routes the block again without timing `func`
  afterwards. In r8 it found none in either revision.
- One `make signoff` of both revisions took 5 h 3 min for the base in r8,
  and the final drop's sign-off had not ended 5 h 15 min in (its DRC was
  running); a second ECO round or a fix round would take it past the time
  in which a session lands.
- Utilization of the base by the project's figure is 51.7 % against the
  target of 51 +-0.5 %, a listed miss of the floorplan check, from the two
  changes after freeze.
- A final-drop mutant survives (`lane[10].tapline.hold` stuck at 0), and a
  base mutant (`sched.idle_reg` stuck at 1), both listed in
  `doc/verification.rst`.
- Size: 83,803 cells placed in the base (r8, sign-off's count) against the
  requirement's estimate of 31,000, corrected in the specification.
- Equivalence of the netlists with the RTL is not a full proof: 463 of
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
| `doc/final_drop.rst` | the final drop's effect on timing, utilization and power, from both revisions of one `make signoff` (run r8) |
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
each revision go to `logs/verdict.log` in its folder. In run r8, with one
ECO round in each revision, the base's flow took 3 h 18 min and its
sign-off 1 h 38 min, most of it in DRC; the final drop's flow took 4 h
8 min. `SIGNOFF_ARGS` passes extra arguments to each sign-off run, such as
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
