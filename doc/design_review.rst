Design review
=============

The plan was reviewed twice before design work, each time by reading the
requirements and the plan alone and working concrete cases through it. Every
case below held for the plan as written. The table gives the fix now in the
specification and the bench run or flow run that covers it. Bench runs are
named by their ``+test`` value. A run marked "open" has not passed yet; the
README lists the state of each.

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
R15   high     A slip moves the read pointer but the tap    On a slip up the tap line holds for that     final drop's bench (not built
               line shifts as usual, so a slip up repeats   pass; on a slip down it shifts by two with   yet; rule in the specification,
               a sample and a slip down skips one, and      an extra read in a spare slot. Later         section Automatic slip)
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
