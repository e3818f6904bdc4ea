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

The final drop's slip logic is estimated at about 39 flip-flops and 715
cells a lane, most of them in the weight-write path.

========================================== ========== =======
part, each lane                            flip-flops cells
========================================== ========== =======
delay in force, hold-off, pending slip,    23         175
COUNT and LIMIT
skipped sample and extra read address      16         50
double shift of the tap line               0          90
weight move, 144 bits three ways           0          400
total                                      39         715
========================================== ========== =======

The measure adds one unit to each of the three MAC groups, of about 50
flip-flops and 620 cells each, most of them in its four 6 x 6 squarers. The
register port adds about 38 flip-flops and 300 cells. In all the drop adds
about 660 flip-flops and 10,700 cells, or about 132,000 um2 after scan
replacement, which raises the utilization in the frozen outline from 51.2 %
to about 55.2 %. That is about 16 % more cells and 12 % more cell area than
the base, against the requirement's estimate of 8 %. The weight move and the
double shift account for most of the difference, and the slip cannot be made
without them. The slip constants are fixed, not registers, and the net slip
is held in 5 bits, to keep the drop small.

These figures are estimates, and the first synthesis of the final drop must
check them against the limit of 56 %. The 0.8 points left cover an error of
about 20 % in the drop's area, while the unit estimates of the base came out
40 to 60 % above the plan's. If the drop comes out over, the measure is cut
first: one unit then serves the three MAC groups in turn, so that each lane
is measured in every third pass, which saves about 1,100 cells (0.4 points).
An excess beyond that needs a change to the slip itself, which is reviewed
again before its RTL.

Frames and passes
-----------------

Every input is registered at the pin, and ``ant_valid`` also feeds each
weight bank's frame-start register (below). In each ``clk`` cycle the registered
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

Each weight bank holds its own copy of the frame start in a register
(``cmb_frame_detect``), because neither the decode above nor one register
can reach all twelve form stages in the cycle. The copy selects the bank's
form phase and gives the lane its commit strobe. It is loaded at the edge
that registers the valid bits, from the same decision made a cycle early:

* the ``ant_valid`` ports, masked by the lane enables that will be in force
  after that edge, including the result of a configuration copy on it, and
* no frame start in the current cycle, with the spacing counter at 1 or 0.

The lane enables are taken as a pending copy would leave them, whether or
not a frame start withholds it. A frame start also keeps the next cycle from
starting a frame, so the decision does not depend on it. Both the copies and
the pin registers are cleared by the sample-domain reset, so a copy equals
the decoded frame start in every cycle after reset. After a scan load in
shift mode they agree again only after a reset.

This makes ``ant_valid`` an exception to the pin registers, as the AHB-Lite
slave's address phase is, because it also feeds logic ahead of a register.
From the port to the twelve copies, which are placed next to their banks up
to about 1.5 mm from the west edge over routes of up to about 2.5 mm, the
path has 7.142 - 2.9 - 0.21 = 4.03 ns within the specification's input
budget. The registers are on the ungated ``clk`` branch, because the weight
bank's gate is closed at the edge that loads them.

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
lane's delay in force for that pass. In the base it is the lane's integer
delay, and in the final drop the integer delay plus the lane's net slip (see
Automatic slip). With D_a = 0 the pass reads the sample that its own frame
has just written.

Each lane counts the samples written since it was enabled (W_a, saturating at
511). A read is valid when D_a <= W_a, where D_a is the delay that the read
is made at and W_a counts the samples written before the current frame. A
valid read returns a sample that was written since the lane was enabled. An
invalid read enters the tap line with its valid flag low.

Tap line
--------

Each lane has a tap line of six samples T0 to T5, each with a valid flag.
At the start of pass m the line shifts by one: T0 takes the sample read for
pass m and Tj takes the old T(j-1). A slip moves it by none or two instead
(see Automatic slip). A disabled lane's line does not shift and its valid
flags are low.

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

