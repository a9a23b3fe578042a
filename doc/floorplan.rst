Floorplan
=========

Pulpit-VLSU is a strip five times as wide as it is tall, between the lane
array to the north and the L2 banks to the south. Eight copies of the hardened
slice ``vlsu_slice`` stand in one row, four on each side of the spine, and
every slice spans the full height of the block. From west to east the row
holds slices 0 to 3, the spine and slices 4 to 7. Slices 0 to 3 are placed
mirrored about the y axis (MY) and slices 4 to 7 unmirrored (R0), so the edge
that faces the spine, called the near edge, carries the same pins in every
copy. The edge away from the spine is the far edge.

Coordinates of a slice below are in its own frame, as placed in R0: the near
edge is the west edge and the far edge the east edge. The sizes are a first
estimate from cell counts. The first synthesis replaces the cell area, and the
outline is frozen with the RTL.

Slice outline
-------------

The slice area is estimated from 21,000 cells and the two SRAMs. About 6,000
of the cells are flops: one register for each of the 1,737 ring bits that
cross the slice, the bank queue (24 entries of about 94 bits), the landing
buffer (8 entries of 74 bits), the command queue (16 entries of 38 bits), the
group table, the response buffer and the port registers. Each is counted as a
scan flop. The other cells are taken at 0.080 um², between a two-input NAND
(0.058 um²) and an AO22 (0.131 um²).

.. list-table:: Slice area
   :header-rows: 1

   * - item
     - count
     - area each (um²)
     - area (um²)
   * - scan flops, ``SDFHx1_ASAP7_75t_R`` (1.350 x 0.270 um)
     - 6,000
     - 0.3645
     - 2,187
   * - other cells
     - 15,000
     - 0.080
     - 1,200
   * - ``fakeregfile_128x64`` (8.36 x 33.60 um)
     - 2
     - 280.9
     - 562
   * - total
     -
     -
     - 3,949

The cells alone average 3,387 / 21,000 = 0.161 um². At 48% utilization the
core must hold 3,949 / 0.48 = 8,227 um². Rows are 0.270 um high and sites
0.054 um wide. Two rows (0.54 um) are kept free at the north and south edges,
so the core holds 458 rows, 123.66 um. The core width is then
8,227 / 123.66 = 66.53 um, which is 1,232 sites (66.528 um). With 0.432 um at
each side the outline is 67.39 um wide.

The width is rounded up to 67.416 um, an odd multiple of 24 nm. The M5 tracks
lie at 12 nm plus a multiple of 48 nm, so with this width a mirrored slice has
its M5 tracks at the same positions as an unmirrored one. Its north and south
pins then fall on the top's M5 tracks in both orientations, provided that every
slice origin is a multiple of 48 nm. The centre line (x = 33.708 um) is itself
an M5 track.

.. list-table:: Slice outline
   :header-rows: 1

   * - item
     - value
   * - outline
     - 67.416 x 125.000 um
   * - core
     - 66.528 x 123.660 um from (0.432, 0.540), 1,232 sites by 458 rows
   * - cells and SRAMs over the core
     - 3,949 / 8,227 = 48.0%

Block outline
-------------

Channels between neighbours are 4.008 um wide (at most 10 um allowed), and
2.016 um is left beyond slices 0 and 7 for the turns of the data ring. Both
are chosen so that every slice origin falls on a multiple of 48 nm: the slice
pitch is 67.416 + 4.008 = 71.424 um, which is 1,488 tracks of M5. The spine
takes the rest of a 625 um length:

   625 - 2 x 2.016 - 8 x 67.416 - 8 x 4.008 = 49.576 um

rounded down to 49.560 um, so that slice 4 lands on the same grid. The block is
624.984 x 125.000 um, a ratio of 5.0, and is symmetric about the spine's
centre line at x = 312.492 um.

.. list-table:: Placement in the block
   :header-rows: 1

   * - instance
     - lower-left x (um)
     - width (um)
     - orientation
   * - ``u_slice_0``
     - 2.016
     - 67.416
     - MY
   * - ``u_slice_1``
     - 73.440
     - 67.416
     - MY
   * - ``u_slice_2``
     - 144.864
     - 67.416
     - MY
   * - ``u_slice_3``
     - 216.288
     - 67.416
     - MY
   * - spine (flat)
     - 287.712
     - 49.560
     - R0
   * - ``u_slice_4``
     - 341.280
     - 67.416
     - R0
   * - ``u_slice_5``
     - 412.704
     - 67.416
     - R0
   * - ``u_slice_6``
     - 484.128
     - 67.416
     - R0
   * - ``u_slice_7``
     - 555.552
     - 67.416
     - R0

All slices are placed at y = 0 and are fixed before the top is placed.

The spine holds about 17,000 cells. Its two ring stops register 977 bits each,
and with the operation queue, hazard table, credit counters, address generator
and register unit it has about 3,500 flops. Estimated as for the slice, this
is 3,500 x 0.3645 + 13,500 x 0.080 = 2,356 um², 38% of the spine's
6,129 um² of core. The rest is left for the clock trunk and its replica path
(see Clocking) and for repeaters on the reset and ``scan_en`` nets.

