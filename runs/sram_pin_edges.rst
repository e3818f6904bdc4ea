SRAM pin edges (runs b0, p1, p2)
================================

Run h1 left 20 ``A_DIN`` pins over the macro's 0.595 ns transition (worst
0.673 ns) and 9 ``A_DOUT`` pins over its 64 fF load (worst 78.5 fF). Run
``b0``, the same files on a new machine, shows the cause at placement. The
global placer put the capture registers toward the tap lines they feed, up to
345 um from their ``A_DOUT`` pins (median 82 um), and each data-input net,
which feeds bit b and bit b + 16 about 241 um apart, was driven from the
channel mouth, up to 655 um away.

Fix
---

``flow/place.tcl`` now finds, for every SRAM, the register on each
``A_DOUT`` net and the driver of each ``A_DIN`` net, and holds them in the
three rows along the pin edge through global placement: even capture bits in
the first row and odd bits in the second, each under its pin, and each
data-input driver in the third row midway between its two pins. They are
released before repair and legalization.

With only that change (run ``p1``) the drivers were left as ``sg13g2_inv_1``
cells at the end of a long net from the channel mouth, and their output
slew, driven by the slow input, was 0.755 ns at placement. Repair at
placement had used Liberty's 2.5 ns as its limit. Two further changes follow:

- placement repair now works to the flow's own 0.75 ns limit, as the later
  stages already did, and
- the flow reads the SRAM views with their pin transition and load limits at
  75 % (``SRAM_PIN_MARGIN``, a copy written in the build folder), so that
  routing after repair does not push the pins over the macro's own limits.
  Sign-off reads the views as they are.

On ``p1``'s placement, repair to 0.75 ns and the margin left 3 of 336
transition misses, the worst 0.460 ns against 0.446 ns, for 0.5 % more cell
area.

The floorplan check now fails a capture register more than 40 um from its
pin, or a data-input driver more than 150 um from either of its pins. On a
damaged copy with one capture register moved 200 um it fails with
``capture register lane\[11\].ring.capture\[5\]$_DFF_PN0_ stands 211.3 um
from lane\[11\].ring.ram.macro/A_DOUT[5]``, which ``make
check-floorplan-fails`` requires.

Results at placement
--------------------

=========================== ========= ========= ========= =========
figure                      b0        p1        p2        target
=========================== ========= ========= ========= =========
capture register, worst     345 um    36.7 um   in check  40 um
capture register, median    82 um     10.2 um
data-input driver, worst    655 um    140 um    in check  150 um
``clk`` WNS                 -0.206    -0.121    -0.054    -0.36 ns
``hclk`` WNS                +0.002    +0.013    -0.030    -0.50 ns
weight-write slack          +0.524    +0.543    +0.542    +0.5 ns
placed cells                77,015    77,863    77,993
=========================== ========= ========= ========= =========

The routed and signed-off figures of these pins are in the run that closes
the base (see ``runs.csv``).
