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
                             fraction change against a reload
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
                             match one copy point that the interface allows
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

The testbench and the cases are written from the specification and the
interface description. The mutants check of the sign-off command runs the
same nine runs against injected faults. One mutant survives: ``idle_reg``
in ``cmb_sched`` stuck at 1, which only lets a ``clk``-register read be
copied as soon as its request arrives rather than after the next pass start.
The interface gives only upper limits on read time, and a weight changes only
at a pass start, so no check at the ports can tell the two apart.

Final drop
----------

Automatic slip is not built in this revision, and neither is its testbench.
The final drop's testbench is planned as the same bench with a model that
slips as the specification's section on automatic slip requires. The nine
runs above are repeated on the final drop with SLIP_EN low and must pass
unchanged. The slip runs below are added.

================== ============================================================ ==============
run                content                                                      findings
================== ============================================================ ==============
``slip_move``      a slip up and a slip down in mid-stream with adaptation on   R15, R24, R26
                   and three updates in the sign queue, every output and weight
                   in the passes around each slip, the sample that never stands
                   in T0 and the one that stands there twice
``slip_measure``   largest tap energy of 31 and 32, E_out of E_in + 16 and      R20, R21
                   E_in + 17, e_0 equal to e_3, the weights of R20 and R21, one
                   response at carrier phases of 0 and 45 degrees
``slip_range``     slips at delay 0 and 511 and at NET of -8 and 8, each        R20, R27
                   refused with LIMIT set, and a refusal at the pass start of a
                   commit that sets the delay
``slip_holdoff``   two slips in a row, with the second call due 63 and 64       R20
                   passes after the first, and after a commit that sets the
                   delay
``slip_commit``    a slip in the same pass as a commit and as a weight read,    R22, R25
                   commits during a pending slip that write DELAY, disable the
                   lane or clear ADAPT_EN, SLIP_EN or SLIPMASK bit a, a DELAY
                   write with INTEGER unchanged, the software sequence for a
                   new delay
``slip_reset``     ``rst_n`` alone with a slip pending and at its pass start,   R27
                   ``hresetn`` alone during a slip and during a SLIPCOUNT read,
                   accesses in the first cycle after each
``slip_workload``  twelve adapting lanes at the full rate with slip on, whose   R15
                   input delays drift by several samples, then every weight and
                   SLIPCOUNT
================== ============================================================ ==============

The checks above apply in every run of the final drop. The I/O latency of 18
cycles is checked at every output, counted from the delay in force, and the
loop latency of three passes through every weight read, which the model
gives only when each error reaches its weights at the start of the third
pass after it. Every slip run reads SLIPCOUNT after each slip and refusal
and compares NET, COUNT and LIMIT with the model. ``slip_workload`` prints
``FIGURE sample_cycles`` as the base workload does.

Coverage
--------

``signoff run --only coverage`` reaches 100% of the RTL's lines and branches
over the nine runs, with no exclusion, on the frozen RTL. It runs in CI.

Own checks
----------

Two short checks cover what the sign-off command does not.

``make four-state`` simulates the RTL in Icarus with X on every input until
both resets are asserted. After release it keeps the AHB-Lite port idle for
300 ``hclk`` cycles, then reads registers, commits and streams 80 frames on
three lanes. ``comb_valid``, ``comb_i``, ``comb_q`` and ``scan_out`` must be
known at every ``clk`` edge from the end of the reset synchronizer, and
``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` at every ``hclk`` edge
after ``hresetn`` rises. ``make four-state-fails`` removes the reset of the
``ahb_hreadyout`` register in a copy and must see the check fail. Both run in
CI. A reset of one domain alone and ``test_mode`` high are not covered here.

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

