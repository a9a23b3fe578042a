Floorplan
=========

Pulpit-VLSU is a strip 803.952 um wide and 128.790 um high, between the lane
array to the north and the L2 banks to the south. Eight copies of the hardened
slice ``vlsu_slice`` stand in one row, four on each side of the spine. From
west to east the row holds slices 0 to 3, the spine and slices 4 to 7. Slices
0 to 3 are placed mirrored about the y axis (MY) and slices 4 to 7 unmirrored
(R0), so the edge that faces the spine, called the near edge, carries the same
pins in every copy. The edge away from the spine is the far edge. The slices
stand between two strips of six cell rows along the block's south and north
edges, which hold the buffers of the block's ports and the ties of the slice
pins there.

Coordinates of a slice are given in its own frame, as placed in R0, where the
near edge is the west edge and the far edge the east edge. Block coordinates have
their origin at the block's lower-left corner. Every figure in this chapter is
measured on the final DEF of the layout that passed sign-off (run
``slice-signoff-3`` for the slice, ``top-signoff-1`` for the top) unless
another run is named. Run records are kept in ``runs/``.

Slice outline
-------------

The outline is sized from the netlist by the floorplan script. Every flop is
counted as its scan twin, a port buffer is added for every port but the clock,
and the core is made wide enough to hold cells and SRAMs at 48%. The core
starts two rows above the south edge and holds 458 rows (123.660 um). Its
width follows from the area, and the die is made an odd multiple of 24 nm
(half the M5 pitch) wide, so that the centre line (x = 45.660 um) is an M5
track and a mirrored slice keeps its M5 tracks where an unmirrored one has
them.

.. list-table:: Slice outline, record netlist (22,707 cells synthesized)
   :header-rows: 1

   * - item
     - value
   * - cells with scan flops and port buffers, at the floorplan
     - 4,805.4 um²
   * - ``fakeregfile_128x64`` (8.36 x 33.60 um), two
     - 561.8 um²
   * - outline
     - 91.320 x 125.000 um
   * - core
     - 90.450 x 123.660 um from (0.432, 0.540), 1,675 sites by 458 rows
   * - utilization at the floorplan
     - 48.0%
   * - cells after routing and the ECO stage, taps and fill left out
     - 34,786 cells, 5,426.8 um²
   * - taps
     - 1,946 cells, 56.7 um²
   * - utilization as built, cells, taps and SRAMs over the core
     - 6,045.3 / 11,185.0 = 54.0%

The built slice misses the specification's slice utilization of 48% by six
points. The outline is sized before the clock tree, hold repair and timing
repair, which add 621 um² of cells (clock buffers, 4,626 hold cells and the
buffers of repair). A slice sized for its final cell area would be about
103 um wide at 48%. The miss is listed in ``signoff/pending``.

The outline grew with the netlist through the runs:

.. list-table:: Slice width by run
   :header-rows: 1

   * - run
     - netlist
     - outline (um)
   * - first estimate of the plan
     - 21,000 cells, 3,949 um² with the SRAMs
     - 67.416 x 125.000
   * - ``slice-place-1``
     - 20,975 cells
     - 84.888 x 125.000
   * - ``slice-place-3``
     - 20,997 cells
     - 85.848 x 125.000
   * - ``slice-signoff-3``
     - 22,707 cells (command queue of 24 entries, holds on remote elements)
     - 91.320 x 125.000

Block outline
-------------

The top's floorplan script derives the block from the slice's abstract and
the top's synthesized netlist:

* The slices stand above six rows and a gap of 0.2 um, rounded up to the
  common pitch of M4 and M6 (0.192 um), so y = 1.920 um. Above them are the
  same gap and six rows, which gives 477 rows and a height of 128.790 um.
* The spine's width is its cell area with scan flops (2,217.6 um²) over the
  slice height at 40%, plus the 0.5 um row halo on each side, rounded up to
  the site (2,217.6 / (125 x 0.40) + 1.0 = 45.36 um).
* The die's width is 2 x 2.0 + 8 x 91.320 + 6 x 4.0 + 45.360 = 803.920 um,
  rounded up to the site, 803.952 um.

Each slice is then moved by up to 24 nm from its nominal place, so that
every pin of a mirrored or unmirrored slice falls on the top's tracks. This
gives the gaps below, from west to east, in um::

   2.016 | 4.008 | 3.960 | 4.008 | spine 45.384 | 4.008 | 4.008 | 4.008 | 1.992

