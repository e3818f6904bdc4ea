Echinacea-CMB integration
=========================

``echinacea`` is the array combiner of the telemetry receiver, a hard block
in IHP SG13G2. It takes twelve antenna streams from the downconverter on the
sample clock ``clk`` (140 MHz), gives one combined sample to the demodulator
on the same clock, and is programmed through an AHB-Lite slave on the fabric
clock ``hclk`` (100 MHz). It contains twelve
``RM_IHPSG13_1P_256x32_c2_bm_bist`` SRAMs. The function is given in the
specification, and the ports and registers in the interface description.

Figures below come from run ``c1`` (``make signoff`` from an empty build
folder, commit f7fac79) unless another run is named.

Revisions
---------

Two revisions are delivered. Both have the top module ``echinacea``, the
same outline, the same pins and the same pin order, so the chip instantiates
one of them and can change to the other without a change to its floorplan or
its wiring.

================== ============================================================
revision           content
================== ============================================================
``echinacea``      base, the frozen RTL with the changes after freeze that
                   the specification lists in section RTL freeze
``echinacea_slip`` final drop, the base with automatic slip (specification,
                   section Automatic slip), placed in the base's floorplan
================== ============================================================

The ports are the same in both. The final drop adds SLIP_EN, SLIPMASK and
SLIPCOUNT (interface description, sections Registers and Slip registers), and
a SLIPCOUNT read takes wait states there, as a STATUS read does. The final
drop's sign-off holds its outline, pins and pin order to the base's
floorplan.

Views
-----

``make views`` writes the hand-off views of each revision into
``build/views/echinacea/`` and ``build/views/echinacea_slip/``, from the
routed database of that revision. The views are build output and are not
kept in the repository. REVISION below stands for ``echinacea`` or
``echinacea_slip``, and each view holds the cell ``echinacea``.

========= ========================== ==========================================
view      files                      content
========= ========================== ==========================================
GDS       ``REVISION.gds``           layout with the standard cells and SRAMs
                                     merged
abstract  ``REVISION.lef``           outline, pins, supply pins and
                                     obstructions
Liberty   ``REVISION_slow.lib``,     timing models at slow (1.08 V, 125 C),
          ``REVISION_typ.lib``,      typ (1.20 V, 25 C) and fast (1.32 V,
          ``REVISION_fast.lib``      -40 C)
netlist   ``REVISION.v``             final netlist, with the scan chains
                                     stitched
SPEF      ``REVISION_slow.spef``,    parasitics at each corner
          ``REVISION_typ.spef``,
          ``REVISION_fast.spef``
SDC       ``REVISION_func.sdc``,     block constraints of each mode
          ``REVISION_shift.sdc``
========= ========================== ==========================================

Each Liberty model is written in a session of its own, with only that
corner's libraries and parasitics loaded, because a session with several
corners takes the worst arc of all and the fast model would then hide hold
at the chip. The models are written from the functional constraints without
``set_driving_cell``, so their input arcs start from ideal transitions at
the pins and the chip times its drivers into them. The typical SPEF is
the nominal extraction, and the slow and fast ones scale its capacitance by
1.12 and 0.88, as sign-off does. The SDC files are written from the routed
database, so each port delay already refers to a register near the mean
clock arrival.

The abstract blocks the whole area of the block on each layer that the block
uses, so TopMetal2 is the only layer free for the chip's routing over it.

Outline and layers
------------------

============================== ===============================================
item                           value
============================== ===============================================
die                            2328.48 x 1455.30 um (1.600:1), long axis west
                               to east
core                           2308.32 x 1432.62 um
SRAMs                          west end, two columns of six
signal routing                 Metal1 to Metal5
power grid                     Metal1 rails, Metal5 and TopMetal1 straps
left to the chip               TopMetal2
============================== ===============================================

Pins
----

Pins are spread evenly on the routing tracks within their span, 0.3 um wide
and 1.0 um deep. They are on Metal3 (horizontal) on the west and east edges
and on Metal2 (vertical) on the north and south edges.

====== ================================================ ====== ============================ =====
edge   ports                                            layer  span                         pins
====== ================================================ ====== ============================ =====
west   ``ant_valid``, ``ant_i``, ``ant_q``              Metal3 three groups, one at the     204
                                                               mouth of each SRAM channel
east   ``comb_valid``, ``comb_i``, ``comb_q``           Metal3 middle third                 33
north  AHB-Lite slave                                   Metal2 east half                    86
south  ``clk``, ``rst_n``, ``hclk``, ``hresetn``,       Metal2 east half                    22
       ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
====== ================================================ ====== ============================ =====

