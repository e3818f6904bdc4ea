First whole sign-off (route-trial)
==================================

Run ``route-trial`` took the netlist of commit 2c5c836 (the RTL before the
weight-update and gate-enable changes, with scan) from the placement that CI
made at 03e341c through the tree, global and detailed routing, the ECO stage
and GDS, and then ran ``signoff run signoff/echinacea.toml`` whole on it
(signoff 1.6d, ``-D out=build/be1``). The RTL is older than the frozen one,
so the function, equivalence and RTL-to-netlist items compare a netlist with
RTL that it was not made from. Every layout and timing class below is
nonetheless one that the frozen netlist's layout must also clear.

Flow
----

Detailed routing took 30 minutes on eight threads and ended with no
violation, and the antenna rounds after it left none. The ECO stage's first
two forms stopped in the resizer when it met the global routes of a routed
database (RSZ-0074, then GRT-0703). The form that ran repaired on extracted
parasitics with new nets estimated from placement, legalized only new and
resized cells and routed every net again::

   final | 13 | 300 | 290 | 0 | 117 | +0.2% | -0.471 | -62.8 | -36.1 | 224 | ...formed_carry[9]...
   wires removed for routing: 80469
   [INFO DRT-0199]   Number of violations = 0.

It wrote its database after extraction and ran no antenna round, which the
sign-off run showed (below). Both are fixed in the ECO script.

Sign-off
--------

================ ======== ==============================================================
check            verdict  figure and cause
================ ======== ==============================================================
lock, design,    pass
size, placement,
bench, grid,
corners,
coverage,
mutants, macros,
goals
lvs              pass     (its pending row is stale)
sdc, constrained pass     (stale pending rows)
exceptions,
power, ir        pass     129.2 mW, IR drop 0.23 % (2.7 mV)
structure,       pass     (stale pending rows)
crossings, equiv
gatesim          pass     (stale pending row)
rtl              open     3,312 registers differ: the netlist is of the older RTL
slack            fail     setup func slow -2.025 ns (lane[0] read slot to lane[8]
                          SRAM address, 1,021 endpoints); hold -0.050 ns at fast and
                          -0.026 ns at typical on one scan path (scan_in[4])
clocks           open     port skew 0.62 ns at the input registers (limit 0.5),
                          1.91 ns in shift at lane 8's capture registers; clock slew
                          496 ps at typical on 22 input-register pins (limit 150)
electrical       open     121 pins over slew at slow, worst SRAM A_BM and A_REN at
                          1.5 ns (Liberty 0.595); 23 drivers over 300 fF
antenna          open     48 nets (the ECO route had no antenna round)
routing          open     19,316 markers, nearly all minimum area on Metal2 to Metal4
                          (patches dropped by extraction before the write), 5 Metal2
                          spacing, 1 NS_Metal
drc              open     79,022, of which 79,012 minimum area (same cause); 5 M2.a and
                          5 M2.b at one place per channel (x 14.45, 115.36, 254.56,
                          542.08 um)
record           error    runs/signoff.csv does not exist yet
================ ======== ==============================================================

Diagnosis
---------

The setup figure and the two clock items point at the SRAM channels. The
late branches of the gated ring clocks (before the gate enables were
registered) and the detours of clock nets through the crowded channels put
lane 8's capture registers 1.9 ns after the mean arrival, and the same
channel holds the input registers whose clock pins see 496 ps of slew. The
electrical misses are SRAM inputs driven across a channel; the bit-mask nets
carry 16 macro pins and 16 antenna diodes each. In the frozen netlist's
placement (run ``base``) the region west of the SRAM block's east edge holds
11,714 cells (228,636 um2): rings, 971 tap-line cells, the input stage and
about 9,300 buffers and unnamed gates. Keeping the tap lines out of the
channels and sizing the drivers of the SRAM bit-mask and enable nets are the
next steps.

Not checked
-----------

The DRC deck checks the SRAMs as black boxes, and density was not checked
by it. The strict antenna deck of the kit was not run.