.. list-table:: Placement in the block
   :header-rows: 1

   * - instance
     - lower-left (um)
     - width (um)
     - orientation
   * - ``u_slice_0``
     - (2.016, 1.920)
     - 91.320
     - MY
   * - ``u_slice_1``
     - (97.344, 1.920)
     - 91.320
     - MY
   * - ``u_slice_2``
     - (192.624, 1.920)
     - 91.320
     - MY
   * - ``u_slice_3``
     - (287.952, 1.920)
     - 91.320
     - MY
   * - spine (flat)
     - (379.272, 0)
     - 45.384
     - R0
   * - ``u_slice_4``
     - (424.656, 1.920)
     - 91.320
     - R0
   * - ``u_slice_5``
     - (519.984, 1.920)
     - 91.320
     - R0
   * - ``u_slice_6``
     - (615.312, 1.920)
     - 91.320
     - R0
   * - ``u_slice_7``
     - (710.640, 1.920)
     - 91.320
     - R0

The slices are placed before the top's cells and are fixed. Channels between
neighbouring slices are 4.008 um wide, and 3.960 um between slices 1 and 2,
against the specification's limit of 10 um. The spine fills the whole gap
between slices 3 and 4, so there is no channel on either side of it.

The block's ratio is 6.24 to 1, against the specification's "about 5:1". The
height is fixed by the slice (125 um) and the edge rows (3.79 um), and the
width by eight slices that came out 35% wider than the plan's first estimate.

Departures from the plan
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - as built
     - reason, run
   * - block outline
     - 625 x 125 um
     - 803.952 x 128.790 um
     - wider slices and the edge rows
   * - slice outline
     - 67.416 x 125.000 um
     - 91.320 x 125.000 um
     - the netlist holds more cell area than the estimate (``slice-place-1``,
       ``slice-signoff-3``)
   * - slice utilization
     - 48%
     - 54.0%
     - the outline is sized before the clock tree and repair
       (``slice-signoff-3``)
   * - slice height
     - the full height of the block
     - 125 um, with 1.920 um below and 1.870 um above
     - the slice abstract blocks M1 to M5 over the whole slice and M6 below
       y = 123 um, so a south pin can only be reached from below the slice and
       a lane pin only through the 31 M6 tracks of the corridor, against 133
       lane pins. A slice at the die's edge leaves no room for the port
       buffers and the ``slice_id`` ties (``top-place-4``).
   * - spine
     - 49.560 um, about 38% full
     - 45.384 um, 40% at the floorplan, 45.8% as built
     - sized from the synthesized netlist, widened from 50% after global
       routing overflowed inside the spine (``top-place-4``,
       ``top-route-1``)
   * - data-ring turn
     - a one-track jog
     - three legs drawn beside the slice
     - two cuts on neighbouring tracks break the cut spacing
       (``top-route-1``)
   * - SRAMs
     - 10.8 um apart
     - 21.718 um apart
     - the logic at the SRAMs' pins did not fit between them
       (``slice-route-1``)

Edge rows
~~~~~~~~~

Six rows (1.620 um) run along the whole south edge and six along the whole
north edge. The slices stand 0.300 um above the south strip and 0.250 um below
the north strip. The gap keeps the via stacks on the strip's last rail off the
slice pins, which the router had found shut in by supply wires. A row that
used to stand in the south gap, beside the slices, is no longer made, because
its upper rail reached the grid through no stack and showed a drop of 2.08%
(``top-signoff-1``).

Every port of the block that switches gets a buffer, ``BUFx2_ASAP7_75t_R`` on
an input and ``BUFx4_ASAP7_75t_R`` on an output. The buffers of the lane, bank
and scan ports of the slices are placed fixed in the edge rows beside their
slice pin, and the port stays straight above or below the pin.

.. list-table:: Edge rows
   :header-rows: 1

   * - strip
     - y (um)
     - contents
     - cell area, fill
   * - south
     - 0 to 1.620
     - 1,659 port buffers, the 24 ties of ``slice_id``, 66 hold buffers and
       some of the spine's own logic
     - 187.8 um², 14.4%
   * - north
     - 127.170 to 128.790
     - 1,070 port buffers, the repeaters of the core reset and ``scan_en``,
       18 hold buffers
     - 97.6 um², 7.5%

The 2,712 buffers of the slices' ports all stand in the edge rows. The block
has 2,878 port buffers in all, and those of the spine's own ports stand in the
spine or in the edge rows next to it.

