Top placement 4: edge rows, port buffers, ties and the spine's chains
=====================================================================

The slices were to span the block's full height with no margin above or
below them, while every lane and bank port was to get a buffer. Both cannot
hold with the slice's abstract (85.848 x 125.000 um). It blocks M1 to M5
over the whole slice and M6 below y = 123 um, so a pin on its south edge
(bank port, scan, ``slice_id``) can only be reached from below the slice,
and a lane pin on its north edge only through the 31 M6 tracks of the
corridor, against 133 lane pins a slice. A slice placed at y = 0 leaves its
south pins joined to nothing but a port that abuts them, with no room for a
buffer or for the ties of ``slice_id``.

The die therefore keeps six rows below and six above the slices, with a
0.2 um gap between a strip and the slice so that the via stacks on the
strip's last rail stay off the slice pins. The slices stand at y = 1.920 um
(the common pitch of M4 and M6) and the die is 760.158 x 128.790 um. The
slices fill the height between the strips, and the floorplan check holds
the gap above and below each slice to the strip and one row.

Ports, ties and chains
----------------------

A buffer stands on every port that switches, 2,865 in all (BUFx2 on
inputs, BUFx4 on outputs), and 2,712 of them, those of the lane, bank and
scan ports of the slices, are placed fixed in the edge rows beside their
slice pin, taking the six rows in turn. The ports stay straight above or
below their slice pins. The clock ports get their buffer from the trunk and
the tree.

Each of the 128 tied slice pins (the 52 inward address-ring inputs of
slices 0 and 7 and every ``slice_id`` bit) gets its own tie, placed fixed at
the nearest free site: in the end channel at the pin's height, or in the
south rows under the pin. In placement 3 the 104 inward ties stood in a
cluster between y = 19 and 24 um, up to 100 um from their pins, and repair
put 133 buffers behind the 24 ``slice_id`` ties.

The spine's 3,642 flops are swapped for their scan twins after the
floorplan and stitched after a first global placement, by clock domain and
by band of the spine's height. ``clk`` has twelve chains of 299 or 300
flops on ``scan_in[128 +: 12]`` and ``reg_clk`` one of 49 on ``scan_in[140]``.
No chain ends on a flop whose D comes, through buffers, from a port or from
a register of the other domain. Every scan output is held at 0 by
``scan_en`` and then buffered.

.. list-table::
   :header-rows: 1

   * - figure
     - placement 3
     - placement 4
   * - die (um)
     - 737.910 x 127.304
     - 760.158 x 128.790
   * - slice y (um)
     - 1.152, no rows beside
     - 1.920, six rows below and above
   * - spine width (um), utilization planned
     - 30.780, 50%
     - 45.360, 40%
   * - ports with a buffer
     - 0
     - 2,865 (2,712 in the edge rows)
   * - tied slice pins with a tie of their own, beside the pin
     - 0 of 128
     - 128 of 128
   * - spine chains
     - none
     - 13

The spine was widened to 40% planned utilization, from 50%, because global
routing overflowed in it (175 tracks over, all within the spine). The
floorplan check passed on the floorplan and the placement.
