Top placement 3: the top on the slice's 84.9 um abstract
========================================================

The slice's abstract grew to 84.888 x 125.000 um (48% at its own floorplan),
and the top was placed on it with the synthesized top netlist (12,372 cells,
3,513 registers, 1,860.6 um² outside the slices) and the functional
constraints at the slow corner. The flow derives the sizes from those two
inputs:

* The spine's width is its cell area over the slice height at 50%, plus the
  0.5 um row halo on each side, rounded up to the site: 1,860.6 / (125 x 0.5)
  + 1.0 = 30.77 um, so 30.780 um.
* The die's width is 2 x 2 + 8 x 84.888 + 6 x 4 + 30.780 = 737.884 um,
  rounded up to 737.910 um.
* The slices stand 1.152 um above the die's edges, the first multiple of
  0.192 um (the common pitch of M4 and M6) at or above the 1 um pin margin, so
  the die is 127.304 um high and the outline 5.80 to 1.

Snapping each slice to the nearest origin that puts its pins on the top's
tracks gave these gaps from west to east, in um::

   2.016 | 4.008 | 3.960 | 4.008 | spine 30.792 | 4.008 | 4.008 | 4.008 | 1.998

All 8,136 M6, 5,760 M4 and 1,376 M5 signal pins of every slice, mirrored or
not, lie on the top's tracks. Rows in the six channels stay below 1.716 um and
above 123.516 um (2,712 row pieces removed); both supply nets passed the grid's
connectivity check.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS and TNS (ps)
     - 0.00 and 0.00, worst slack 30.85 (target -47 or better)
   * - shortest clock period by the placed paths (ps)
     - 907.1
   * - hold WNS, ideal clocks, before hold repair (ps)
     - -21.91, 586 endpoints
   * - cells outside the slices, taps left out
     - 12,849 (1,899.1 um²), 16.4% LVT, 7.8% SLVT
   * - spine utilization, cells and taps over its rows
     - 51.6%
   * - largest move in detailed placement (um)
     - 43.4

No path fails setup. The nearest ones, by cause:

* Logic depth in the address generator (30.9 to 36.7 ps of slack). Eight
  paths run from the stride multiples and the group base through 28 or 29
  gates of about 764 ps into the address-ring slot registers of the spine
  stops (``u_spine_west.g_aring[*].payload``, ``u_spine_east``), with 27 ps
  of wire over 30 um. Placement cannot win here.
* Port budget into the slices (57.2 ps). ``bank_req_ready`` spends its 470 ps
  input delay and the slice abstract's 379 ps setup, with no top logic.
* Issue control behind the range registers (59.2 ps).

Hold fails at ports whose minimum input delay is 0 and that reach a flop or a
slice pin directly (``seq_base`` into the operation queue, ``lane_store_data``
into the slices). Hold repair belongs to the clock-tree step.

Clock trunk
-----------

The trunk buffers (BUFx12f) were placed after global placement in the
channels' north rows and under the clock pin, as the plan lays out the tree.
The root sits 191 um from each first branch, each first branch 89 um from its
two pair buffers, and each pair buffer 44.5 um from its two slice clock pins,
equal within 1 um on every leaf. The spine's ring-stop registers were found through
at most three gates from the facing ring pins of slices 3 and 4, and their 81
plus 81 clock gates were moved to the copies of the pair buffers in the
channels beside slices 3 and 4. The other 513 clock sinks of the spine went to
their own branch.

.. list-table:: Estimated arrival of the clock, placement parasitics
   :header-rows: 1

   * - point
     - slow corner (ps)
     - fast corner (ps)
   * - inputs of the four pair buffers and the two ring-stop copies
     - 189.0 to 192.0
     - 115.9 to 119.2
   * - slice clock pins, on this abstract
     - 1,012.1 to 1,022.5
     - 836.4 to 846.8
   * - slice clock pins, with a 2 fF clock pin
     - 246.0 to 250.1
     - 147.0 to 151.1

The abstract comes from the slice's placement, so its clock pin carries every
flop of the slice (466 fF at the slow corner) and the pin figures on it say
nothing about the trunk. With a 2 fF pin, as a slice with its own tree will
present, the spread is 4.1 ps at both corners, inside 15 ps, but the latest
arrival misses the 220 ps budget by 30 ps. The root's 191 um wire is the largest
part, 47 ps with a slew of 144 to 167 ps at the first branch. A BUFx24 root
won 9 ps; a repeater halfway won nothing. A wider trunk wire on that segment
or a shorter path to the first branches is left to the clock-tree pass.

Not done in this pass: the tree below the ring-stop copies and the spine's
branch, the wire matching of the ring-stop leaves (their wire into the spine
is about 90 um against 44.5 um to a slice pin), the non-default rule that keeps
the trunk on M6 in the corridor, the reset and scan-enable routes in the
corridor, and scan stitching of the spine.

Also checked: a trial global route of this placement, outside the flow, ended
with 16 gcell edges over the adjusted capacity, all with free tracks, and
used 35% of M4, 38% of M6 and 1% of M7. The floorplan check passed on the
floorplan and the placement, and failed on a copy of the placed DEF with
slice 0 unmirrored, slice 5 moved 7 um east and one lane pin on the south
edge (682 faults, among them every port of the two moved slices). The early
sign-off run on the placed DEF passed lock, placement (taps, 12,849 of 12,849
cells), exceptions, constrained and sdc. Not run: the clock tree, hold repair,
detailed routing and IR drop. Timing at the fast corner was not looked at
beyond the trunk.