Because only the sign is kept, scaling every weight by the same factor
leaves every error unchanged, so no value of G holds the weights at a level.
With L adapting lanes of equal signal and weights, E_a has the sign of
(G (L - 1) - 1024) y_a, so the weights grow until they saturate when
G (L - 1) exceeds 1024, by a margin that independent noise in each lane
raises, and decay toward zero otherwise. G is therefore chosen above
1024 / (L - 1) with that margin, so that the saturation limits set the
weights' level and the output shift scales the combined sample.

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
when no frame has started for 4N cycles, counted from edge 0 of the last
frame, so the copy lands at edge 4N + 2 or later. A copy at the start of
pass m applies from that edge on: pass m's filter, output and error use the
new values, while pass m's read and write, made earlier, and the update
committed at that edge use the old ones. A copy while idle applies to every later
frame. A new integer delay therefore moves the read from the next pass on.

Pipeline
--------

Edges are counted from edge 0, at which the frame's inputs are registered.
The frame-start decision is made in the cycle after edge 0, and each weight
bank's copy of it is registered at edge 0 from the ports.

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
``NUM_MACS``, and in the final drop across every slip, with the two
exceptions given below.

I/O latency
  The output of pass m reaches ``comb_valid`` exactly 18 cycles after the
  frame of sample m is registered, and T0 of lane a in pass m holds sample
  m - D_a, where D_a is the delay in force for the read of that pass.
  Sample k of antenna a therefore stands in T0 in pass k + D_a, whose
  output follows 18 cycles after frame k + D_a. At the full rate that is
  18 + N D_a cycles after sample k. In the final drop the delay
  in force is the programmed integer delay plus the net slip, and the 18
  cycles count from it. A slip made at pass start m, from a delay D, leaves
  one sample outside this rule:

  * After a slip down, sample m - D never stands in T0. It enters the filter
    at T1 in pass m.
  * After a slip up, sample m - 1 - D stands in T0 in both passes m - 1 and
    m.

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
at least 8 ``hclk`` cycles and ``rst_n`` for at least 4 ``clk`` cycles.
``hclk`` must run while ``rst_n`` is low. In ``test_mode`` the sample-domain
reset synchronizer is bypassed, so the tester drives both resets.

Sample-domain reset alone
  The datapath, weights, sign queue, LFSR, status, write pointer and the
  ``clk`` side of the handshakes are cleared, the copied configuration is
  cleared (every lane disabled) and the outputs go to 0. The ring contents
  are kept, and the lane counts keep them out of the sum. The shadow bank is
  kept and stays writable. On the ``hclk`` side, commit busy and the
  handshake are cleared while the sample domain is in reset; a commit
  written then completes at once without a request; a read of a ``clk``
  register, or one still pending when the reset is seen on ``hclk``, two
  ``hclk`` edges after ``rst_n`` falls, ends with an ERROR response. When
  the ``hclk`` side sees the release, it commits the bank by itself, with
  busy set and bank writes held until the acknowledge. The ``clk`` side
  ignores requests for ten cycles after its release, because a toggle that
  the ``hclk`` side cleared when it saw the reset can still be leaving the
  synchronizer then.

Fabric reset alone
  The AHB-Lite slave and the handshake registers of both sides are cleared.
  The shadow bank, the copied configuration and the whole sample path keep
  running as they were. A commit or read in flight is dropped unless its
  copy is made by the first ``clk`` edge after ``hresetn`` falls (the second
  in the final drop). Software commits again after the reset. On the
  ``clk`` side the request toggles pass two stages more than the fabric
  reset state. From the cycle the reset state is seen until four cycles
  after it ends, the ``clk`` side's copies of the request toggles are held
  at 0, where the reset leaves the ``hclk`` side's toggles, so the toggle
  cleared by the reset is never taken for a request, and a request made just
  after the reset waits rather than being absorbed.

Both in reset
  The shadow bank is cleared only while both domains are in reset, as at
  power-up, and only while ``hclk`` runs. An overlap of both resets of at
  least 8 ``hclk`` cycles with ``hclk`` running clears the bank. A shorter
  one may clear it or not.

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

The assertion of the fabric reset state is asynchronous to ``clk``, and one
register samples it; the request window, and in the final drop the lanes'
slip withdrawal, are decoded or loaded from that register alone, so they
agree on every ``clk`` edge.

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
registers by lane enable, the tap line by lane enable and the shift edge
(which a slip up withholds), and the weight bank by lane enable and an
update, a seed load or a slip at that edge, so weights are clocked at most
once a sample. Each enable is loaded a cycle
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
outline (runs ``dup7`` and ``dup8``). Each bank's decode has since become a
register loaded a cycle early, which leaves the figure at 51.2 %.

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

