Verification plan
=================

The block is verified at its ports by one self-checking testbench,
``tb/echinacea_tb.sv``, which drives ``clk`` at 7.142 ns and ``hclk`` at
10 ns and runs once for each ``+test`` value. Most runs replay a case from
``tests/cases``, which the reference model in ``model/`` writes together with
its expected outputs. The testbench adds directed parts where the model has
no view, such as AHB-Lite wait states, the ERROR response, fabric resets and
accesses in the first cycle after a reset.

Checks
------

Every run applies the following checks from power-up to the end:

* Each expected combined sample appears with ``comb_valid`` exactly 18 ``clk``
  cycles after its frame's input edge, with the model's ``comb_i`` and
  ``comb_q``. ``comb_valid`` never rises without an expected sample,
  ``comb_i`` and ``comb_q`` hold their value while it is low, and all three
  are 0 during a sample-domain reset.
* A monitor samples the AHB-Lite signals in every ``hclk`` cycle. A local
  register answers OKAY in the first data-phase cycle, an ERROR takes exactly
  two cycles with ``ahb_hreadyout`` low in the first, ``ahb_hrdata`` is 0
  outside the last cycle of a read and in cycles with no transfer to the
  slave, and every transfer completes within a stated number of cycles.
* Register reads return the value that the bench's own copy of the bank, or
  the model, gives. Weight and STATUS reads are compared with the model.
* Each weight bank's frame-start register must equal the frame start decoded
  from the pin registers in the middle of every ``clk`` cycle after the
  sample-domain reset (see the next section).
* A watchdog ends a run that makes no progress for 200 us or runs past 20 ms.

A run passes when its last line is ``BENCH PASS``. The workload run prints
``FIGURE sample_cycles`` from the longest stretch of equal output spacing.

Runs
----

================ =========== ===================================================== ==============
run              case        content                                               findings
================ =========== ===================================================== ==============
``workload``     workload    twelve adapting lanes at the full rate, 1,600 frames,  power, R16
                             then every weight and STATUS
``latency``      latency     d = 0, 1 and 511 at the full rate, at N + 1 and with   R7
                             irregular gaps; directed impulses at each delay
``loop``         loop        adaptation at periods N, N + 1, 2N + 2 and irregular,  R2, R3, R6
                             an impulse that moves one weight, both weight limits
``lanes``        lanes       enable and disable, enable at d = 511, a delay raised  R4, R8, R9
                             from 10 to 400, lane miss, overrun, seed loads, a
                             fraction change against a reload; directed: lanes
                             enabled by an idle copy under held valids
``dither``       dither      mu = 9, 12 and 15 over 2,100 passes of uncorrelated   R16
                             error signs
``ahb``          (directed)  INFO, read after write, ERROR for each bad size and   R1, R10
                             alignment, unmapped and reserved addresses, weight
                             readback, writes during a busy commit, commit and
                             STATUS with the stream stopped and with every lane
                             disabled, traffic with the stream running, IDLE and
                             BUSY, transfers held by another slave
``reset_sample`` reset       ``rst_n`` alone in mid-traffic with outputs in        R5, R18
                             flight, a read pending at the reset, bank writes,
                             commits and refused reads in reset, a CONTROL write
                             held at the release, accesses in the first cycle
                             after it
``reset_fabric`` fabric      ``hresetn`` pulsed during an adapting stream, with    R5, R17, R19
                             the request toggle at 1, during a commit, and a
                             write in the first ``hclk`` cycle after the release
``reload``       (directed)  a reload of an adapting lane (new fraction and mu),   R8, R9
                             committed while idle, with the stream resumed at 24
                             offsets around the copy; outputs and weights must
                             match one copy point that the interface allows;
                             overruns between adapting frames, and mu alone at
                             the offset where a frame start withholds the copy
================ =========== ===================================================== ==============

The ``ahb`` run also reads every unmapped address one bit away from STATUS
while STATUS holds events, and both reset runs repeat a reset with
``test_mode`` high and ``scan_en`` low, where the reset synchronizers are
bypassed and commits and reads must still complete. ``reset_fabric`` reads
STATUS across two fabric resets so that one of them always meets the read
request toggle at 1.

The ``reload`` run has its own reference of the one adapting lane, written
from the specification, because the copy point moves with the offset. Its
sweep must span a pass-start copy and an idle copy, or the run fails. It was
seen to fail on a weight bank whose registered weight operand misses the
seed on the edge of an idle copy.