Spine and channels
~~~~~~~~~~~~~~~~~~

The spine's rows span x = 379.782 to 424.116 um and the height from the south
strip to the north strip (y = 1.620 to 127.170 um). It holds 16,614 cells
(2,516.1 um², 2,646 of them hold buffers) and 1,163 taps, 45.8% of its rows.
The floorplan check reads 41.8% after placement. The spine's 3,643 flops
include the two ring stops, whose registers spread over the whole width of
the spine.

A channel between two slices keeps rows only below the slices' ring pins
(y = 1.620 to 2.430 um, three rows) and above them (y = 124.470 to
127.170 um, ten rows), so that the ring wires run straight across it. The
upper rows hold the pair buffers of the clock trunk (Clocking), the
ring-stop copies and their delay buffers in the channels beside the spine,
and 36 buffers that repair put on ring bits. The pins of those bits lie at
y = 85.6 to 88.4 um, just below the SRAMs, so each of them leaves its straight
track for about 37 um to reach its buffer. The rest is decap.

The end channels keep full rows. Each holds the 52 ties of the inward
address-ring inputs of its far slice, fixed at the pin's height, and the 760
drawn turns of the data ring.

Ring hops
~~~~~~~~~

A ring register sits at the edge where its leg enters the slice and drives
straight across to the opposite edge. A hop therefore runs from one slice's
input edge, across the slice and a channel, to the input logic of the next.

.. list-table:: Hop lengths, register to the next input edge
   :header-rows: 1

   * - hop
     - length (um)
   * - slice to slice
     - 91.320 + 4.008 = 95.3 (95.28 between slices 1 and 2)
   * - turn at slice 0 or 7
     - 91.320, plus a turn that reaches 0.28 to 1.10 um outside the slice
   * - inward leg of slice 3 or 4 to a spine stop
     - 91.320 plus up to 45.4
   * - spine stop to the outward leg of slice 3 or 4
     - up to 45.4

The long hop into the spine is the one that needs setup work, and the short
hop out of it the one that needs hold work. Every hop was last timed flat on
an earlier top layout, where each met setup and hold. The flat run on the
final top is listed in ``signoff/pending``.

Data-ring turns
~~~~~~~~~~~~~~~

At the far edges of slices 0 and 7 each outward output has its inward input
one track above it, on the same layer. ASAP7 lets metal run only along its
own tracks, and two cuts on neighbouring tracks (32 nm apart on M6, 24 nm on
M4) break the 34 nm cut spacing, so the plan's one-track jog cannot be drawn.
A script draws each of the 1,520 turns before routing, in three legs: from
the lower pin along its track to a column at least 0.15 um outside the slice,
to a free track at least two tracks away, along it to a second column two
tracks further out, and back to the upper pin. Each turn has four cuts. The
turns stay special wires while the router runs and become plain wires before
extraction.

.. list-table:: Turns, per far slice
   :header-rows: 1

   * - layer
     - turns
     - reach outside the slice (um)
   * - M4, cuts on V4
     - 405
     - 0.28 to 0.85
   * - M6, cuts on V6
     - 355
     - 0.30 to 1.10

Inside the slice
----------------

Both SRAMs sit in the northern third, next to the lane port, with their pins
facing each other across the centre line. The skew buffer is on the near side
and the store buffer on the far side.

.. list-table:: SRAM placement in the slice
   :header-rows: 1

   * - SRAM
     - lower-left (um)
     - orientation
     - pins face
   * - skew buffer
     - (26.514, 88.560)
     - MY
     - east
   * - store buffer
     - (56.592, 88.560)
     - R0
     - west

The SRAMs span y = 88.56 to 122.16 um, keep a halo of 1.08 um and stand
21.718 um apart. The y position is a multiple of both the row height and the
M4 pitch, so their M4 pins lie on M4 tracks, and each x is the nearest site
(from a nominal gap of 21.6 um) at which an M3 and an M5 track run through the
pin column. Three measures keep the area round the SRAMs routable:

* The gap holds the landing buffer, the lane port registers and the logic
  that writes and reads both SRAMs. At 10.8 um that logic spread behind the
  SRAMs, and every one of its nets crossed an SRAM on M6 (``slice-route-1``).
* A partial placement blockage (at most 30% full) covers each SRAM's back
  during global placement only.
* M5 is blocked over each SRAM's pin column (72 nm wide), so the pins are
  reached on M4 from the side that they face. A via dropped onto a pin came
  within 13 nm of the SRAM's M4 supply rail (``slice-route-2``).