The final RTL drop, ``echinacea_slip``, lets each lane follow a delay that
drifts further than its filter can reach. When a lane's outer taps carry more
energy than its inner taps, its delay in force moves by one sample toward the
outer tap and its weights move by one tap the other way at the same pass
start. The lane's response is kept, and its largest weight returns to the
middle of the filter. The base reserves the registers (SLIP_EN and the slip
counts read 0). Slip is off after reset, and while no lane slips the final
drop behaves exactly as the base, apart from the last copy edge at a
fabric reset (section Clocks and resets). SLIP_EN, SLIPMASK and SLIPCOUNT
are given in the interface description.

Constants
~~~~~~~~~

The slip has four constants. They are fixed in the RTL, because registers
for them would add area to a drop that is already close to its utilization
limit.

=========== ========== ======================================================
constant    value      use
=========== ========== ======================================================
FLOOR       32         least energy of the largest tap for a call
MARGIN      16         amount by which the outer energy must exceed the inner
WINDOW      8          largest magnitude of the net slip, in samples
HOLDOFF     64         passes from a call to the earliest next call
=========== ========== ======================================================

A seed tap has an energy of 256 in the measure. FLOOR is an eighth of that,
so a lane whose weights stay below about 0.35 of a seed tap never slips,
because its delay cannot be judged from weights that small. MARGIN keeps a
flat or two-path response from slipping on the rounding of the squares.
WINDOW bounds how far a lane can move from its programmed delay. The slip is
meant to take up the drift that the delay model leaves between software
updates. A lane that needs more than a few samples has a fault in its model
or its signal, which software must see, and a window of 8 also keeps the net
slip to 5 bits. HOLDOFF covers the three passes of the sign queue and leaves
the moved weights time to adapt.

Delay in force
~~~~~~~~~~~~~~

The delay in force of lane a is

  D_a = INTEGER_a + S_a

where INTEGER_a is the copied integer delay and S_a is the lane's net slip,
the sum of the slips made since its delay was last set. A copy sets the
delay of lane a when it enables or disables the lane, carries its reload bit
or carries a write of its DELAY register. Setting the delay clears S_a,
cancels a pending slip and holds the lane off, and as in the base it moves
the read from the next pass on. Any other copy leaves S_a as it is. D_a
always lies within 0 to 511, and S_a within -WINDOW to WINDOW. The interface
description gives the sequence by which software changes the delay of a
slipping lane.

Measure
~~~~~~~

Each lane is measured once a pass, on the weights that the filter of that
pass uses, which are the weights after its pass start. The magnitude of the
rounded operand w10 (see Filter and array sum) of the I and of the Q part of
each weight is cut to its upper six bits:

  q = abs(w10) >> 4

q lies within 0 to 32, and is 32 only for w10 = -512. The energy of tap j and
the outer and inner energies are

  e_j = q_I^2 + q_Q^2,  0 to 2048 (12 bits)

  E_out = e_0 + e_3,  E_in = e_1 + e_2,  0 to 4096 (13 bits)

A slip is called for when all of the following hold:

* the largest e_j is at least FLOOR,
* E_out > E_in + MARGIN,
* e_0 differs from e_3.

It moves the delay down when e_0 > e_3 and up when e_3 > e_0. A largest
e_j equal to FLOOR passes, while E_out equal to E_in + MARGIN, or e_0 equal
to e_3, calls for nothing. Sums of squares give the same
energy at every carrier phase, apart from the rounding to six bits. The
measure is taken in the MAC array from the operands that it selects for the
filter, with one squarer for the I and one for the Q operand of each MAC
unit, so no lane keeps a copy of the rounding. Only one pass's weights are
used, because the weights are already the average that the LMS loop forms.

For weights shaped like the seed interpolators and scaled to between half
and the whole of the seed values, a slip is called for when the delay comes
within about 0.13 to 0.24 sample of an outer tap. After the slip the delay
lies about 1.8 samples from the other outer tap, so slipping back needs a
drift of about 1.6 samples.

Lane a is measured in pass m only when the configuration that the filter of
pass m uses has LANE_EN, ADAPT_EN, SLIP_EN and SLIPMASK bit a set, its taps
T0 to T5 are all valid after pass start m, and it is not held off.

