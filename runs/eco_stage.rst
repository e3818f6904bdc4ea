ECO stage (trials e1)
=====================

The ECO stage repairs the routed database on its extraction and then routes
the whole block again. In run h1 the repair reached -0.029 ns on its own
figures and the second route gave -0.334 ns. A production ECO would keep the
routed nets and route only what changed. Three forms of that were tried on
run ``b0``'s routed database (folder ``build/e1``, route at -0.764 ns),
each after the same repair:

- Incremental global routing around the repair (``global_route
  -start_incremental`` after reading the database), with the parasitics of
  changed nets estimated from global routes: the estimator stopped at once::

     [ERROR RSZ-0074] Failed to build tree from global routes for pin
     '_85998_/Y' and net '_35404_' at grid (2185200, 406800): found route to
     1 pins, expected 2

- The same with placement estimates: the first setup pass stopped in the
  global router::

     [ERROR GRT-0703] No segment was found in the routing that connects to
     the pin position.

- No incremental global routing. The wires of the changed nets were
  destroyed and kept for all others. The router cannot read back the wire
  ends that it places off grid at SRAM and port pins (DRT-1010 on 1,417 nets
  in an earlier trial), so those nets were rerouted too, 3,083 nets in all.
  With new guides for every net, and again with new guides for those nets
  alone, the first pass of the detailed router stood at 163,509 violations
  at 30 % and 311,967 at 60 %, against none at that point in a whole-block
  route, and was stopped.

The cause of the third failure was not found. The routed wires read back
from the database are not accepted by the router as the surroundings of a
new route, which points at the router's reading of its own output rather
than at the repair.

The ECO stage therefore keeps routing the whole block after repair, and now
repeats repair and route for up to two rounds (``ECO_ROUNDS``), each round
repairing on the extraction of the last route, so that a second round
repairs what the first route took back. A whole-block route takes about 20
minutes at 8 threads on this machine.