On the west edge, antennas 0 to 3 enter at the northern channel (A), 4 to 7
at the middle one (B) and 8 to 11 at the southern one (C). Each lane has 17
pins. Going north, its ``ant_q`` bits come first in ascending order, then
its ``ant_i`` bits and its ``ant_valid`` bit. In each group the
lowest-numbered antenna is at the north end, as its SRAM is.

Pin order
~~~~~~~~~

The generated file ``doc/pin_order.csv`` gives the position of every pin and
is the reference for the neighbours. It is written by
``scripts/pin_order.tcl`` from the routed database and starts with a comment
line that names the block.

======== =================================================================
column   content
======== =================================================================
edge     ``north``, ``south``, ``east`` or ``west``
order    position along the edge from 1, west to east on the north and
         south edges and south to north on the east and west edges
port     port bit, as in the netlist
layer    pin layer
x_um     x of the pin's centre in um
y_um     y of the pin's centre in um
======== =================================================================

``make check-pin-order`` writes the same table from a database and compares
it with ``doc/pin_order.csv``. It fails on a missing or extra port, or on a
change of edge, order, layer or position. Both revisions are compared with
the same file.

Clocks
------

========= ========= ============ ============ ============ ============
clock     port      ``func``     ``shift``    setup        hold
                    period       period       uncertainty  uncertainty
========= ========= ============ ============ ============ ============
sample    ``clk``   7.142 ns     40 ns        0.21 ns      0.05 ns
fabric    ``hclk``  10.0 ns      40 ns        0.30 ns      0.05 ns
========= ========= ============ ============ ============ ============

Timing uses 5 % on-chip variation, early and late, on cells and nets. In
``func`` the two clocks are asynchronous and may come from unrelated
sources. No clock groups are declared. In ``shift`` both come from the
tester at 25 MHz, in phase from one source, and paths between them are timed
as within one clock. Hold between the domains is checked only on the scan
chains' crossings, because with ``scan_en`` high no functional input is
captured.

Input and output delays count from the mean clock arrival at the block's
registers, not from the clock pins. Run ``c1`` gave these arrivals.

=================================== ========= ========= =========
item, ``func``                      slow      typ       fast
=================================== ========= ========= =========
``clk`` mean arrival at registers   2.33 ns   1.48 ns   1.02 ns
``hclk`` mean arrival at registers  1.96 ns   1.25 ns   0.85 ns
``clk`` skew at port registers      0.20 ns   0.12 ns   0.08 ns
``hclk`` skew at port registers     0.14 ns   0.09 ns   0.06 ns
=================================== ========= ========= =========

Crossings
~~~~~~~~~

Every crossing between ``clk`` and ``hclk`` goes through a synchronizer or is
qualified by a synchronized handshake (specification, section Crossings).

==================================== ===================== ===================
signal                               from, to              scheme
==================================== ===================== ===================
commit and read request toggles      ``hclk`` to ``clk``   synchronizer, 4
                                                           stages
commit and read acknowledges         ``clk`` to ``hclk``   synchronizer, 2
                                                           stages and 2 delay
                                                           stages
shadow bank, read address            ``hclk`` to ``clk``   qualified by the
                                                           request
read hold register                   ``clk`` to ``hclk``   qualified by the
                                                           acknowledge
fabric reset state                   ``hclk`` to ``clk``   reset synchronizer
sample reset state                   ``clk`` to ``hclk``   synchronizer
==================================== ===================== ===================

The constraints bound each crossing instead of timing it against either
clock.

=============================================== ================================
path                                            bound in ``func``
=============================================== ================================
``clk`` to ``hclk`` and ``hclk`` to ``clk``     ``set_max_delay`` 7.0 ns without
                                                clock latency, hold not checked
``hresetn`` to ``clk`` registers                12.0 ns (the port's 5.0 ns input
                                                delay plus the 7.0 ns bound)
``rst_n`` to its flip-flops                     7.0 ns, hold not checked
=============================================== ================================

Resets
------

Both resets are active low. Assertion is asynchronous in both domains.

``rst_n`` resets the sample domain and is released through a two-stage
synchronizer on ``clk``. It must be held low for at least 4 ``clk`` cycles,
and ``hclk`` must run while ``rst_n`` is low.
The release may come at any time while ``clk`` runs, because the block
synchronizes it.

``hresetn`` resets the AHB-Lite slave. Its release must be synchronous to
``hclk``, as AHB-Lite requires of the fabric, and is timed as an ``hclk``
input with the register port's budget and recovery and removal checks. It
must be held low for at least 8 ``hclk`` cycles.

The shadow bank is cleared only while both domains are in reset and ``hclk``
runs. At power-up the chip must therefore hold both resets low together for
at least 8 ``hclk`` cycles with ``hclk`` running. After the release, software
waits until COMMIT reads SAMPLE_RESET = 0 and BUSY = 0 before it relies on
the copied configuration.

