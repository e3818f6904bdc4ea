Echinacea-CMB interface
=======================

This is what is seen at the ports and registers of ``echinacea``. The
function behind them is in the specification.

Ports
-----

======================== ===== ====== ======= ==================================================
port                     dir   width  clock   function
======================== ===== ====== ======= ==================================================
``clk``                  in    1              sample clock, 140 MHz
``rst_n``                in    1              sample-domain reset, active low, asynchronous
``hclk``                 in    1              fabric clock, 100 MHz
``hresetn``              in    1      hclk    fabric reset, active low, released on ``hclk``
``ant_valid``            in    12     clk     sample valid, bit a for antenna a
``ant_i``                in    96     clk     I samples, antenna a in bits 8a+7 to 8a
``ant_q``                in    96     clk     Q samples, same order
``comb_valid``           out   1      clk     combined sample valid, one cycle
``comb_i``               out   16     clk     combined I, held between valid cycles
``comb_q``               out   16     clk     combined Q, held between valid cycles
``ahb_hsel``             in    1      hclk    slave select
``ahb_haddr``            in    12     hclk    byte address
``ahb_htrans``           in    2      hclk    transfer type
``ahb_hwrite``           in    1      hclk    write
``ahb_hsize``            in    3      hclk    transfer size, only 3'b010 is accepted
``ahb_hwdata``           in    32     hclk    write data
``ahb_hready``           in    1      hclk    previous transfer done
``ahb_hrdata``           out   32     hclk    read data
``ahb_hreadyout``        out   1      hclk    transfer done
``ahb_hresp``            out   1      hclk    ERROR response
``test_mode``            in    1              test mode, low in use
``scan_en``              in    1              scan shift enable, low in use
``scan_in``              in    8      clk     scan chain inputs
``scan_out``             out   8      clk     scan chain outputs, 0 until the chains are stitched
======================== ===== ====== ======= ==================================================

Samples are 8-bit two's complement. Every antenna input is registered at the
pin, and every output comes from a register. ``ant_valid`` also feeds the
frame-start decision ahead of a register in each weight bank, within the same
input budget. All outputs are 0 after reset, except ``ahb_hreadyout``,
which is 1.

Antenna streams
---------------

The downconverter drives ``ant_valid``, ``ant_i`` and ``ant_q`` on ``clk``.
A frame starts in a cycle when any enabled lane's valid is high and no frame
has started in the N - 1 cycles before (N = 8). The valid bits of the other
enabled lanes should be high in the same cycle; a lane whose bit is low gets a
zero sample and sets its lane-miss bit. Valids of enabled lanes that arrive
less than N cycles after a frame start are overruns: they are dropped and
counted. ``ant_*`` are ignored while the sample domain is in reset and for
disabled lanes.

Combined output
---------------

``comb_valid`` is high for one cycle exactly 18 cycles after the edge that
registered each frame's inputs. ``comb_i`` and ``comb_q`` change only in that
cycle.

AHB-Lite slave
--------------

The slave decodes 32-bit word accesses in a 4 KB space. ``ahb_haddr[1:0]``
must be 0.

=================================== ====================================================
transfer                            response
=================================== ====================================================
IDLE or BUSY, or ``ahb_hsel`` low   OKAY, no wait state
``ahb_hsize`` other than word       ERROR at any address
``ahb_haddr[1:0]`` not 0            ERROR at any address
local register read or write        OKAY, no wait state
write to INFO, STATUS, WEIGHT or    OKAY, no wait state, no effect (nothing is cleared)
SLIPCOUNT
bank write while commit busy        wait states until the acknowledge, then OKAY
COMMIT write while commit busy      wait states until the acknowledge, then OKAY
``clk`` register read               wait states until the word arrives, then OKAY
``clk`` register read while the     ERROR
sample domain is in reset, or still
pending when the reset is seen on
``hclk``
unmapped or reserved address        OKAY, reads 0, writes ignored
=================================== ====================================================

An ERROR response has no effect. It takes two cycles: ``ahb_hreadyout`` low
with ``ahb_hresp`` high, then both high. The response of a local access is
registered from the address phase, so ``ahb_hreadyout`` and ``ahb_hresp`` are
valid in the first data-phase cycle. A read that directly follows a write to the same register
returns the new value. ``ahb_hrdata`` is 0 outside a read's last data-phase
cycle.