The directed part of ``lanes`` holds the valids of lanes 0, 1 and 8 high in
every cycle while an idle copy enables lanes 0 and 8, so the copy's lane
enables must already count for the frame that starts on the next edge. The
testbench cannot place that edge, so it collects the outputs of this part
and requires them 8 cycles apart, zero for the first three frames and the
seeded value after them, with the last within 8 cycles of the last valid
plus 18, and an overrun count equal to the valids after the first frame
less the frames.

The testbench and the cases are written from the specification and the
interface description. The mutants check of the sign-off command runs the
same nine runs against injected faults. The frame-start assertion is left
out of those runs, so the ``reload`` run adds overruns between its adapting
frames and a copy of mu alone. These catch a frame-start decision that
ignores the spacing counter and a lane commit strobe that ignores the
bank's frame-start register. One mutant survives: ``idle_reg``
in ``cmb_sched`` stuck at 1, which only lets a ``clk``-register read be
copied as soon as its request arrives rather than after the next pass start.
The interface gives only upper limits on read time, and a weight changes only
at a pass start, so no check at the ports can tell the two apart.

Final drop
----------

The final drop is checked by the same testbench and model with automatic
slip added. Both come as patches in ``eco/slip``, which ``make slip-src``
applies to a copy in ``build/slip/src`` before the model writes the cases
again. With slip off the patched model writes the base cases byte for byte.
The plusarg ``+drop=slip`` tells the testbench that it faces
``echinacea_slip``, where CONTROL holds SLIP_EN, SLIPMASK is mapped and
SLIPCOUNT is a ``clk`` register with wait states and an ERROR response in
a sample-domain reset. The slip runs set it themselves.

The nine base runs are repeated on the final drop with SLIP_EN low. Three of
them change with the register map. ``lanes`` replays ``lanes_slip``, the same
case from the final drop's model, because the case writes SLIP_EN and reads
CONTROL back. ``ahb`` reads SLIP_EN and SLIPMASK after a write, holds a
SLIPMASK write while a commit is busy and expects wait states on SLIPCOUNT.
``reset_sample`` adds a SLIPCOUNT read that must end in ERROR during the
reset. The seven slip runs that were planned are folded into three, so that
the bench keeps to twelve runs.

================== ============================================================ ==============
run                content                                                      findings
================== ============================================================ ==============
``slip_workload``  twelve adapting lanes at the full rate with slip on. Lane 0  R15, R20, R24,
                   slips up eight times and is refused at a NET of 8, lane 1    R26, R27
                   is refused at delay 511 after a slip up, lane 2 slips down
                   and back up with its second call held off until 64 passes
                   after the first, lane 3 is refused at delay 0. Then lane 7
                   slips up, lane 10 is refused at delay 511 after a slip up
                   and lane 11 slips down twice, so that every MAC group
                   measures calls. Lanes 4, 5, 6, 8 and 9 are the reference
                   lanes here. Every slip comes with three updates in the
                   sign queue and dense samples in the tap line. ``hresetn``
                   pulses while slips are pending, and drops two SLIPCOUNT
                   reads 2 and 6 ``hclk`` cycles into their data phase, each
                   followed by a read in the first ``hclk`` cycle after the
                   release. Every SLIPCOUNT, the weights of lanes 0 to 4, 7,
                   10 and 11 and STATUS are read at the end.
``slip_measure``   frozen weights at a largest tap energy of 29 and 32, an      R20, R21, R26
                   outer energy of the inner plus 16 and plus 17, equal outer
                   taps, and the two responses of R21 at 0 and 45 degrees.
                   Calls at delay 0 are refused, so LIMIT shows each call. The
                   hold-off is read at the 63rd and 64th pass after a call and
                   after a DELAY write with INTEGER unchanged. A slip down
                   from delay 1 with the moved weights read back. Lanes 4
                   and 8 are then steered for the other two MAC groups. Lane
                   8 repeats the two MARGIN cases with a Q magnitude of 10 on
                   its outer taps and then on its inner taps, while lane 4
                   calls for a slip with its SLIPMASK bit clear, and lane 4
                   repeats the hold-off. Last, ``rst_n`` in the cycle before
                   the pass start of a slip.
``slip_commit``    a slip pending when a commit writes DELAY with INTEGER       R22, R25, R27
                   unchanged, clears ADAPT_EN, SLIP_EN or SLIPMASK bit 0, or
                   disables the lane. Commits at the pass start of a refused
                   slip and of slips made with a new output shift, a DELAY
                   write and a reload, with the weights read in the pass of
                   the slip. The software sequence for a new delay, and
                   ``rst_n`` with a slip pending.