A lane is held off in the HOLDOFF - 1 passes that follow a pass in which a
slip was called for, whether that slip is made, refused or cancelled, so
after a call in pass m the next can come in pass m + HOLDOFF at the
earliest. A copy that sets the delay holds the lane off in the same way from
the first pass whose filter uses it (pass p) to pass p + HOLDOFF - 1.

Timing
~~~~~~

A slip called for in pass m is made in pass m + 3.

======================= =====================================================
when                    step
======================= =====================================================
pass m                  measure, as the MAC array selects the operands of
                        pass m (edges 5 to 12)
frame m + 2, edge 3     slip down only: extra read of the skipped sample
frame m + 3, edge 2     read of pass m + 3 at the new delay
pass start m + 3        update, weights and tap line moved, NET and COUNT
                        changed, or LIMIT set for a refused slip
======================= =====================================================

The measure must reach its lane before edge 3 of frame m + 2, which comes at
least 2N + 3 edges after frame m. That leaves several cycles to form it and
to carry it from the MAC array to the lane, and it places the extra read one
pass ahead of the slip.

Moving the line and the weights
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At pass start m + 3 these steps are made in order:

1. The update due at that edge is applied from T2 to T5 before the line
   moves, as at every pass start.
2. The weights move by one tap. A slip up gives (w1, w2, w3, 0) and a slip
   down (0, w0, w1, w2), where each w is a complex 18-bit weight after step 1
   and 0 is zero in I and Q.
3. The tap line moves. On a slip up it does not shift, and the read of pass
   m + 3 is not used, because it returns the sample already in T0. On a slip
   down it shifts by two. T0 takes the read of pass m + 3, T1 the skipped
   sample and Tj the old T(j-2) for j = 2 to 5. The valid flags move in the
   same way, and the skipped sample's flag is set, because that sample is
   newer than T0, which was valid at the measure.
4. S_a and the lane's NET move by one, and its COUNT is raised by one.
5. A copy at that edge applies as in Configuration. A seed load replaces the
   moved weights.

The implementation may instead steer each slot's weight operand, sample and
sign from its neighbour (zeros for the new tap) a cycle before the pass
start, since the slip is known from pass m, and the weights come out the
same because every weight uses the same dither.

With the line moved this way, T(j+2) before each of the next three pass
starts holds the sample that formed the term of the moved weight j three
passes earlier. The signs of passes m + 1 and m + 2, formed before the
slip, therefore update the right weights. The new tap (w0 after a slip down,
w3 after a slip up) starts at zero and adapts from the sample beside it.

Let D be the delay in force before a slip down. The skipped sample is sample
m + 3 - D, at address r + 1, where r = p(m + 2) - D is the address that pass
m + 2 reads. The ring reads the word holding address r + 1 at edge 3 of frame
m + 2, the cycle after that pass's own read, and keeps the half that r + 1
selects until pass start m + 3. The tap line took the read of pass m + 2 at
edge 4 from the capture of edge 3, so the extra read does not disturb it, and
the read of pass m + 3 loads the capture register again. For every D from 1
to 511 the skipped sample was written at edge 1 of frame m + 3 - D, which is
frame m + 2 at the latest, before the extra read. Its address is not written
again until frame m + 515 - D, which is later than frame m + 2. A slip down
from D = 0 is refused, so it never needs an extra read.

The read of pass m + 3 is valid when the delay after the slip is at most
W_a, as for every read, and the lane's contribution and update are held at
zero, as in the base, until the taps that they use are valid. A slip never
makes a tap invalid. A slip down lowers the delay. At a slip up, W_a has
grown by three since the measure, at which T0 was valid, or has reached 511,
so it is at least the new delay.

A slip that would take the delay in force below 0 or above 511, or S_a
outside -WINDOW to WINDOW, is refused. At pass start m + 3 nothing moves,
S_a and COUNT stay as they are, and the lane's LIMIT bit is set.

Steering in the RTL
~~~~~~~~~~~~~~~~~~~

The final drop's RTL takes the steered form, moving each update unit's slot
select by one slot for the pass start of the slip. An idle copy that cancels
the slip on the edge before frame m + 3 starts withdraws the steering of the
first form phase, whose operands are formed in that cycle. The withdrawal
and the copy are planned from the same registered request window, so a
fabric reset at the copy edge drops both or neither.