A ``clk`` register read that is not answered within 64 ``hclk`` cycles does
not occur in use: with the stream stopped it completes within 40 ``hclk``
cycles, and with the stream running within 4N ``clk`` plus 12 ``hclk``
cycles.

Registers
---------

======== ============== ======= ======== ========================================
offset   name           access  domain   fields
======== ============== ======= ======== ========================================
0x000    CONTROL        RW      bank     [11:0] LANE_EN, [12] ADAPT_EN,
                                         [16] SLIP_EN (final drop, reserved
                                         and read as 0 in the base)
0x004    RELOAD         RW      bank     [11:0] reload seeds at the next commit
0x008    COMMIT         RW      hclk     write [0] = 1: commit the bank;
                                         read [0] BUSY, [1] SAMPLE_RESET
0x00C    INFO           RO      hclk     [4:0] NUM_MACS, [12:8] N
0x010    PARAM          RW      bank     [3:0] MU, [19:8] GAIN, [27:24] SHIFT
0x014    SLIPMASK       RW      bank     final drop only, unmapped in the base:
                                         [11:0] SLIP_LANE, bit a for antenna a
0x040    DELAY0..11     RW      bank     [8:0] INTEGER, [19:16] FRACTION;
         (+4 a)                          antenna a at 0x040 + 4a
0x080    STATUS         RC      clk      [11:0] LANE_MISS, [31:16] OVERRUN
0x0C0    SLIPCOUNT0..11 RO      hclk     base: reserved, reads 0 with no wait
         (+4 a)                          state
0x0C0    SLIPCOUNT0..11 RC      clk      final drop: [15:0] NET, [23:16] COUNT,
         (+4 a)                          [31] LIMIT, antenna a at 0x0C0 + 4a
0x400    WEIGHT         RO      clk      antenna a, tap j: I at 0x400 + 32a + 8j,
                                         Q at 0x404 + 32a + 8j, [17:0] sign-extended
======== ============== ======= ======== ========================================

Unlisted bits read 0 and ignore writes. Every register resets to 0; INFO
reads 0x0000_0806 with six MAC units. RC means clear on read: the read
returns the lane-miss bits and overrun count and clears them in the same
``clk`` cycle, and an event in that cycle counts toward the next read.
STATUS is copied and cleared just after a pass start, as a weight is, or
while idle.
Bank registers are cleared only while both domains are in reset. RELOAD is
cleared when the commit that carries it is acknowledged. SAMPLE_RESET reads 1
while the sample domain is in reset, as seen on ``hclk``. It falls at the same
``hclk`` edge at which BUSY rises for the automatic commit, so software that
waits for SAMPLE_RESET = 0 and BUSY = 0 sees the bank copied.

The final drop, ``echinacea_slip``, has the same ports and the same
registers except those marked final drop above.

Slip registers
--------------

Lane a is measured only while the copied configuration has SLIP_EN and
SLIPMASK bit a set, and only while the lane is enabled and adapts. A commit
that clears any of these cancels a pending slip of lane a, unless its copy
falls on the pass start at which that slip is made. SLIP_EN and SLIPMASK are
written to the shadow bank and applied by a commit like the rest of it, and
both reset to 0. How a slip is called for and made is given in the
specification's section on automatic slip.

In the final drop a write to DELAYa also marks lane a, and the next commit
sets the lane's delay as one that enables, disables or reloads the lane
does, whether or not INTEGER has changed. The delay in force then becomes
INTEGER and NET becomes 0, a pending slip of the lane is cancelled, and the
lane is held off. The mark is kept and cleared as RELOAD bit a is.

SLIPCOUNTa gives the slip state of antenna a.

======== ====== ==============================================================
field    bits   content
======== ====== ==============================================================
NET      15:0   net slip, the delay in force less INTEGER, within -8 to 8,
                two's complement sign-extended from bit 4
COUNT    23:16  slips made since the last read, saturating at 255
LIMIT    31     set when a slip has been refused since the last read, because
                it would have taken the delay in force outside 0 to 511 or
                NET outside -8 to 8
======== ====== ==============================================================

A read returns all three fields and clears COUNT and LIMIT. NET is not
changed by a read. It follows the slips and returns to 0 at every commit
that sets the lane's delay. Every field is 0 after a sample-domain reset, and
a fabric reset leaves them as they are.

