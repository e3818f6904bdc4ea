SRAM bit-mask slew after the last route (run r6)
================================================

Run r6 is ``make signoff REVISION_THREADS=7 SIGNOFF_ARGS=--record`` from
empty build folders at 01b94f1, both revisions side by side at seven
threads each, started at 20:05. The stage figures are in the run table
(rows r6 and r6_slip).

Base
----

The base met setup after detailed routing (+0.033 ns, 0 violations), so
the ECO stage ran no round and the fix stage none. The shift-mode stage
found 29 shift-mode endpoints within 0.05 ns, put a delay cell ahead of
each and routed the block again along its guides; the stage does not time
``func`` afterwards. Sign-off (signoff 1.6d) passed slack (setup +0.068 ns
at slow, read from its ``timing/func/slow_1p08V_125C/setup.rpt``) and
failed electrical::

   FAIL  electrical   15 of 19 items passed
         fail slew/func/slow_1p08V_125C: 31 pins over; worst lane[7].ring.ram.macro/A_BM[0] 0.8154 ns (at most 0.5952)
         fail slew/func/typ_1p20V_25C: 5 pins over; worst lane[7].ring.ram.macro/A_BM[0] 0.494 ns (at most 0.476)

(and the same two lines in ``shift``). Of the 31 pins at slow, 25 are
``A_BM`` pins and 6 are ``A_DIN`` pins.

Cause
-----

Read with OpenROAD on sign-off's layout and slow extraction
(``report_net`` on the worst nets):

- ``A_BM`` is ``{16{write_high}, 16{write_low}}`` in each ring. The write
  halves of different lanes are equal logic, so flat synthesis gives them
  one net, and placement's fanout repair split that net into buffered
  groups by location, not by macro. The worst net, ``net56996``, is driven
  by one ``sg13g2_buf_1`` (``fanout57006`` at 301, 816 um) and reaches
  ``lane[5]`` ``A_BM[0..2]`` at y = 844 um and ``lane[7]`` ``A_BM[0]`` at
  y = 611 um, across an SRAM row, with three buffers and a diode: 0.097 pF,
  of which 0.077 pF is wire. ``net57080`` (``buf_1``, 0.094 pF) joins
  ``lane[10]`` ``A_BM[29..31]`` at x = 393 to 415 um with ``lane[11]``
  ``A_BM[16]`` at x = 674 um. Others share their ``buf_1`` with logic gates
  of the lane (``xnor2``, ``nor2``).
- Repair to the flow's SRAM pin limit (0.75 of the macro's) runs at
  placement, where these nets were within it on estimated wires, and in
  each ECO round. With timing met after routing, no ECO round ran, so no
  repair saw the routed wires. In run s5 two ECO rounds ran, each with
  ``repair_design``, and the worst ``A_DIN`` pin ended at 0.556 ns.
- The worst ``A_DIN`` pin, ``lane[9]`` ``A_DIN[29]`` (0.725 ns), is driven
  by an ``sg13g2_inv_1`` 120 um from the pin.

Sizing alone
------------

A trial on sign-off's final layout of the base, with its slow extraction
and the ``func`` SDC in one OpenROAD session (``replace_cell`` and the
timer only, no placement or routing): the 31 pins over the limit have 13
drivers, 7 ``sg13g2_buf_1`` and 6 ``sg13g2_inv_1``. With each replaced by
its ``_4`` size on the same wires, ``sta::max_slew_violation_count`` went
from 31 to 0. The larger cells were not legalized or routed to, and the
session's timing was not sign-off's (it read +0.213 ns setup where
sign-off read +0.068 ns), so the trial says only that the wires allow it.

What follows from it
--------------------

Slew at the SRAM pins has to be judged, and repaired, on the routed
database whether or not timing fails: either each ``A_BM`` group is driven
by its own buffer at its macro's pin edge, or the stage after the last
route sizes up the drivers of the pins over the flow's limit (sizing keeps
the nets, as the fix stage does). Neither was made in this run.

Final drop
----------

Placed -0.143 ns, after the tree -0.053 ns, globally routed -0.265 ns
without overflow, detailed route -0.346 ns on 29 endpoints with 0
violations, ECO round 1 -0.330 ns routed (kept as best). Round 2 was
running when this record was written; the rest of the final drop's run is
not in this record.
