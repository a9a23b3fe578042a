Top routing 1: from 15,523 routing violations to none
=====================================================

The first routes of the top did not close. Four causes were found in turn,
each from the router's report of where its violations stood.

Buffers against crosstalk
-------------------------

At the first global route, repair put 8,973 buffers on 6,765 nets, nearly
all of them ring nets between two slices, 6,166 of them to sharpen the
edges of nets into the slices against crosstalk. No limit asks for this: the same nets meet every slew and capacitance limit
(``report_check_types`` on the global routes listed no violator). The
buffers stood in the channels' edge rows, so the ring wires, which run
straight from pin to pin, were pulled to the die's edges, and detailed
routing left 15,523 violations after its restart. The router's crosstalk
cures are now switched off for the top (the router's own setting, in the
tools folder).

The spine and the edge rows
---------------------------

Global routing overflowed by 175 to 380 tracks, all inside the spine
(x = 357 to 394 um), where the ring's wires cross between slices 3 and 4 on
M4 and M6, and later at the bank pins of slices 0 and 7. The spine was
widened to 40% planned utilization, the edge rows went from four to six,
the global router keeps more of each layer (an adjustment of 0.05 in place
of the platform's 0.25), and the M7 straps in the spine keep 3 um from its
edges, where ring wires that meet a strap's via stack on their track step
aside. A 0.2 um gap between the edge rows and the slices keeps the stacks on
the last rail off the slice pins, which the router had reported as shut in
by supply wires at y = 1.62 to 1.73 um.

The turns of the data ring
--------------------------

With the rest clean, 569 cut-spacing violations on V6 and 269 on V5 stayed
at the far edges of slices 0 and 7. Each outward output there has its
inward input one track above it on the same layer, and the router joined
the two by a via up, a one-track step and a via down. Two cuts on
neighbouring tracks are 32 nm apart on M6 (24 nm on M4), under the 34 nm
cut spacing, and metal may run only along its own tracks
(``RIGHTWAYONGRIDONLY``), so the plan's one-track jog cannot be drawn on
ASAP7. Each of the 1,520 turns is now drawn by script before routing, in
three legs: from the lower pin along its track to a column at least
0.15 um outside the slice, up or down to a free track at least two tracks
away, along it to a second column two tracks further out, and back to the
upper pin. The nets are left out of routing. A first version with the
columns on neighbouring tracks and 0.04 um from the slice still broke cut
spacing between the two columns and the spacing to the slice's obstruction
(wide metal, 72 nm).

.. list-table::
   :header-rows: 1

   * - step
     - overflow after global route (tracks)
     - routing violations left
   * - first route
     - 175 (spine)
     - 15,523 after a restart
   * - no crosstalk buffers, wider spine, six edge rows
     - 10
     - 2,869 (turns, south rows, spine edges)
   * - turns drawn beside the slices, gap under the edge rows
     - 7
     - 6,080 (every drawn turn, off-grid metal)
   * - turns in three legs on tracks
     - 7
     - 0

The top now routes in about a minute and a half with no violation, on the
slice's placement abstract and again on its routed abstract. Not checked
here: DRC and LVS of the merged GDS, which the sign-off run covers.
