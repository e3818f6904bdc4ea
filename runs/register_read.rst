Register port read copy (runs p2 and d1)
========================================

Run c1 ended with setup at -0.973 ns on 9 ``hclk`` endpoints, all of one
class::

   Startpoint: ahb_haddr[2] (input port clocked by hclk)
   Endpoint:   ahb_hrdata[0]$_DFFE_PN0P_

The register port answers a DELAY read with no wait state, so the address
decode, the register select and the response register share what is left of
the ``hclk`` cycle after the port's input budget of 5.0 ns. The DELAY
registers of the shadow bank also drive their ``clk``-side copies in the
SRAM channels, and the placer put them there. The read path therefore went
from the port at x 1,325 um to the select at x 146 um and back to the
response register at x 1,919 um.

Two fixes were tried. Commit bc9b297 held the whole shadow bank under the
port's pins through global placement (runs t1 and c2). ``hclk`` met at
placement (+0.016 and +0.040 ns), but the crossing nets from the bank to the
``clk``-side copies became long: t1 placed 78,968 cells against c1's 74,516,
and c2's global route had 125 overflowing gcells and read -1.106 ns on
``clk`` before repair. The bank's placement follows its larger load, which
is the ``clk`` side, so the register port should not read it.

Fix
---

Commit e1db624 gives the port a read copy of its own of the DELAY registers
(``cmb_duplicate_load``, 156 registers), loaded with the same write data and
cleared with the bank. The read select takes the copy, and the shadow bank is
placed freely again. The interface, the read-after-write behaviour and the
wait states are unchanged. The ``ahb`` bench run now reads each DELAY
register twice in consecutive transfers, because a copy whose output was
inverted toggled each cycle and passed a single read (mutant 12 of the
general draw). Bench, coverage (100 % of lines and branches) and mutants
(30 of 30, 19 of 20) pass on the new RTL, and on the final drop's patched
copy as well.

Results
-------

Run p2 is ``make place`` at e1db624 with four threads. The copy sits under
the port (x 1,323 to 1,857 um, y 1,338 to 1,440 um), and the worst ``hclk``
path is now the local decode and select, from the port to ``ahb_hrdata[19]``.

=========================== ============= ============= =============
placement (slow corner)     c1            t1            p2
=========================== ============= ============= =============
``clk`` WNS                 -0.145        -0.111        -0.063
``hclk`` WNS                -0.021        +0.016        +0.023
weight write                +0.538        +0.634        +0.575
weight-bank density         0.386 / 0.449 0.403 / 0.466 0.405 / 0.458
cells placed                74,516        78,968        76,213
utilization, own figure     51.2 %        51.2 %        51.6 %
=========================== ============= ============= =============

In run d1 (``make signoff`` at 6a2d9a7) the ``hclk`` class is gone:
``hclk`` setup was +0.010 ns at global route, +0.076 ns after detailed
routing and +0.107 ns at sign-off (func, slow), against -0.973 ns in c1. The
worst ``hclk`` path has 1.96 ns to spare at the typical corner. The
read copy raises the project's utilization figure from 51.2 % to 51.6 %,
which the floorplan check holds to 51 +-0.5 % and reports as failed
(51.61 %).
