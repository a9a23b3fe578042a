Top placement 2: rows kept in the end channels
==============================================

The first placement of the synthesized top (12,372 cells) on the slice's
first abstract (67.392 x 125.000 um) trimmed the rows of every channel to the
bands above and below the slices' ring pins, the end channels included. That
left two rows at the bottom and nine at the top of each end channel, and none
beside the far-edge pins of slices 0 and 7, where the 52 address-ring inward
inputs of each far slice are tied to 0. The tie cells had no row near their pins. Detailed placement
carried them into the south island of the channel between slices 6 and 7,
67 um from the pins on the other side of slice 7, and the largest move was
140.1 um.

The rows stay trimmed only in channels between two slices, whose ring wires
must run straight past them. The end channels keep full rows, because a turn
there is a one-track jog within the 0.5 um row halo and never crosses a via
stack of the grid. The same netlist, abstract and settings then gave:

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - channel rows removed
     - 3,624
     - 2,718
   * - largest move in detailed placement (um)
     - 140.1
     - 34.3
   * - ties of the far slices' inward inputs
     - in the channel between slices 6 and 7 and in the end channels
     - in the end channels
   * - setup WNS and TNS (ps)
     - 0.00 and 0.00 (worst slack 29.11)
     - 0.00 and 0.00 (worst slack 29.89)

Hold, the clock tree and routing were not run. The slice abstract was replaced
by a wider one before the next run, so these two figures were not repeated on
it.
