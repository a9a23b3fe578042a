Slice route 2: violations at the store buffer's pins
====================================================

The first detailed routes of the slice left violations at one place only,
the pin column of the store buffer (x = 55 to 60 um, y = 85 to 125 um), and
none at the skew buffer, which is its mirror image. Detailed routing
stopped after 4 rounds with 169 violations, so the layout did not close. The
router listed these kinds first, and others after them:

.. list-table:: Violations left after 4 rounds
   :header-rows: 1

   * - kind
     - layer
     - count
   * - Metal Spacing
     - M4
     - 58
   * - Lef58SpacingEndOfLine
     - M4
     - 43
   * - Short
     - M4
     - 28
   * - Lef58EolKeepOut
     - M4
     - 14
   * - Cut Spacing
     - V5
     - 6
   * - Cut Spacing
     - V4
     - 4

The extraction of the final report then stopped on 31 nets that touched
another net's metal. The SRAM's signal pins are M4 stubs 24 nm wide on its
edge, and its M4 supply rails start 24 nm behind them. The store buffer's read
data goes to registers south of the SRAM, so the router dropped a via onto
each pin and left along M5 over the SRAM, and the M4 enclosure of that via
came within 13 nm of a supply rail::

   Metal Spacing  net:_07423_ net:VDD  (56.627, 90.576) - (56.640, 90.624) on M4

The skew buffer's readers lie in the gap between the SRAMs, so its pins were
reached along M4 from the side that they face, and had no via on them.

Placing the SRAMs so that an M3 and an M5 track run through the pin column
was tried first, and moved the violations without removing them (348 left).
The fix is an M5 obstruction, 72 nm wide, over each SRAM's pin column, which
leaves the router only the M4 approach from the gap.

.. list-table:: Detailed routing, the same netlist
   :header-rows: 1

   * - pin columns
     - violations left
     - extraction
   * - as placed (store pins off the M5 tracks)
     - 169, all at the store buffer's pins
     - 31 nets touching others, stopped
   * - M3 and M5 tracks through the pins
     - 348, all at the store buffer's pins
     - not run
   * - M5 blocked over the pin columns
     - 0 (263 after the first pass, 2 after the second)
     - clean

In the record run detailed routing went from 5,775 violations in its first
pass to none in its sixth. The ECO stage on the routed database then added 617
hold cells, since the router's repair pads every end that meets hold by less
than its margin (0 ps here), and routed them incrementally, from 98 violations
in its first pass to none.
Antennas were checked after routing and after the ECO (ASAP7 has no antenna
rules, and none were found). Not done: metal density fill, which the kit's
rules for the slice do not ask for.
