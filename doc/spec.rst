Echinacea-CMB specification
===========================

Echinacea-CMB is the array combiner of a deep-space ground-station
telemetry receiver. It takes twelve antenna streams of complex baseband,
delays each by a whole number of samples in an SRAM ring, aligns it with a
four-tap complex fractional-delay filter whose taps are the antenna's
weights, and adds the twelve filter outputs into one combined sample. A
sign-error LMS loop adapts the weights from the array sum. The block is one
flat level, ``echinacea``, in IHP SG13G2. Ports and registers are given in
the interface description; this document gives the function, the pipeline,
the clocks and resets and the floorplan.

The split of each delay into a buffered integer part and a filtered
fractional part, and the 8-bit digitizer samples, follow the LWA station
architecture (LWA Station Architecture, sections on the beamformer's coarse
and fine delay).

Sizes and rates
---------------

======================== ====================================================
item                     value
======================== ====================================================
antennas                 12
sample format            8-bit I and Q, two's complement
ring                     512 samples an antenna, one 256x32 single-port SRAM
filter                   4 complex taps an antenna
weights                  18-bit signed accumulators, I and Q, in flip-flops
MAC units (NUM_MACS)     6 (parameter; 6, 8 and 12 elaborate)
cycles a sample (N)      48 / NUM_MACS = 8
sample clock ``clk``     140 MHz (7.142 ns)
fabric clock ``hclk``    100 MHz (10.0 ns), asynchronous to ``clk``
maximum input rate       140 / N = 17.5 Msps an antenna
I/O latency              18 ``clk`` cycles (see below)
loop latency             3 passes (see below)
======================== ====================================================

``NUM_MACS`` was set to 6 at the first synthesis, because that count comes
nearest the planned size (see the run record of the first synthesis). With
six units the array is three groups of two complex multipliers, and each
group takes two cycles an antenna. With eight units it is two groups of four
taps (N = 6), and with twelve three groups of four (N = 4). Other values stop
elaboration. The ring spans 512 samples, 29.3 us at 17.5 Msps and 21.9 us at
the station's 23.3 Msps.

The planned size of about 31,000 cells as placed is corrected to about
80,000 (65,200 after synthesis and scan replacement, of which about 9,400
are flip-flops). The plan's unit estimates were low: each weight bank takes
more than 1,200 cells for its 144 accumulator bits, two update units, their
registered operands and the staging of their results (10,000 planned for
all twelve), the LMS error unit about 6,900 with 1,320 flip-flops (4,900
planned), and the combiner about 4,100 (2,500 planned). The kit's fanout
limit of 8 adds about 13,800 buffers at placement. Function is neither cut
nor padded to reach a count. The weight-write path gained a prefix adder, a
one-hot copy of mu in each bank, a weight operand registered one cycle
ahead, prefix adders in the form stage, an apply stage whose carries only
select between sums formed in advance, and registered rounding carries for
its timing margin.

Frames and passes
-----------------

Every input is registered at the pin. In each ``clk`` cycle the registered
valid bits of the enabled lanes are examined:

* If any enabled lane's valid is high and no frame has started in the last
  N - 1 cycles (or none has started since reset), a frame starts. Its
  sample index is m, counted from 0 after each sample-domain reset.
* If any enabled lane's valid is high and a frame started less than N
  cycles ago, the cycle is an overrun. Its samples are dropped, the
  overrun count is raised by one (saturating at 65535), and nothing else
  changes.

Valid bits of disabled lanes are ignored. In a frame, each enabled lane
writes its sample into its ring. An enabled lane whose valid is low writes
a zero sample instead and sets its sticky lane-miss bit. A disabled lane
writes nothing.

Each frame m starts one pass m. A pass reads one sample from every enabled
ring, shifts it into the lane's tap line, commits one weight update, runs the
filters and the array sum, and produces one combined sample.

Coarse delay
------------

All rings share one 9-bit write pointer p, which is 0 after reset and
advances by one after every frame. Each channel of four rings has its own
copy of p, of the read slot and of the tap-line shift, because one register
each could not reach all twelve lanes in the cycle. Frame m writes sample m at p(m). Pass m
reads, for lane a, the sample at p(m) - D_a (modulo 512), where D_a is the
lane's integer delay in force. With D_a = 0 the pass reads the sample that
its own frame has just written.

Each lane counts the samples written since it was enabled (W_a, saturating at
511). A read is valid when D_a <= W_a, where W_a counts the samples written
before the current frame. A valid read returns a sample that was written
since the lane was enabled. An invalid read enters the tap line with its
valid flag low.