Sample-domain reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

The datapath, weights, sign queue, LFSR, status, write pointer, the ``clk``
side of the handshakes and the copied configuration are cleared, so all
lanes are disabled and the outputs go to 0. The antenna inputs are ignored
while the reset lasts. The ring contents are kept, and the lane counts keep
them out of the sum. The shadow bank is kept and stays writable with no wait
state. A commit written during the reset completes at once and sends
nothing, and a ``clk`` register read ends with an ERROR response.

When the ``hclk`` side sees the release, it commits the bank by itself, with
BUSY set and bank writes held with wait states until the acknowledge. The
``clk`` side ignores requests for ten cycles after its release.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

The AHB-Lite slave and the handshake registers of both domains are cleared.
The shadow bank, the copied configuration and the sample path keep running
as they were, so the combined output continues. A commit or read in flight
is dropped unless its copy is made by the first ``clk`` edge after
``hresetn`` falls (the second in the final drop). Software commits again
after the reset. An access in the first ``hclk`` cycle after the release is
served normally.

Port budgets
------------

These are the budgets that the block is signed off against. The input
delays are the time the chip may take outside the block, and the output
delays the time the chip needs outside it. A minimum of 0.0 ns means that
data at a port must not change before the block's mean clock arrival. Run
``c1`` met hold at the antenna inputs by only 0.026 ns at the fast corner
(``ant_valid[2]``), and run ``r8`` by 0.084 ns (from ``ant_in.i_pin[90]``
into lane 11's SRAM, the base's worst hold), so there is little margin to
give away there.

================ ============================== ==== ======== ============== ============== ================
group            ports                          dir  clock    ``func``       ``shift``      driver or load
                                                              max / min      max / min
================ ============================== ==== ======== ============== ============== ================
antenna streams  ``ant_valid``, ``ant_i``,      in   ``clk``  2.9 / 0.0 ns   10.0 / 0.0 ns  ``sg13g2_buf_4``
                 ``ant_q``
combined output  ``comb_valid``, ``comb_i``,    out  ``clk``  2.9 / 0.0 ns   10.0 / 0.0 ns  10 fF
                 ``comb_q``
register port    ``ahb_hsel``, ``ahb_haddr``,   in   ``hclk`` 5.0 / 0.0 ns   10.0 / 0.0 ns  ``sg13g2_buf_4``
                 ``ahb_htrans``,
                 ``ahb_hwrite``, ``ahb_hsize``,
                 ``ahb_hwdata``, ``ahb_hready``
register port    ``ahb_hrdata``,                out  ``hclk`` 5.0 / 0.0 ns   10.0 / 0.0 ns  25 fF
                 ``ahb_hreadyout``,
                 ``ahb_hresp``
fabric reset     ``hresetn``                    in   ``hclk`` 5.0 / 0.0 ns   10.0 / 0.0 ns  ``sg13g2_buf_4``
sample reset     ``rst_n``                      in   none     7.0 ns to its  10.0 / 0.0 ns  ``sg13g2_buf_4``
                                                              flip-flops     on ``clk``
scan             ``scan_in[0]``                 in   ``clk``  2.9 / 0.0 ns   10.0 / 0.0 ns  ``sg13g2_buf_4``
                                                                             on ``hclk``
scan             ``scan_in[7:1]``               in   ``clk``  2.9 / 0.0 ns   10.0 / 0.0 ns  ``sg13g2_buf_4``
scan             ``scan_out``                   out  ``clk``  2.9 / 0.0 ns   10.0 / 0.0 ns  10 fF
test controls    ``test_mode``, ``scan_en``     in   none     held at 0      held at 1,     ``sg13g2_buf_4``
                                                                             10.0 / 0.0 ns
                                                                             on ``clk``
clocks           ``clk``, ``hclk``              in            clock          clock          ``sg13g2_buf_4``
================ ============================== ==== ======== ============== ============== ================

The antenna budget of 2.9 ns assumes that the downconverter and the
demodulator abut the block. ``ant_valid`` also feeds the frame-start
registers of the weight banks ahead of a register, within the same budget
(specification, section Frames and passes). The register port's 5.0 ns
allows for the distance to the fabric.

Power
-----

The block has one supply, VDD, and one ground, VSS. The SRAMs' periphery
and array supplies (``VDD!`` and ``VDDARRAY!``) are both connected to VDD
inside the block.

