Frame steps and slip withdrawal into the form stage (runs s3, s3_slip, s4)
=========================================================================

Run s3 is ``make signoff`` with ``--record`` at ba36713 from empty build
folders on a new machine, seven threads for each revision. Its final-drop
half was stopped at placement, because the final drop's outcome at that
commit was already known from run s2 (-0.348 ns at sign-off, frame step into
lane 0's form stage). Run s3_slip took the final drop with the frame-step
copies of 3f54a71 from an empty folder to detailed routing, and run s4 (base)
and s4_slip took the patches of 02a5bb7 and 739e0e4 from empty folders. All
runs use seven threads.

The base's placement in s3 was not the same as in s2, although the scripts
that lead to it did not change: ``clk`` -0.104 ns against -0.112 ns, 75,422
cells against 76,420. The machine was new, and the runs are repeatable only
on one machine at one thread count.

Base (s3)
---------

The base's worst paths after global and detailed routing all run from the
sequencer's frame steps into the form stage of lane 4's weight bank::

   Startpoint: combiner.frame_step[2]$_DFF_PN0_
   Endpoint: lane[4].weight_bank.way[0].formed_carry[9]$_DFF_P_
     2.78 v combiner.frame_step[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     2.96 v place53010/X (sg13g2_buf_16)
     3.14 v wire57138/X (sg13g2_buf_16)
     3.64 v place52997/X (sg13g2_buf_16)
     ...
     4.12 v place52992/X (sg13g2_buf_2)
     ...
     9.14 v lane[4].weight_bank.way[0].formed_carry[9]$_DFF_P_/D
    -0.31   slack (VIOLATED)

The frame start has been registered beside each weight bank since 8b6e017,
but phases 2 and 3 of the form stage still came from the sequencer's shift
register, one register for all twelve lanes. Its net took 1.3 ns of
buffers to reach lane 4, ahead of the operand select and two adds.

The ECO stage repaired the routed base to +0.264 ns, and its route of the
whole block then gave back 0.470 ns (-0.206 ns). Its second round repaired
to +0.173 ns, and its route then left -1.398 ns on the same class, now into
lane 7 (65 endpoints, -33.196 ns in all). The stage keeps its last round
even when it is worse than the round before, so the stage's result was
-1.398 ns. The run was stopped there, before the fix stage, because the
base RTL had changed for this class.

Fix: each lane counts the two phases after the frame start in a two-bit
copy (``bank_step_copy``) loaded from its own frame-start register, so that
every phase select of the form stage starts beside the bank. A simulation
assertion holds the copy equal to the frame steps in every cycle, and was
seen to fail on a copy whose phase-3 register was tied low (``frame-step
copies 00, frame steps 10``). The base RTL changed after freeze for it
(specification, section RTL freeze), with 24 registers more.

Final drop (s2, s3_slip)
------------------------

The final drop's form stage also steers its operands by slip, which added
the same class in run s2 (-0.348 ns at sign-off). With the frame-step
copies alone (3f54a71, run s3_slip) that class was gone from the worst
paths, and the next one stood at -0.627 ns after global routing and
-0.640 ns after detailed routing::

   Startpoint: cdc.commit_ack_sync.d$_DFFE_PN0P_
   Endpoint: lane[10].weight_bank.way[1].formed_carry[9]$_DFF_P_
     2.82 ^ cdc.commit_ack_sync.d$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     3.01 ^ _057752_/X (sg13g2_xor2_1)
     3.24 ^ _057753_/X (sg13g2_and2_2)
     3.39 ^ place57648/X (sg13g2_buf_16)
     3.58 ^ place57646/X (sg13g2_buf_16)
     4.20 ^ _064923_/X (sg13g2_and2_1)
     ...
    -0.64   slack (VIOLATED)

The slip withdrawal was the lane's registered plan ANDed with the pending
commit, which the crossing decodes from its taken toggle and request window
and sends to all twelve lanes. Fix (739e0e4): the plan register takes the
crossing's next request window instead, so the withdrawal is a register
beside the lane. While a copy is ready the request toggle cannot change,
and a fabric reset closes the window before its cleared toggle arrives, so
the two agree. A simulation assertion holds the withdrawal to a pending
commit in every bench run, and was seen to fail on a copy whose plan did
not wait for a ready copy.

Results
-------

Figures at the slow corner in ``func``. ``(open)`` marks a stage that the
run had not finished when this record was written.

====================== ============ ============ ============ ============
figure                 s3 base      s4 base      s3_slip      s4_slip
====================== ============ ============ ============ ============
``clk`` WNS placed     -0.104 ns    -0.166 ns    -0.140 ns    -0.116 ns
weight write placed    +0.582 ns    +0.606 ns    +0.592 ns    +0.536 ns
``clk`` WNS tree       -0.023 ns    -0.129 ns    -0.008 ns    -0.014 ns
``clk`` WNS groute     -0.459 ns    -0.424 ns    -0.627 ns    -0.152 ns
``clk`` WNS routed     -0.315 ns    (open)       -0.640 ns    (open)
``clk`` WNS ECO stage  -1.398 ns    (open)       (not run)    (open)
====================== ============ ============ ============ ============

With the copies the frame-step class is gone from the base's worst paths
at the tree and at global route. The base's worst class at global route in
s4 is now the combiner's ``antenna_done`` register into the LMS error's
products (-0.424 ns), logic that a register drives across the MAC array,
and the next is lane 11's enable into channel 0's copy of the write pointer
(-0.42 ns). The final drop with both fixes (s4_slip) is at -0.152 ns at
global route, 0.475 ns better than s3_slip, and its worst paths are local:
lane 5's slip stage register into its own form stage, and ``antenna_done``
as in the base.

Not run: the fix, shift-mode and finish stages and the sign-off of s3, the
ECO stage and the sign-off of s3_slip, and sign-off of s4 and s4_slip,
which could not finish within the session.