Tap line
--------

Each lane has a tap line of six samples T0 to T5, each with a valid flag.
At the start of pass m the line shifts by one: T0 takes the sample read for
pass m and Tj takes the old T(j-1). A disabled lane's line does not shift and
its valid flags are low.

The filter of pass m uses T0 to T3 after the shift, which hold the reads of
passes m to m - 3. The update committed at the start of pass m uses T2 to T5
before the shift, which hold the reads of passes m - 3 to m - 6, the samples
that formed pass m - 3.

Filter and array sum
--------------------

The filter operand of weight w is its upper ten bits, rounded:

  w10 = (w + 128) >> 8  (arithmetic shift)

so that w10 lies within -512 to 511 for every weight in range. The output of
lane a in pass m is

  y_a = sum over j = 0..3 of w10_a,j * T_j

with complex products (I = wr xr - wi xi, Q = wr xi + wi xr), computed
exactly in 20 bits. y_a is zero unless the lane is enabled and T0 to T3 are
all valid. The array sum y is the exact 24-bit sum of the twelve y_a.

Output
------

The combined sample is

  comb = sat16((y + r) >> s),  r = 2^(s-1) for s > 0, else 0

for the I and Q parts alike, where s is the output shift (0 to 15) and
sat16 limits to -32768 and 32767. ``comb_valid`` is high for one cycle with
each combined sample. ``comb_i`` and ``comb_q`` change only in that cycle and
hold their value otherwise. All three are 0 after reset.

LMS error
---------

The gain g is a 12-bit unsigned register value G with ten fractional bits
(g = G / 1024). The error of lane a in pass m is

  E_a = G * y - (1024 + G) * y_a

for I and Q separately, computed exactly (37 bits). This is 1024 times
g (y - y_a) - y_a, the reference formed from the other lanes minus the lane's
own output. Only its sign is kept, as the three-valued sgn (+1, 0, -1) of
each part.

The signs of all twelve lanes for pass m enter a queue of three entries in
pass order. After a sample-domain reset the queue holds three entries of
zero signs. At the start of each pass the head entry is removed and used for
that pass's update, so the update committed at the start of pass m uses the
signs of pass m - 3, and zero signs for passes 0 to 2.

Weight update
-------------

At the start of pass m, for every lane that is enabled and adapting, and
whose T2 to T5 are valid before the shift, each weight j is updated with the
head entry's signs (sr, si) of that lane and the sample x = T(j+2) before the
shift:

  uI = sr xr + si xi
  uQ = si xr - sr xi
  w  = sat18(w + ((u + d) >> mu))

where mu is the step size (0 to 15), the shift is arithmetic, and sat18
limits to -131072 and +130943. The dither d is the low mu bits of a 16-bit
LFSR shared by every weight, so the step is rounded without bias. Without it
a plain shift by mu = 9 steps every weight down by half an LSB a pass on
average, whatever the error, and drives it to -131072 in about 11 ms.

The LFSR is 0xACE1 after a sample-domain reset. At each pass start, after
its value has been used, it steps as

  lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]}

The update committed at a pass start uses the configuration in force just
before that edge (enables, adaptation, mu). The saturation limit +130943 is
the largest weight whose rounded operand is 511.

Seeds
-----

A lane's four weights are loaded from the seed table when the lane is
enabled by a commit, and when a commit carries the lane's reload bit while
the lane stays enabled. A reload bit of a lane that the commit leaves
disabled has no effect. A seed load replaces the update of that edge. A later
change of the fraction alone does not reload the weights, so the loop keeps
its adapted gain and phase while it follows the delay model.

The table is indexed by the lane's 4-bit fraction f. Entry f holds the
four-tap Lagrange interpolator for a delay of 1 + f/16 samples, real-valued,
scaled by 65536 and rounded to the nearest integer (ties away from zero):

  h_j = product over i != j of (1 + f/16 - i) / (j - i),  j, i = 0..3

The imaginary parts are zero. Every entry lies within the weight range, and
entry 0 is (0, 65536, 0, 0). The values are listed in the model's seed table.

Configuration
-------------

Software writes a shadow bank in the ``hclk`` domain and then commits it.
The ``clk`` domain copies the whole bank at the next pass start, or at once
when no frame has started for 4N cycles. A copy at the start of pass m
applies from that edge on: pass m's filter, output and error use the new
values, while pass m's read and write, made earlier, and the update committed
at that edge use the old ones. A copy while idle applies to every later
frame. A new integer delay therefore moves the read from the next pass on.