The 925 outward-leg stop registers stand in a band along the near edge
(x = 0.432 to 5.886 um) and the 812 inward-leg registers in a band along the
far edge (x = 86.076 to 90.882 um). Each band is as wide as its registers'
area at half fill. Without them the placer drew each register towards the
far end of its wire (``slice-place-1``, ``slice-place-2``).

Pins
----

Every slice port is on the edge of its interface. An address-ring slot is 40
bits, so the outward leg carries 4 x 40 + 5 = 165 bits, the inward leg
4 x 13 = 52 status bits, and each leg of the data ring 8 x 95 = 760 bits.

.. list-table:: Slice pins per edge
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
   * - west (near)
     - M4 934, M6 803
     - ``aring_outward_in`` 165, ``aring_inward_out`` 52,
       ``dring_outward_in`` 760, ``dring_inward_out`` 760
     - 1,737
   * - east (far)
     - M4 934, M6 803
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
the outward leg has its inward twin one track above it on the same layer. The
address-ring bits have no twins, since that ring does not turn. A data-ring
pair or an address-ring bit forms a group, 977 groups in all.

Groups are spaced by a count of tracks of their own layer, so that M4, with its
finer pitch (48 nm), takes more groups per micron than M6 (64 nm). M4 and M6
sites alternate. M4 is used only below the SRAMs, which cover it across the
slice, and M6 only below the corridor. Over the SRAMs M6 is the only horizontal
layer left to the slice's own wiring, so the groups there are three times as
sparse (``slice-place-3``, ``slice-route-1``).

.. list-table:: Ring pins on one side edge
   :header-rows: 1

   * - band
     - layer
     - pins
     - spacing
   * - y = 1.07 to 88.38 um
     - M4
     - 934
     - one group every 3.44 tracks (0.165 um)
   * - y = 1.23 to 88.56 um
     - M6
     - 701
     - one group every 3.44 tracks (0.220 um)
   * - y = 88.56 to 121.81 um (SRAMs)
     - M6
     - 102
     - three times as wide
   * - total
     -
     - 1,737
     -

Every ring bit runs straight across the slice on the track of its pin, so
the ring takes its share of the M4 and M6 tracks through the whole slice, and
the slice's own logic routes in the rest and on the lower layers. The trial
global route of the record run still overflows by 76 tracks, on the inner
edge of the west ring band, which detailed routing clears
(``slice-route-1``).

North and south pins
~~~~~~~~~~~~~~~~~~~~

The north and south pins are centred on the slice, at least three M5 tracks
(0.144 um) apart and filled outwards from the centre line. ``clk`` sits on the
centre line (x = 45.660 um), with ``rst_n`` and ``scan_en`` four tracks to
either side. The lane port's load pins lie on the near side of the centre line
and its store pins on the far side, 136 pins from x = 35.340 to 55.836 um. On
the south edge the bank request pins and ``scan_in`` lie on the near side, the
response pins, ``slice_id`` and ``scan_out`` on the far side, 209 pins from
x = 25.260 to 60.396 um.

The top's lane and bank ports lie on the block's north and south edges,
directly over or under the slice pins that they serve, at the same x and on
M5. Each is joined to its slice pin through its port buffer in the edge rows,
over 1.87 um (north) or 1.92 um (south).

Layers
------

.. list-table:: Routing layers
   :header-rows: 1

   * - level
     - signal routing
     - power
   * - slice
     - M2 to M6
     - M1, M2, M5 and M6, pins on M6
   * - top
     - M2 to M7
     - M1, M2, M3 (end channels), M7, M8 and M9, pins on M9

M8 and M9 carry power only. The slice's abstract blocks M1 to M5 over the whole
slice and M6 below y = 123.0 um, so over a slice the top can route signals
only on M7 and on M6 within the corridor. As built, the top's wiring over the
slices is 640 um of M6 in the corridor and 7 um of M7.

The corridor is the band along the north edge of every slice (y = 123.0 to
125.0 um, 31 M6 tracks) in which the slice has no M6 wire, pin or strap. Cells
of the slice may be placed under it. The top routes the clock trunk (see
Clocking), the synchronized core reset and ``scan_en`` in the corridor and in
the band above the slices, over the north edge rows. Of the 640 um in the
corridor, 362 um belong to the trunk, 94 um to the leaf of the west ring stop,
83 um to the core reset and 90 um to ``scan_en``. The repeaters of the reset
and ``scan_en`` stand in the north edge rows.