In the final drop SLIPCOUNT is a ``clk`` register. A read waits for the word
through the read handshake, within the same limits as STATUS and WEIGHT, and
ends with ERROR while the sample domain is in reset. The word is copied just
after a pass start, as a weight is, or while idle. Slips and refusals take
effect at pass starts, so each is counted in at most one read. It is counted
in none when a fabric reset drops the read that cleared it.

To change the delay of a lane that may slip, software:

1. clears SLIPMASK bit a, or SLIP_EN for every lane, and commits,
2. waits for BUSY = 0 and reads SLIPCOUNTa, whose NET is then final,
3. writes the new delay to DELAYa, adding NET to INTEGER where the slips
   are to be kept,
4. sets the bit again and commits.

The first commit either cancels a pending slip or meets it at its pass
start, where the slip is made before the copy, and the lane is not measured
after it. The last commit sets the delay, so NET starts again from 0.

Commit
------

A write of 1 to COMMIT[0] sets BUSY and sends a request to the ``clk`` domain,
which copies the whole bank at the next pass start, or at once when no frame
has started for 4N cycles, counted from edge 0 of the last frame, so the copy
lands at edge 4N + 2 or later. The ``clk`` side then returns an acknowledge.
BUSY reads 1 until the acknowledge arrives, and clears within the bounds of a
``clk`` register read, counted from the COMMIT write. While BUSY is set,
writes to CONTROL, RELOAD, PARAM, DELAY, COMMIT and, in the final drop,
SLIPMASK wait with ``ahb_hreadyout`` low; reads do not.

Where requests meet
-------------------

======================================== =============================================
case                                     outcome
======================================== =============================================
bank write while a commit is busy        held with wait states until the acknowledge,
                                         then written; it is not part of that commit
commit while a commit is busy            held until the acknowledge, then a new commit
commit while the sample domain is in     completes at once with OKAY and sends nothing;
reset                                    BUSY stays 0
bank write while the sample domain is    accepted with no wait state
in reset
sample domain leaves reset               the ``hclk`` side commits the bank by itself:
                                         BUSY 1 and bank writes held until the copy
sample domain reset during a commit      BUSY clears; the commit is dropped, and the
                                         automatic commit after release copies the bank
``clk`` register read while the sample   ERROR
domain is in reset, or still pending
when the reset is seen on ``hclk``, two
``hclk`` edges after ``rst_n`` falls
fabric reset during a commit or read     BUSY clears; a commit or read is dropped
                                         unless its copy is made by the first
                                         ``clk`` edge after ``hresetn`` falls (the
                                         second in the final drop); bank and
                                         sample path unchanged; commit again
                                         afterwards
access in the first ``hclk`` cycle        served normally: the slave is released by
after ``hresetn`` is released            ``hresetn`` itself
commit request and pass start in the     the copy is made at a pass start and applies
same cycle                               to whole passes; which one (this or the next)
                                         is free
weight read and weight update in the     the read returns the weight after the update
same pass                                of that pass start
I and Q of one weight read in turn       each word is from some pass start; while the
                                         lane adapts the two may come from different
                                         passes
STATUS read and a lane miss or overrun   the event counts toward the next read
in the same cycle
SLIPCOUNT read and a slip or refusal     final drop: a read copied after that pass
at the same pass start                   start includes it
SLIPCOUNT read while the sample domain   ERROR in the final drop, 0 with no wait state
is in reset, or still pending when the   in the base
reset is seen on ``hclk``
fabric reset during a SLIPCOUNT read     final drop: the read is dropped. If its copy is
                                         made by the second ``clk`` edge after
                                         ``hresetn`` falls, COUNT and LIMIT are cleared
                                         and their values are lost.
weight read and a slip in the same pass  final drop: the read returns the weight after
                                         the update and the move of that pass start
commit that sets lane a's delay, or      final drop: the slip is not made or counted.
clears ADAPT_EN, SLIP_EN or SLIPMASK     A commit that sets the delay also makes NET 0.
bit a, while a slip of lane a is pending
commit at the pass start of a slip       final drop: the slip is made and counted, or
                                         refused with LIMIT set, then the copy applies
DELAYa write that leaves INTEGER as it   final drop: the next commit sets the delay and
is                                       makes NET 0
======================================== =============================================