Pipeline
--------

Edges are counted from edge 0, at which the frame's inputs are registered.
The frame-start decision is made in the cycle after edge 0.

====== ==================================================================
edge   step
====== ==================================================================
0      antenna inputs registered at the pins
1      half-word write of sample m at p(m) in every enabled ring
2      word read of p(m) - D_a
3      read data registered next to the macro pins
4      pass start: update committed from T2 to T5 and the head signs, then
       the tap line shifts; configuration copy; seed loads
5-12   operand registers, one antenna a group each cycle pair (N = 8)
6-14   multiplier stages and per-antenna sums
15-16  per-antenna sums complete, array sum
17     rounding and saturation
18     ``comb_valid`` with the output of pass m
17-20  G y, error signs into the sign queue
====== ==================================================================

The SRAM clock pins are clocked about 0.4 ns ahead of the ring registers.
The macro's clock-to-output at the slow corner is about 5.3 ns, so
``A_DOUT`` drives the capture registers directly. Every logic stage is
budgeted at 6.0 ns of derated logic at the slow corner.

Fixed latencies
---------------

Both hold in every mode, for every delay, lane mask, gain, input rate and
``NUM_MACS``.

I/O latency
  The output of pass m reaches ``comb_valid`` exactly 18 cycles after the
  frame of sample m is registered. Sample k of antenna a therefore
  contributes to the output of pass k + D_a, 18 cycles after frame k + D_a.
  At the full rate that is 18 + N D_a cycles after sample k.

Loop latency
  The error of pass m is committed to the weights at the start of pass
  m + 3, before that pass reads any weight, and never earlier. The sign
  queue keeps that count at any input rate.

Clocks and resets
-----------------

========= ========= ========== =================== ==========================
clock     port      period     uncertainty         domain
========= ========= ========== =================== ==========================
sample    ``clk``   7.142 ns   0.05 hold, 0.21 set datapath, SRAMs, LMS, status
fabric    ``hclk``  10.0 ns    0.05 hold, 0.30 set AHB-Lite slave, shadow bank
========= ========= ========== =================== ==========================

``rst_n`` resets the sample domain. It is asserted asynchronously and released
through a two-stage synchronizer on ``clk``. ``hresetn`` resets the AHB-Lite
slave directly. Its assertion is asynchronous, and its release must be
synchronous to ``hclk``, as AHB-Lite requires of the fabric; it is timed as an
``hclk`` input with recovery and removal checks. A two-stage synchronizer
carries each domain's reset state to the other. ``hresetn`` must stay low for
at least 8 ``hclk`` cycles and ``rst_n`` for at least 4 ``clk`` cycles. In
``test_mode`` the sample-domain reset synchronizer is bypassed, so the tester
drives both resets.

Sample-domain reset alone
  The datapath, weights, sign queue, LFSR, status, write pointer and the
  ``clk`` side of the handshakes are cleared, the copied configuration is
  cleared (every lane disabled) and the outputs go to 0. The ring contents
  are kept, and the lane counts keep them out of the sum. The shadow bank is
  kept and stays writable. On the ``hclk`` side, commit busy and the
  handshake are cleared while the sample domain is in reset; a commit
  written then completes at once without a request; a read of a ``clk``
  register, or one pending when the reset arrives, ends with an ERROR
  response. When the ``hclk`` side sees the release, it commits the bank by
  itself, with busy set and bank writes held until the acknowledge. The
  ``clk`` side ignores requests for ten cycles after its release, because a
  toggle that the ``hclk`` side cleared when it saw the reset can still be
  leaving the synchronizer then.

Fabric reset alone
  The AHB-Lite slave and the handshake registers of both sides are cleared.
  The shadow bank, the copied configuration and the whole sample path keep
  running as they were. A commit or read in flight is dropped unless its
  request has already reached the ``clk`` side, in which case the copy is
  made as usual; software commits again after the reset. On the ``clk`` side
  the request toggles pass two stages more than the fabric reset state. From
  the cycle the reset state is seen until four cycles after it ends, the
  ``clk`` side's copies of the request toggles are held at 0, where the reset
  leaves the ``hclk`` side's toggles, so the toggle cleared by the reset is
  never taken for a request, and a request made just after the reset waits
  rather than being absorbed.

Both in reset
  The shadow bank is cleared only while both domains are in reset, as at
  power-up, and only while ``hclk`` runs.

Crossings
---------