================== ============================================================ ==============

Of the runs in the earlier plan, ``slip_move`` and ``slip_holdoff`` went
into ``slip_workload`` and ``slip_measure``, ``slip_range`` into
``slip_workload`` and ``slip_commit``, and ``slip_reset`` into all three.

The checks above apply in every run. The I/O latency of 18 cycles is checked
at every output, whose value is that of the model for the delay in force,
so the sample that a slip down skips in T0 and the one that a slip up holds
there twice are seen in the output of pass m + 3. The loop latency of three
passes is checked through the weights read back, which match the model only
when each error reaches its weights at the start of the third pass after it.
Each slip run reads SLIPCOUNT after its slips and refusals and compares NET,
COUNT and LIMIT with the model. After a read dropped by ``hresetn`` the next
read may find COUNT and LIMIT cleared, because the interface leaves open
whether the dropped request reached ``clk``. ``slip_workload`` prints
``FIGURE sample_cycles``.

The slip cases need weights of chosen energies. Reference lanes (4 to 11 in
``slip_measure`` and ``slip_commit``, 4, 5, 6, 8 and 9 in ``slip_workload``,
which steers lanes 7, 10 and 11 as well) take one full-scale sample and hold their tap 1 at the weight limit, so the sign of
that sample sets the error sign of the other lanes one pass later, and the
generator picks it to steer their weights at mu = 0. With the samples
stopped, every update is zero and the weights hold still while the lane is
measured. The largest tap energy just below FLOOR is 29, because 30 and 31
are not sums of two squares. Before it steers lanes 4 and 8, ``slip_measure``
reloads their seeds and keeps lanes 5, 6, 7, 9, 10 and 11 as references.

A commit in the stream (``K`` in a case) is written between a pass start and
the next frame, which follows within 16 cycles of the last one. The copy is
then made at that frame's pass start, because the interface allows no other
copy point there.

The twelve runs of the final drop are these ``plusargs``:

================================================ ===================================
plusargs                                         run
================================================ ===================================
``+test=workload +drop=slip``                    base, slip off
``+test=latency +drop=slip``                     base, slip off
``+test=loop +drop=slip``                        base, slip off
``+test=lanes +case=lanes_slip +drop=slip``      base, SLIP_EN read back
``+test=dither +drop=slip``                      base, slip off
``+test=ahb +drop=slip``                         base, final drop's register map
``+test=reload +drop=slip``                      base, slip off
``+test=reset_sample +case=reset +drop=slip``    base, SLIPCOUNT refused in reset
``+test=reset_fabric +case=fabric +drop=slip``   base, slip off
``+test=slip_workload``                          slip
``+test=slip_measure``                           slip
``+test=slip_commit``                            slip
================================================ ===================================

On the base RTL the patched testbench passes the nine base runs with their
base ``plusargs``, with the same output as before. The three slip runs fail
there. ``slip_workload`` fails on the output of the pass at which its first
slip is made, and ``slip_measure`` and ``slip_commit`` on the first SLIPCOUNT
read, which the base answers at once. On the patched copy, sign-off's
bench, coverage and mutant checks pass (run so_slip_k2: twelve runs, 100 % of lines and 99.7 % of branches, mutants 30
of 30 and 19 of 20). The one branch not reached is in ``cmb_slip`` line 132.
One mutant survives: ``lane[10].tapline.hold`` stuck at 0 in the tap line's
flags. A slip up is made only after a measure that found all six taps
valid, and the reads after it are valid as well, so shifting the flags by
two at a held slip up gives the same flags as the held line. No case that
was tried (a slip up with a commit that disables the lane or writes DELAY, a
slip down made and refused, a gap before the third frame, a lane disabled
and enabled again) made it visible at the ports, and its equivalence proof
did not finish, so it stays listed as a survivor.

What the slip runs leave out: the window is reached at a NET of 8 only, not
of -8. The refusal at delay 511 follows a slip up to it, and the refusal at
delay 0 is a slip down from a programmed delay of 0. ``rst_n`` falls with a
slip pending and just before its pass start, but not just after it. Every
slip run adapts at mu = 0, so the dither is not seen with a slip, and only
six MAC units are simulated.

Frame-start registers
---------------------