The supply pins are the vertical TopMetal1 straps of the block's grid, 3.0 um
wide at a pitch of 75.6 um for each net, the first centred 20 um inside the
west core edge. In run ``c1`` these are 31 VSS and 30 VDD straps that
alternate at 37.8 um, starting with VSS, each over the whole die height.
TopMetal2 is not used by the block and is left to the chip's grid, which
reaches the straps through TopVia2. Below TopMetal1 the grid has horizontal
Metal5 straps of 1.6 um at a pitch of 60.48 um, Metal5 straps of 2.0 um at
20 um over each SRAM, and the Metal1 rails.

The specification's static IR-drop limit for the block is 3 % of the supply
on each rail. It is the block's share, and the chip's drop from its supply
to the straps adds to it. Sign-off (runs ``c1`` and ``r8``) computed the drop at 1.2 V with ideal
supplies over the whole length of each strap, so the figure holds only when
the chip's grid ties each strap along its length.

==================================== ================================= ==========
figure                               value                             run
==================================== ================================= ==========
static IR drop, VDD, base            0.124 % (1.49 mV)                 ``r8``
static IR drop, VSS, base            0.085 % (1.01 mV)                 ``r8``
static IR drop, VDD, final drop      0.33 % (3.94 mV)                  ``r8``
static IR drop, VSS, final drop      0.09 % (1.12 mV)                  ``r8``
power at the workload, base          146.7 mW                          ``r8``
power at the workload, final drop    155.0 mW                          ``r8``
==================================== ================================= ==========

The power is that of the testbench's workload run (twelve adapting lanes at
the full rate, 1,600 frames) in ``func`` at the typical corner. Its activity
comes from a simulation without cell delays, so glitch power is left out.

Test mode and scan
------------------

The block has full scan in eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``, stitched by location after global placement with lengths
within 10 % of each other. Run ``c1`` had eight chains of 1,182
flip-flops; in run ``r8`` the base has chains of 1,204 and 1,205 and the
final drop of 1,293 and 1,294.
Chain 0 starts with the ``hclk`` flip-flops and passes to ``clk`` through
one lockup latch (``sg13g2_dllrq_1``), which opens on the falling edge of the
launching clock. The other chains hold ``clk`` flip-flops only. No chain
ends on the first stage of a synchronizer.

The tester shifts at 25 MHz with ``clk`` and ``hclk`` in phase from one
source, ``test_mode`` high and ``scan_en`` high. ``test_mode`` bypasses the
sample-domain reset synchronizer, so the tester drives both resets directly.
``scan_en`` opens all clock gates and holds the SRAMs' ``A_MEN`` low, so the
rings are not accessed while the chains shift.

========================================== =================================== =====
figure, ``shift``                          value                               run
========================================== =================================== =====
worst setup, slow corner, base             +19.149 ns, from the lockup latch   ``r8``
worst hold, fast corner, base              +0.111 ns                           ``r8``
worst setup, slow corner, final drop       +19.209 ns                          ``r8``
worst hold, fast corner, final drop        +0.089 ns                           ``r8``
``make scan-shift`` on the final netlist   pass on all eight chains, both      ``r8``
========================================== =================================== =====

In use the chip must hold ``test_mode`` and ``scan_en`` low, which the
functional constraints assume. ``scan_in`` has no effect while ``scan_en``
is low and can be tied or driven by the chip's test logic. ``scan_out``
follows the last flip-flop of each chain during operation, so it toggles,
and should go only to the chip's test logic or be left open.

Capture cycles, the switching of ``scan_en`` and the SRAMs are not covered
by the scan shift simulation. The SRAMs' BIST inputs are tied off inside the
block and are not brought to ports. No test patterns or fault coverage have
been produced.

State and gaps
--------------

Neither revision is signed off. The newest clean run with a sign-off
verdict is ``r8`` (``make signoff`` of both revisions from empty build
folders at 57a93ae), whose figures are named above where they were read
again. ``r8`` failed the base on one check, the clock slew at the typical
corner at one register's clock pin (``combiner.frame_step[6]``, 155.22 ps
against 150 ps). Its setup (+0.115 ns), hold (+0.084 ns), SRAM pin slews
and the other checks passed. The final drop's sign-off in ``r8`` passed
every check that ended; its DRC did not end in that session. The tree
stage now buffers such clock pins. In the later clean runs ``r9`` and
``r10`` the final drop's global routing stayed over capacity along one
TopMetal1 strap's column, so the final drop was not laid out; the flow's
Metal3 adjustment was lowered for that afterwards, and no ``make signoff``
has run it (run record of the global route's overflow). The figures above
that name ``c1`` were not measured again on later runs, which are in the
run table.

The following are not characterized:

* power at the slow and fast corners, and dynamic IR drop,
* the skew that the chip may add between ``clk`` and ``hclk`` at the pins in
  ``shift``, beyond the hold margin above,
* the chip's share of the IR drop, which the specification does not give.