Power grid
----------

The slice's grid ends in M6 straps, which are its power pins. The top's grid
runs on M7, M8 and M9 and feeds every slice from M7 down to its M6 straps. The
top has no M5 or M6 straps of its own, and its rails in the spine, the
channels and the edge rows reach M7 through via stacks.

.. list-table:: Power straps
   :header-rows: 1

   * - level
     - layer
     - direction
     - width (um)
     - placement
   * - both
     - M1, M2
     - horizontal
     - 0.018
     - on the cell rails of every row
   * - slice
     - M5
     - vertical
     - 0.120
     - 34 straps 2.7 um apart, VSS at x = 1.11 + 5.4k um and VDD at
       3.81 + 5.4k um, symmetric about the centre line, and over each SRAM
       more straps 0.54 um apart that pick up its M4 rails
   * - slice
     - M6
     - horizontal
     - 0.288
     - VSS at y = 2.576 + 10.24k um, VDD at 7.696 + 10.24k um, k = 0 to 11,
       below the corridor
   * - top
     - M3
     - vertical
     - 0.090
     - one pair in each end channel, joining the ties' rails to the edge rows
   * - top
     - M7
     - vertical
     - 0.544
     - pairs 4.32 um apart with 0.2 um between VDD and VSS, laid out for
       each stretch, 21 over every slice, one in every channel, nine in the
       spine kept 3 um inside its edges and none in the end channels
   * - top
     - M8
     - horizontal
     - 1.600
     - 15 of each net, 8.64 um apart
   * - top
     - M9
     - vertical
     - 1.600
     - 93 of each net, 8.64 um apart, the block's supply pins

The SRAMs' supply pins are M4 rails across the whole macro. A grid of their
own lays M5 straps every 0.54 um over each SRAM, clear of its pin column, and
joins them to the rails and to the M6 straps, so that an SRAM's current
reaches M6 through many vias. The spine's M7 straps keep clear of its edges
because ring wires that meet a strap's via stack on their track need room to
step aside (``top-route-1``). The stacks
from the rails to M7, from the slices' M6 straps to M7 and from M7 to M8 use a
cut pitch of 80 nm, which keeps the V6 and V7 cuts 45 nm apart
(``top-signoff-1``).

IR drop
~~~~~~~

The specification's limit of 2.5% per rail is shared between the two levels,
since a slice cell sees the top's drop at its slice pins plus the slice's own.

.. list-table:: Static IR drop, each of VDD and VSS
   :header-rows: 1

   * - where
     - limit
     - at 0.70 V
     - as built, worst rail
   * - inside a slice, from its M6 pins
     - 1.0%
     - 7.0 mV
     - 0.62% (``slice-signoff-3``)
   * - at the top, anywhere (the spine's cells included)
     - 1.5%
     - 10.5 mV
     - 0.97% (``top-signoff-1``)
   * - at the top, on every slice's M6 pins
     - 1.2%
     - 8.4 mV
     - 0.97% on VSS, 0.80% on VDD (``top-signoff-1``)
   * - worst slice cell, 1.2% + 1.0%
     - 2.2%
     - 15.4 mV
     - 1.59% by addition

The top's worst drop lies at slice pins, and the edge rows stay under 0.53%.
The project's own script reads the drop at every slice's M6 pins from the
voltage files of ``top-signoff-1``, 0.58% to 0.80% on VDD and 0.81% to 0.97%
on VSS, the worst at slice 7 (``make targets``).

Both levels are analysed with 1.5 mW added to every SRAM on top of the power
that its view gives. The kit's SRAM view alone already gives more than that
at full rate, since it charges 1.345 pJ on each edge of each of the two clock pins,
which is 2 x 2 x 1.345 pJ x 1.067 GHz = 5.7 mW per SRAM before any access.
The analysis is therefore conservative. The SRAM view is a single typical
one, so every SRAM power figure is an estimate.

The top's analysis must carry each slice's full power on the top's workload,
its cells and both SRAMs, drawn at that slice's M6 pins. The slices' cell
current flows through M7 to M9 as well, and an analysis that leaves it out
understates the drop at the slice pins. In ``top-signoff-1`` every slice drew
its own run's 21.43 mW (14.76 mW in its SRAMs), and the spine's cells
5.43 mW, 176.85 mW in all. A run that counted the slices at 0 W read 0.40%,
so no figure smaller than the slice's own run may stand in for it.