The channels hold the straight ring wires between neighbours, the branch
buffers of the clock trunk and the top's power straps. Each turn margin holds
the 760 one-track jogs of the data-ring turn and the tie cells that hold the
52 inward inputs of the address ring inactive.

Ring hops
~~~~~~~~~

A ring register sits at the edge where its leg enters the slice and drives
straight across to the opposite edge. A hop therefore runs from one slice's
input edge, across the slice and a channel, to the input logic of the next.
The spine's stops sit in the middle of the spine.

.. list-table:: Hop lengths, register to next input edge
   :header-rows: 1

   * - hop
     - length (um)
   * - slice to slice
     - 67.416 + 4.008 = 71.4
   * - turn at slice 0 or 7
     - 67.416 plus a jog of under 4 um
   * - inward leg of slice 3 or 4 to a spine stop
     - 67.416 + 4.008 + 24.780 = 96.2
   * - spine stop to the outward leg of slice 3 or 4
     - 24.780 + 4.008 = 28.8

The long hop into the spine is the one that needs setup work, and the short
hop out of it the one that needs hold work.

Inside the slice
----------------

Both SRAMs sit side by side in the northern third, next to the lane port.
Their signal pins are all on one edge of the macro (M4, west edge in R0), and
the two are turned to face each other across a gap of about 10.8 um on the
slice's centre line. The gap keeps the clock, reset and ``scan_en`` pins clear,
and gives room for the hold buffers that the SRAM inputs need (the SRAM view
asks 50 ps of hold at every corner). The skew buffer is on the near side and
the store buffer on the far side.

.. list-table:: SRAM placement in the slice
   :header-rows: 1

   * - SRAM
     - lower-left (um)
     - orientation
     - pins face
   * - skew buffer
     - (19.926, 88.560)
     - MY
     - east
   * - store buffer
     - (39.096, 88.560)
     - R0
     - west

The x positions are on the site grid. The y position is a multiple of
2.16 um, so the macros sit on a row boundary and their M4 pins on M4 tracks.
The SRAMs span y = 88.56 to 122.16 um and keep a placement halo of 1.08 um
(four rows).

The outward-leg stop registers form a column along the near edge and the
inward-leg registers a column along the far edge, each register at the height
of its pins. The bank queue, the SEC-DED logic and the bank port registers
sit in the southern half near the bank pins. The landing buffer, the lane port
registers and the store-buffer control sit around the SRAMs below the lane
pins.

Pins
----

Every slice port is on the edge of its interface. The counts follow from
``vlsu_pkg``: an address-ring slot is 40 bits, so the outward leg carries
4 x 40 + 5 = 165 bits, the inward leg 4 x 13 = 52 status bits, and each leg of
the data ring 8 x 95 = 760 bits.

.. list-table:: Slice pins per edge
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
   * - west (near)
     - M4, M6
     - ``aring_outward_in`` 165, ``aring_inward_out`` 52,
       ``dring_outward_in`` 760, ``dring_inward_out`` 760
     - 1,737
   * - east (far)
     - M4, M6
     - ``aring_outward_out`` 165, ``aring_inward_in`` 52,
       ``dring_outward_out`` 760, ``dring_inward_in`` 760
     - 1,737
   * - north
     - M5
     - lane port 133 (``lane_load_*`` 67, ``lane_store_*`` 66), ``clk``,
       ``rst_n``, ``scan_en``
     - 136
   * - south
     - M5
     - bank port 174 (``bank_req_*`` 101, ``bank_rsp_*`` 73), ``scan_in`` 16,
       ``scan_out`` 16, ``slice_id`` 3
     - 209
   * - total
     -
     -
     - 3,819

Ring pins
~~~~~~~~~

A ring bit has the same y on the near and the far edge. Each data-ring bit of
the outward leg has its inward twin (the same bit of ``dring_inward_*``) one
track above it on the same layer, so neighbours are joined by straight wires
and the turn at slices 0 and 7 is a jog of one track. The address-ring bits
have no twins, since that ring does not turn.

.. list-table:: Tracks on a 125 um side edge
   :header-rows: 1

   * - layer
     - pitch
     - tracks
     - taken out
     - available
   * - M4
     - 48 nm
     - 2,604
     - 702 in the SRAMs' band (33.6 um of macro, and one track of spacing at
       each end)
     - 1,902
   * - M6
     - 64 nm
     - 1,953
     - 31 in the corridor, 168 under the 24 power straps (7 each)
     - 1,754
   * - total
     -
     - 4,557
     -
     - 3,656

The 1,737 ring pins of an edge use 47.5% of the available tracks. Because
every ring bit runs straight across the slice on the track of its pin, the
ring takes the same share of the M4 and M6 tracks through the whole slice,
and the slice's own logic routes in the rest and on the lower layers. This is
the main congestion risk of the slice.

Pins are placed by these rules:

* A data-ring pair, or an address-ring bit, takes the lowest free place on M4
  or M6, so consecutive groups alternate between the layers.