Each weight bank's form stage and its lane's commit strobe run from a
register that is loaded a cycle early from the ``ant_valid`` ports (see the
specification's section on frames and passes). An assertion in the lane
loop of ``rtl/echinacea.v`` compares every copy with the frame start decoded
from the pin registers at each falling ``clk`` edge while the sample domain
is out of reset, and a mismatch ends the run with an error that names the
lane. It stands in the RTL rather than in the testbench, because the
sign-off command's design check refuses a testbench that reaches inside the
design. Synthesis skips it between ``translate_off`` and ``translate_on``,
and the mutants and netlist runs leave it out.

Two damaged copies of the RTL were built outside the repository and run
through all nine runs:

========================================= =================================
damage                                    runs that fail on the assertion
========================================= =================================
lane enables of the current cycle in      ``lanes`` (lane 0, register 0,
place of those after the edge             decode 1)
spacing counter dropped from the          ``lanes``, ``ahb``, ``reload``,
decision                                  ``reset_sample``, ``reset_fabric``
                                          (lane 0, register 1, decode 0)
========================================= =================================

The other runs pass on both copies. With the assertion removed, a copy whose
decision ignores the spacing counter except in the cycle of a frame start
still fails ``reload`` on an output, and so does one in which lane 2's
commit strobe ignores its frame-start register.

A second assertion of the same kind compares each lane's copy of frame
steps 2 and 3 (``bank_step``, added after run s3) with the sequencer's frame
steps. On a copy of the final drop whose phase-3 register was tied low, every
slip run failed on it (``lane 0: frame-step copies 00, frame steps 10``). The
final drop adds a third in its patch, which requires a pending commit
wherever a lane's slip withdrawal is set. On a copy whose withdrawal plan did
not wait for a ready copy, every slip run failed on it (``lane 0: slip
withdrawn with no commit pending``). Both damaged copies were built outside
the repository and run through the slip bench only.

Coverage
--------

``signoff run --only coverage`` reaches 100% of the RTL's lines and branches
over the nine runs, with no exclusion, on the frozen RTL and again with the
frame-start registers (446 lines and 265 branches). It runs in CI.

Own checks
----------

Three short checks cover what the sign-off command does not.

``make four-state`` simulates the RTL in Icarus with X on every input until
both resets are asserted. After release it keeps the AHB-Lite port idle for
300 ``hclk`` cycles, then reads registers, commits and streams 80 frames on
three lanes. ``comb_valid``, ``comb_i``, ``comb_q`` and ``scan_out`` must be
known at every ``clk`` edge from the end of the reset synchronizer, and
``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` at every ``hclk`` edge
after ``hresetn`` rises. ``make four-state-fails`` removes the reset of the
``ahb_hreadyout`` register in a copy and must see the check fail. Both run in
CI. A reset of one domain alone and ``test_mode`` high are not covered here.

``make fabric-skew`` runs on the final drop's RTL in Icarus. The
assertion of ``hresetn`` is asynchronous to ``clk``, so registers that take
it through logic can see it on different edges, which a zero-delay
simulation never shows. Two copies of the final drop get the same
stimulus, except that ``hresetn`` falls 1 ns before a ``clk`` edge in the
first and 1 ns after it in the second; just after that edge one branch of
the first copy takes the second copy's values, as if the reset had reached
it one edge later: the twelve lanes' slip-withdrawal registers in one run,
the request window register in the other. Twelve commits, each cancelling
in every lane, meet a fabric reset 0 to 11 edges after the COMMIT write, so
that the resets fall before, on and after the edge that registers the
copy's plan. In every ``clk`` cycle each lane's withdrawal must equal the
copy at the end of the cycle, and the run fails if no reset fell on a plan
edge. The bench reaches inside the design, so it is not one of sign-off's
bench runs. ``make fabric-skew-fails`` puts the fabric reset state back
into the window's next state in a copy and must see both runs fail. Both
run in CI.

``make scan-shift`` simulates shift mode on a gate-level netlist
(``6_final.v`` by default) in Icarus with the kit's cell models. Both clocks
run in phase at 40 ns with ``test_mode`` and ``scan_en`` high. A random
pattern, then all zeros, all ones and an alternating pattern, go into every
``scan_in``, and each ``scan_out`` must repeat its input exactly the chain
length later, as the flow's chain report gives it. The scan flip-flops get a
1 ns output delay through small wrappers, because zero-delay clock buffers
behind the tree otherwise race the data in Icarus and bits are lost.
``make scan-shift-fails`` ties the scan input of one chain's last flip-flop
high and must see that chain, and only that one, fail. Capture cycles, the
switching of ``scan_en`` and the SRAM test paths are not covered.

