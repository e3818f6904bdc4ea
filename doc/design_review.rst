Design review
=============

The plan was reviewed twice before design work, each time by reading the
requirements and the plan alone and working concrete cases through it. The
automatic slip of the final drop was reviewed once more in the same way,
from the requirements and the specification, before its RTL. Every case
below but R28 held for the text as written. The table gives the fix now in
the specification and the bench run or flow run that covers it. Bench runs are
named by their ``+test`` value.

First review
------------

===== ======== ============================================ ============================================ ==============================
no.   severity failing case                                 fix                                          covered by
===== ======== ============================================ ============================================ ==============================
R1    high     With no frames arriving, a commit or a       A pending commit or read is served at the    bench ``ahb`` (commit and
               ``clk`` read waits for a pass start that     next pass start, or at once when no frame    STATUS read with the stream
               never comes, and the fabric hangs on the     has started for 4N cycles.                   stopped and with every lane
               next bank write.                                                                          disabled, within 40 ``hclk``
                                                                                                         cycles)
R2    high     The update committed on the shift edge saw   The update reads T2 to T5 before the         bench ``loop`` (impulse on one
               taps 3 to 6, one sample older than the       shift; the tap line holds six samples.       antenna, bit-exact weights)
               samples that formed the error.
R3    high     Errors reached the weights at a fixed        A three-entry sign queue in pass order;      bench ``loop`` (periods N,
               cycle, so the loop was two passes at an      each pass start commits the entry of the     N + 1, 2N + 2, irregular)
               input period of 7 and one at 14 or more.     pass three before it.
R4    high     Reads outside the written history reached    Each tap carries a valid flag, set when the  bench ``lanes`` (delay raised
               the sum and the weights (a delay raised      read lies within the samples written since   from 10 to 400, enable at
               mid-stream, a lane enabled at d = 511).      enable; contribution and update need valid   d = 511); ``make four-state``
                                                            taps. Delay in force held within 0 to 511.   (RTL, no X at the outputs)
R5    high     The bank was copied on leaving reset         The bank is copied only through the          bench ``reset_sample``,
               without a handshake (torn delay words), and  handshake; leaving a sample reset triggers   ``reset_fabric``
               a fabric reset cleared the bank under a      a commit from the ``hclk`` side; a fabric
               commit in flight.                            reset alone keeps bank and sample path.
R6    medium   A weight at 130,944 or more rounded to an    Accumulators saturate at -131,072 and        bench ``loop`` (constant error,
               operand of 512, read as -512.                +130,943; seeds keep to that range.          mu = 0, both limits)
R7    medium   The I/O latency 18 + N d holds only at the   The output of pass k + d appears exactly 18  bench ``latency`` (full rate,
               full input rate.                             cycles after frame k + d is registered.      N + 1, irregular; d = 0, 1,
                                                                                                         511)