================================ ======================= ====================
signal                           from, to                scheme
================================ ======================= ====================
commit request toggle            ``hclk`` to ``clk``     synchronizer, 4 stages
read request toggle              ``hclk`` to ``clk``     synchronizer, 4 stages
commit and read acknowledge      ``clk`` to ``hclk``     synchronizer, 2 stages
                                                         and 2 delay stages
shadow bank, read address        ``hclk`` to ``clk``     qualified by request
read hold register               ``clk`` to ``hclk``     qualified by acknowledge
fabric reset state               ``hclk`` to ``clk``     reset synchronizer
sample reset state               ``clk`` to ``hclk``     synchronizer
================================ ======================= ====================

The bank is only ever copied through the handshake, and bank writes are held
while a commit is busy, so the copied word is stable. The acknowledges wait two
more ``hclk`` cycles after their synchronizer, because a sample-domain reset
clears the ``clk`` side's toggles at once while its reset state reaches
``hclk`` up to two edges later, and a pending read must end in ERROR then,
not with stale data. Crossing paths are
bounded by ``set_max_delay -ignore_clock_latency`` of 7.0 ns with
``set_false_path -hold``. No clock groups are declared.

Modes and test
--------------

In ``func`` both clocks run at their periods with ``test_mode`` and
``scan_en`` low. In ``shift`` both are driven at 40 ns with ``test_mode`` and
``scan_en`` high. Full scan uses eight chains on ``scan_in`` and
``scan_out``, stitched by location after global placement, with lengths
within 10% of each other, a lockup latch where a chain changes clock
domain, and no chain ending on a synchronizer's first stage. ``scan_out`` is
tied low in the RTL. ``A_MEN`` of every SRAM is low while ``scan_en`` is high.

Clock gates are ``sg13g2_slgcp_1`` behind ``cmb_clock_gate``, with the test
enable on ``scan_en`` and registered enables. Each lane has three: the ring
registers by lane enable, the tap line by lane enable and the shift edge, and
the weight bank by lane enable and an update or seed load at that edge, so
weights are clocked at most once a sample. Each enable is loaded a cycle
ahead of its edge. The weight-bank enable is also set for an idle copy that
a frame start in its own cycle withholds, and the weights then keep their
value on that edge.

Floorplan
---------

The outline is a rectangle at 1.6:1, long axis west to east. Its core area
is the standard-cell area of the netlist after scan replacement plus the
twelve SRAMs, divided by 0.51. The figures below are those of the frozen
netlist (run ``base``, see the run records). The outline was fixed at RTL
freeze and is given to the flow as a die size, so that the final drop is
placed in the same outline and pins.

============================== ==========================================
item                           value
============================== ==========================================
standard cells after scan      1,092,987 um2 (65,235 cells)
SRAMs                          12 x 416.64 x 118.78 um = 593,862 um2
core                           2,308.32 x 1,432.62 um (3,306,945 um2)
die                            2,328.48 x 1,455.30 um (1.600:1)
utilization at the floorplan   51.0 %
SRAM block                     843.36 um wide, two columns of six
channels A, B and C            233.31 um high
============================== ==========================================

Synthesis has since mapped the input cones of the weight accumulators and
of the weight banks' form stage in ABC runs of their own, for the fewest
levels, and the RTL has gained the register copies of each SRAM channel and
a frame-start decode in each weight bank. That gives 51.2 % in the same
outline (runs ``dup7`` and ``dup8``).

The SRAMs fill the west end as two columns of six, flush with the west,
north and south core edges, with 10 um between the columns and between
back-to-back macros. Lanes 2r and 2r + 1 share row r, counted from the north.
The macro above a channel is placed R0 and the one below it MX, so every pin
edge faces its channel. The channel height follows from the core height less
six macro heights and two 10 um gaps, shared by three channels. Each channel
holds the input stage, ring logic and read capture registers of its four
lanes, and their antenna pins sit at its west mouth, 17 pins a lane. Each
channel's copies of the write pointer, read slot and tap-line shift are
placed between its four SRAMs before global placement and held there, so
that the ring registers of its lanes stay in that channel.

East of the SRAMs the placer is left to pull the tap lines, weight banks, MAC
groups, combiner and LMS error towards their pins and each other. The
combined output leaves from the middle third of the east edge, the AHB-Lite
pins sit on the east half of the north edge, and clocks, resets and scan on
the east half of the south edge. Pins are on Metal3 on the west and east
edges and on Metal2 on the north and south edges.