Events around a slip
~~~~~~~~~~~~~~~~~~~~

A slip is pending from pass m until frame m + 3 starts.

================================ ==========================================
event                            outcome
================================ ==========================================
copy at pass start m + 3         The slip is made and counted, or refused
                                 with LIMIT set, first. Then the copy
                                 applies. A seed load replaces the moved
                                 weights, and a copy that sets the delay
                                 sets it to INTEGER.
copy while the slip is pending   The slip is cancelled. Nothing moves, and
(at pass start m + 1 or m + 2,   COUNT and LIMIT do not change. A copy that
or while idle) that sets the     sets the delay makes it INTEGER from the
delay or clears ADAPT_EN,        next read and holds the lane off again.
SLIP_EN or the lane's SLIPMASK
bit
copy that clears ADAPT_EN,       No lane that it concerns is measured from
SLIP_EN or a SLIPMASK bit        the first pass that uses it.
copy that sets SLIP_EN or a      The lanes that it concerns are measured
SLIPMASK bit                     from the first pass that uses it, unless
                                 they are held off.
lane enabled by a copy           Seeds load, S_a is 0 and W_a counts from
                                 0. The lane is held off for HOLDOFF passes
                                 and is measured only once T0 to T5 are
                                 valid.
lane held by its lane count      The lane is not measured. A pending slip
                                 cannot meet a held lane, because only a
                                 copy that sets the delay can make a tap
                                 invalid, and that copy cancels the slip.
sample-domain reset              Pending slips are dropped, and S_a,
                                 COUNT, LIMIT and the hold-offs are
                                 cleared. The lanes are disabled with the
                                 rest of the copied configuration.
fabric reset                     Slips go on. A SLIPCOUNT read in flight
                                 ends as a STATUS read does.
================================ ==========================================

Outputs around a slip
~~~~~~~~~~~~~~~~~~~~~

Passes before m + 3 are formed with the old delay and weights, and pass
m + 3 and later with the new ones. The output of pass m + 3 equals the
output that the lane would give without the slip, less the term of the
weight that the move drops (w3 T3 on a slip down and w0 T0 on a slip up,
with the weights after the update and the line as it would have been). No
combined sample is added, dropped or delayed, and the samples follow the
I/O latency of Fixed latencies with its two exceptions.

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
``cmb_duplicate_load``       loaded copy of a register bank, kept apart
``cmb_frame_detect``         frame-start register of one weight bank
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
copies). The routed sign-off of run ``h1`` then failed setup by -0.334 ns on
27 endpoints, all from the antenna valid pin registers through each weight
bank's frame-start decode into its form stage, where the decode, about
1.4 mm of wire and two adds shared one cycle. Commit ``8b6e017`` replaces each
bank's decode with a register loaded a cycle early from the ``ant_valid``
ports, so the form stage starts from a register next to it, and takes each
lane's commit strobe from the same register. The latencies are unchanged,
and the change stays in the same outline.

The routed sign-off of run ``c1`` (at ``f7fac79``) then failed setup by
-0.973 ns on 9 ``hclk`` endpoints, all in the register port's read of the
DELAY registers. Those registers are placed beside their ``clk``-side copies
in the SRAM channels, about 1.4 mm from the port, and the read had to reach
them and return within the port's input budget. The port now reads a copy
of the DELAY registers of its own (``cmb_duplicate_load``), loaded with the
same write data and cleared with the bank, so that the read stays beside
the port. The interface, its wait states and the latencies are unchanged,
for 156 registers more.

Run ``s3`` (``make signoff`` at ``ba36713``) then missed setup after
detailed routing by -0.315 ns from the sequencer's frame steps
(``frame_step[2]``) into the form stage of lane 4's weight bank, and the
final drop had failed its sign-off of run ``s2`` by -0.348 ns on the same
class. The frame start was already registered beside each bank, but the
two phases after it still came from the sequencer's shift register. Each
lane now counts those two phases in a two-bit copy loaded from its
frame-start register, so every phase select of the form stage starts from
a register beside it. A simulation assertion holds the copy equal to the
frame steps in every cycle. The interface, the latencies and the outline
are unchanged, for 24 registers more.