R8    medium   One gate on ring and tap line broke the      Ring gated by lane enable, tap line by       bench ``lanes`` (seed load with
               access slots; the weight gate lost seed      enable and shift edge, weight bank by        adaptation off and at enable),
               loads with adaptation off.                   enable and an update or seed load, each      ``reload`` (idle copy at the
                                                            enable registered a cycle ahead.             first sample's edge)
R9    medium   A new fraction reseeded the weights about    Seeds load on enable and on the reload bit   bench ``lanes`` (fraction
               every 1.8 s and lost the adapted phase.      only.                                        change against reload)
R10   high     With AHB inputs registered, the first        The slave decodes the address phase          bench ``ahb`` (protocol
               data-phase response could not tell a weight  straight into its response registers within  assertions, wait states, ERROR)
               read from an IDLE.                           the 4.7 ns input budget.
R11   medium   A 6.5 ns stage budget left out a scan flop's Stages budgeted at 6.0 ns; the multiplier    trial placement at the slow
               clock-to-output and setup.                   may take a third stage.                      corner (runs/)
R12   medium   The MAC and LMS error counts were below      Estimates corrected; the first synthesis     first synthesis (runs/)
               what their multipliers need.                 sets NUM_MACS.
R13   medium   The final drop's 56% fails on sign-off's     Both targets use the project's own figure;   own utilization script in CI
               placed utilisation, which counts repair      sign-off's is reported beside it.
               and tree buffers.
R14   medium   At NUM_MACS = 12 and 35 Msps the ring spans  None. The span follows the station's input   none
               only 14.6 us.                                rate.
===== ======== ============================================ ============================================ ==============================

Second review
-------------

===== ======== ============================================ ============================================ ==============================
no.   severity failing case                                 fix                                          covered by
===== ======== ============================================ ============================================ ==============================
R15   high     A slip moves the read pointer but the tap    On a slip up the tap line holds for that     final drop's bench
               line shifts as usual, so a slip up repeats   pass; on a slip down it shifts by two with   ``slip_workload``
               a sample and a slip down skips one, and      an extra read in a spare slot. Later
               errors in flight update shifted weights      updates then pair correctly.
               from misaligned taps.
R16   high     With a plain shift by mu, every step at      The step is rounded with a dither of mu      bench ``dither`` (mu = 9, 12,
               mu = 9 is -1 or 0 whatever the error, and    bits from a shared LFSR, so it has no bias.  15), ``workload``
               the weights drift to -131,072 in about 11
               ms.
R17   high     An AHB write in the first ``hclk`` cycle     The slave is reset directly by ``hresetn``,  bench ``reset_fabric``
               after ``hresetn`` rises meets a slave still  whose release is synchronous to ``hclk`` and
               in reset behind its synchronizer and is      timed for recovery and removal.
               lost.
R18   high     A commit while the sample domain is in reset While the sample domain is in reset, BUSY    bench ``reset_sample``
               sets BUSY with nobody to acknowledge, and    and the handshakes are cleared and a commit
               the next bank write stalls the bus.          completes at once; the automatic commit
                                                            after release copies the bank.
R19   high     A fabric reset clears the request toggle,    The request passes two stages more than the  bench ``reset_fabric`` (commit
               and if that edge reaches ``clk`` before the  fabric reset state, and requests are         toggle at 1, uncommitted bank,
               reset state, an uncommitted bank is copied.  ignored until four cycles after that state   fabric reset)
                                                            ends.
===== ======== ============================================ ============================================ ==============================

In RTL simulation both synchronizers have equal latency, so the race in R19
cannot be provoked by the bench. The fix rests on the two extra request
stages. The crossing constraint of 7.0 ns keeps the skew between the two
synchronizer paths below one ``clk`` period, so the reset state always
arrives first.

Review of automatic slip
------------------------

===== ======== ============================================ ============================================ ==============================
no.   severity failing case                                 fix                                          covered by
===== ======== ============================================ ============================================ ==============================
R20   high     Weights (200, 100, -60, 30) round to (1, 0,  A call needs a largest tap energy of at      final drop's bench
               0, 0) and call a slip down.                  least FLOOR (32) and E_out above E_in +      ``slip_measure`` and
                                                            MARGIN (16). A slip that would take NET      ``slip_workload``
                                                            beyond 8 is refused with LIMIT set.
R21   medium   Magnitude sums call a slip on w0 = (100,     Tap energy is q_I^2 + q_Q^2 with q =         final drop's bench
               100), w1 = (180, 0), but not after a 45      abs(w10) >> 4, from two 6 x 6 squarers a MAC ``slip_measure``
               degree turn.                                 unit. A tie at the margin or between e_0 and
                                                            e_3 calls for nothing.
R22   medium   INTEGER + NET can land after a pending slip, A commit that clears ADAPT_EN, SLIP_EN or    final drop's bench
               and NET clears only with a new INTEGER.      SLIPMASK bit a cancels a pending slip. Every ``slip_commit``
                                                            DELAYa write sets the delay at the next
                                                            commit and clears NET. The interface gives
                                                            the software sequence.
R23   medium   An estimate of 55.07 % against 56 %, while   Now about 55.2 % with the squarers, stated   first synthesis of the final
               the unit estimates ran 40 to 60 % low.       as an estimate for the first synthesis of    drop and the own utilization
                                                            the drop to check. If it is over, the        check
                                                            measure is first cut to one unit that serves
                                                            the MAC groups in turn.
R24   low      The weight move adds a 3:1 select after the  Only the moved weights are specified. Each   final drop's bench
               update's carry select and saturation.        slot's operand, sample and sign may be       ``slip_workload``
                                                            steered from its neighbour a cycle early.    and the drop's routed timing
R25   low      The interface says a lane slips only while   A lane is measured only while its enables    final drop's bench
               enabled, but a pending slip is still made.   are set, and a commit that clears one        ``slip_commit``
                                                            cancels a pending slip.
R26   low      A slip down from D = 10 at pass 100 skips    The I/O latency is stated through T0 with    final drop's bench
               sample 93 in T0, and a slip up holds 92      these two exceptions, and the 18 cycles      ``slip_workload``
               there twice.                                 count from INTEGER plus NET.
R27   low      LIMIT at a refusal that meets a              The slip is refused first and LIMIT is set,  final drop's bench
               delay-setting copy is not given. A dropped   then the copy applies. Each slip is counted  ``slip_workload`` and
               read can lose COUNT.                         in at most one read.                         ``slip_commit``
===== ======== ============================================ ============================================ ==============================

Review of the registered frame start
------------------------------------

The weight banks' frame start became a register loaded from the
``ant_valid`` ports a cycle ahead (specification, sections Frames and passes
and RTL freeze). That change was reviewed in the same way.

===== ======== ============================================ ============================================ ==============================
no.   severity failing case                                 fix                                          covered by
===== ======== ============================================ ============================================ ==============================
R28   medium   A fabric reset clears BUSY while the clk     Closed, not a fault of the design. At the    bench reset_fabric (hresetn
               side still holds a commit request. A bank    first ``clk`` edge after ``hresetn`` falls   during a commit, then a write
               write after the release lands in that copy,  the ``clk`` side closes its request window,  in the first ``hclk`` cycle
               and a LANE_EN write inside the copy edge's   and it holds its taken toggles at 0 until    after the release); the final
               setup window can be taken by the enable      four cycles after the fabric reset ends, by  drop's own fabric-skew test
               register and not by a bank's frame-start     which time the cleared toggle has arrived. A (commits into a fabric reset
               register.                                    request that waits on the ``clk`` side is    around the copy edge). The
                                                            therefore dropped, and nothing is copied     request already past the
                                                            after the release without a new COMMIT. In   ``clk`` side's synchronizer is
                                                            the final drop the window closes at the      argued from the structure
                                                            second edge, still before the cleared toggle above; no bench run in the
                                                            can leave its four-stage synchronizer.       project repeats that case.
R29   low      A frame-start register behind the weight     Each register is on the ungated ``clk``      bench, all runs (assertion in
               bank's clock gate would miss the frame,      branch, which the specification now states.  ``echinacea``)
               because the gate is closed at edge 0.
R30   low      The port-to-register route was given as 1.5  The specification gives about 2.5 mm and     sign-off timing of the base
               mm; ports of channel C reach a register at   relies on the timing checks for the 4.03 ns
               channel A's latitude over about 2.5 mm.      budget.
R31   low      Two sentences still said that every antenna  Both now state the exception.                none (text)
               input is registered at the pin.
===== ======== ============================================ ============================================ ==============================