The grid has Metal1 followpins, horizontal Metal5 straps of 1.6 um every
60.48 um, and vertical TopMetal1 straps of 3.0 um every 75.6 um, which are
also the supply pins. Each SRAM gets its own Metal5 straps of 2.0 um every
20 um across its Metal4 supply pins. The core grid keeps 4 um from the SRAMs
at their sides and 2 um above and below, so that the rails at the channel
edges keep their via stacks. TopMetal2 is not used, and signals
route on Metal1 to Metal5. The weight-bank region must stay below the
block's average density, because the final drop adds most of its logic
there. Placement therefore runs twice. The bins of 100 um in which
weight-bank cells hold most of the area after the first placement, and
their neighbours, are capped at a density of 0.40 by partial blockages for
the second, which starts from the first. The blockages are removed before
repair.

Each clock gets one tree, with no buffer driving more than Liberty's fanout
of 8. The registers and gates in each SRAM channel hang on a clock net of
that channel, driven from a buffer at its east mouth, so that no clock net
crosses an SRAM row. Each clock gate is moved onto the register nearest the centre of
the registers that it clocks before the tree is built, so that the tree
carries the clock to the gate and the gate drives only a local branch. The
tree builder allows for the delay of the gated branches, so a gate's clock
pin leads its registers by its branch's delay.
The SRAM clock pins are taken from an earlier tap of the tree, chosen for a
lead of 0.4 ns over the mean arrival at the lane's capture registers.

Automatic slip (final drop)
---------------------------

The final RTL drop adds automatic slip, which the base reserves (SLIP_EN and
the slip counts read 0). When a lane's outer-tap energy exceeds its inner
taps', its delay in force moves by one sample and its weights move by one tap
at the same pass start. The tap line must move with them, or several outputs
and updates are formed from misaligned samples:

* Delay up by one at pass m: the line does not shift at that pass start, and
  the weights become (w1, w2, w3, 0). The sample that pass m would read is
  already in T0.
* Delay down by one at pass m: the line shifts by two, taking the sample that
  the lower delay skipped from an extra read in a spare SRAM slot, and the
  weights become (0, w0, w1, w2).

The update due at that pass start is applied before the weights move. With
the line moved this way, T(j+2) before each later pass start again holds the
sample that formed weight j's term three passes earlier, so errors still in
the sign queue update the right weights. The delay in force is held within 0
to 511, and a slip that would leave that range is not made and sets a status
bit.

Units
-----

============================ =============================================
module                       function
============================ =============================================
``echinacea``                top level
``cmb_ant_in``               pin registers, frame start, overrun, lane miss
``cmb_sched``                frame steps, write pointer, pass start, idle detection
``cmb_ring``                 read offsets, lane counts, read capture
``cmb_ring_ram``             wrapper of ``RM_IHPSG13_1P_256x32_c2_bm_bist``
``cmb_tapline``              six taps with valid flags, one lane
``cmb_weight_bank``          four complex weights, update, seed load, one lane
``cmb_seed_rom``             seed table
``cmb_mac_array``            operand multiplexers and groups of ``cmb_cmac``
``cmb_cmac``                 one complex 8 x 10 multiplier, two stages
``cmb_combiner``             per-antenna and array sums, output
``cmb_lms_error``            error signs, sign queue, LFSR, broadcast
``cmb_ahb_regs``             AHB-Lite slave and shadow bank
``cmb_cdc``                  commit and read handshakes, copied configuration
``cmb_sync``                 synchronizer
``cmb_reset_sync``           reset synchronizer with test bypass
``cmb_clock_gate``           wrapper of ``sg13g2_slgcp_1``
``cmb_duplicate``            register copy that synthesis keeps apart
``cmb_frame_detect``         frame-start decode of one weight bank
============================ =============================================

RTL freeze
----------

The base RTL is frozen at commit ``5c2590b``, with the outline of the
floorplan table above. From there on, a change to ``rtl/`` needs a reason
from a report, a review or a failing test, and the coverage check runs in
CI. The freeze was first declared at ``b9bf1c4``. The routed timing of that
netlist then called for registered clock-gate enables (see the run record
of the clock-gate enables), which ``648af46`` adds in the same outline. The
sign-off of ``648af46`` then failed setup on sequencer registers that each
drove all twelve lanes, and ``57918c9`` adds a copy of each for every SRAM
channel and for the sign queue, registered rounding carries and the weight
bank's kept carry selects. Placement of that netlist then called for a
frame-start decode in each weight bank and for the register port's delay
read to take the write data after the register select, which ``5c2590b``
adds, again in the same outline (see the run record of the register
copies).