* At least one free track separates groups on the same layer.
* Within the SRAMs' band (y = 88.56 to 122.16 um) only M6 is used.
* No pin lies below y = 1 um or above y = 122 um.

At the closest spacing the 1,737 pins fill the edge up to y = 78.6 um (1,034
on M4 and 703 on M6). The pin script spreads them evenly between 1 and 122 um
so that the horizontal wiring is even across the height.

North and south pins
~~~~~~~~~~~~~~~~~~~~

The north and south edges each have 1,405 M5 tracks, of which the 24 M5 power
straps take 144. The 136 north pins and 209 south pins are centred on
the slice, at least two free tracks apart. The lane port's load pins lie on
the near side of the centre line and its store pins on the far side. ``clk``
sits on the centre line under the corridor, with ``rst_n`` and ``scan_en``
four tracks to either side. On the south edge the bank request pins lie on the
near side, the response pins on the far side, and the scan and ``slice_id``
pins at the ends of the group.

The top's lane and bank ports lie on the block's north and south edges
directly over the slice pins that they serve, at the same x. Because the slice
spans the full height, no top-level cell stands between such a port and its
slice pin.

Layers
------

.. list-table:: Routing layers
   :header-rows: 1

   * - level
     - signal routing
     - power
   * - slice
     - M1 to M6
     - M1, M2, M5 and M6, pins on M6
   * - top
     - M1 to M7
     - M1, M2, M5 to M9, pins on M9

M8 and M9 carry power only. Over a slice the top routes signals only on M7 and
on M6 within the corridor.

The corridor is a band 2 um high along the north edge of every slice
(y = 123 to 125 um) and of the spine, in which the slice has no M6 wire, pin or
strap. It carries the clock trunk, the synchronized core reset and ``scan_en``
(see Clocking). The slice's abstract leaves M6 open in the corridor. Cells may
be placed under it.

Power grid
----------

The slice's grid ends in M6 straps, which are its power pins. The top's grid
runs on M7, M8 and M9 and feeds every slice from M7 down to its M6 straps. In
the spine and the channels the top has a grid of the same kind as the slice's
below M7, with its M6 straps at the same heights as the slices', so the ring
wires that cross the channels on M6 never meet a strap.

.. list-table:: Power straps
   :header-rows: 1

   * - level
     - layer
     - direction
     - width (um)
     - spacing of VDD and VSS (um)
     - placement
   * - both
     - M1, M2
     - horizontal
     - 0.018
     - 0.27
     - on the cell rails of every row
   * - both
     - M5
     - vertical
     - 0.120
     - 2.70
     - at x = 2.658 + 2.70k um in a slice, k = 0 to 23, symmetric about
       its centre line
   * - both
     - M6
     - horizontal
     - 0.288
     - 5.12
     - VDD at y = 2.576 + 10.24k um, VSS at 7.696 + 10.24k, k = 0 to 11
   * - top
     - M7
     - vertical
     - 0.544
     - 5.12
     - over the whole block
   * - top
     - M8
     - horizontal
     - 1.000
     - 12.50
     - over the whole block
   * - top
     - M9
     - vertical
     - 1.600
     - 20.00
     - over the whole block, block pins

The SRAMs' supply pins are M4 rails across the whole macro. At least one M5
strap of each net crosses every SRAM and picks up its rails, so no separate
macro grid is needed. The widths and spacings above are a first plan, to be
adjusted after the first drop analysis.

IR drop
~~~~~~~

The specification's limit of 2.5% per rail is shared between the two levels,
since a slice cell sees the top's drop at its slice pins plus the slice's own.

.. list-table:: Static IR drop, each of VDD and VSS
   :header-rows: 1

   * - where
     - limit
     - at 0.70 V
   * - inside a slice, from its M6 pins
     - 1.0%
     - 7.0 mV
   * - at the top, anywhere (the spine's cells included)
     - 1.5%
     - 10.5 mV
   * - at the top, on every slice's M6 pins
     - 1.2%
     - 8.4 mV
   * - worst slice cell, 1.2% + 1.0%
     - 2.2%
     - 15.4 mV

The spine's cells hang from the same M7 to M9 grid as the slices, below their
own M1 to M6 straps. The grid itself is therefore held to 1.2% at the slice
pins, which leaves 0.3% for the spine's lower straps within the top's 1.5%.
The drop at the slice pins is read from the top's voltage file by the
project's own script.

Both levels are analysed with 1.5 mW added to every SRAM on top of the power
that its view gives. The kit's SRAM view alone already gives more than that
at full rate: it charges 1.345 pJ on each edge of each of the two clock pins,
which is 2 x 2 x 1.345 pJ x 1.067 GHz = 5.7 mW per SRAM before any access.
The analysis is therefore conservative. The SRAM view is a single typical
one, so every SRAM power figure is an estimate.

The top's analysis must carry each slice's full power on the top's workload,
its cells and both SRAMs, drawn at that slice's M6 pins. The slices' cell
current flows through M7 to M9 as well, and an analysis that leaves it out
understates the drop at the slice pins. No figure smaller than the slice's
own run may stand in for it.
