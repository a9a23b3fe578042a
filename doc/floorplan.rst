Floorplan
=========

Pulpit-VLSU is a strip 780.678 um wide and 146.288 um high, between the lane
array to the north and the L2 banks to the south. Eight copies of the hardened
slice ``vlsu_slice`` stand in one row, four on each side of the spine. From
west to east the row holds slices 0 to 3, the spine and slices 4 to 7. Slices
0 to 3 are placed mirrored about the y axis (MY) and slices 4 to 7 unmirrored
(R0), so the edge that faces the spine, called the near edge, carries the same
pins in every copy. The edge away from the spine is the far edge. The slices
span the block's height but for a gap of 0.192 um at the south edge and
0.096 um at the north edge, and the block's lane and bank ports stand on its
edges straight over and under the slice pins that they serve.

Coordinates of a slice are given in its own frame, as placed in R0, where the
near edge is the west edge and the far edge the east edge. Block coordinates
have their origin at the block's lower-left corner. Slice figures are
measured on the final DEF of run ``slice-tall-signoff-1`` and top figures on
the final DEF of run ``top-full-height`` unless another run is named. Both
layouts hold the netlists of the RTL before the response-buffer scheme, with
16 scan chains a slice. The slice of the present RTL went through layout once
(section Slice of the response-buffer scheme). A name in parentheses is a
run, or the record of several runs, and the records are kept in ``runs/``.
The block was first built on a lower slice outline, which is described at the
end of the chapter.

Slice outline
-------------

The outline is sized from the netlist by the floorplan script. Every flop is
counted as its scan twin, a port buffer is added for every port but the clock,
and the cell area is multiplied by an allowance for the cells that the clock
tree, hold repair and timing repair add later (``SLICE_AREA_GROWTH``). The
core is then made wide enough to hold that area and the SRAMs at 48%. The
height is fixed at 146.000 um by the block's outline (see Block outline).

The allowance comes from the routed first outline, whose cells and taps ended
at 1.141 times the netlist's area. The taller core adds about 0.002 in taps,
and the hold margin of 8 ps at the ECO about 0.017, so the allowance is 1.16.
The core must then hold (1.16 x 4,805.4 + 561.8) / 0.48 = 12,783 um², which at
536 rows (144.720 um) is 88.33 um, rounded up to 1,636 sites. The die is an
odd multiple of 24 nm (half the M5 pitch) wide, so that the centre line
(x = 44.604 um) is an M5 track and a mirrored slice keeps its M5 tracks where
an unmirrored one has them.

.. list-table:: Slice outline (22,705 cells synthesized, RTL before the response-buffer scheme)
   :header-rows: 1

   * - item
     - value
   * - cells with scan flops and port buffers, at the floorplan
     - 4,805.4 um²
   * - allowance for growth
     - 1.16
   * - ``fakeregfile_128x64`` (8.36 x 33.60 um), two
     - 561.8 um²
   * - outline
     - 89.208 x 146.000 um
   * - core
     - 88.344 x 144.720 um from (0.432, 0.540), 1,636 sites by 536 rows
   * - utilization at the floorplan, netlist area and grown area
     - 42.0% and 48.0%
   * - cells after routing and the ECO stage, taps and fill left out
     - 35,595 cells, 5,489.1 um², of which 5,416 hold cells (352.6 um²)
   * - taps
     - 2,214 cells, 64.6 um²
   * - utilization as built, cells, taps and SRAMs over the core
     - 6,115.5 / 12,785.1 = 47.8%

The built slice meets the specification's slice utilization of 48%. The
floorplan check expects the placed design at 42.0%, the grown figure less the
allowance, and read 44.0% after placement.

The outline followed the netlist through the runs:

.. list-table:: Slice outline by run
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
     - 22,705 cells (command queue of 24 entries, holds on remote elements)
     - 91.320 x 125.000 (first outline)
   * - ``slice-tall-signoff-1``
     - the same
     - 89.208 x 146.000
   * - ``rate-layout-probe``
     - 32,087 cells (response-buffer scheme, 24 scan chains)
     - 121.176 x 146.000

Block outline
-------------

The top's floorplan script derives the block from the slice's abstract and
the top's synthesized netlist:

* The slices stand on the south gap, rounded up to the common pitch of M4
  and M6 so that their ring pins fall on the top's tracks, which gives
  y = 0.192 um. The north gap of 0.096 um above them gives a height of
  0.192 + 146.000 + 0.096 = 146.288 um. The gaps are derived in section Edge
  gaps and ports.
* The spine's width is its cell area with scan flops (2,217.9 um²) over the
  slice height at 40%, plus the 0.5 um row halo on each side
  (2,217.9 / (146 x 0.40) + 1.0 = 38.977 um, 38.988 um on the site grid).
* The die's width is 2 x 2.0 + 8 x 89.208 + 6 x 4.0 + 38.988 = 780.652 um,
  rounded up to the site, 780.678 um.

Each slice is then moved by up to 24 nm from its nominal place, so that
every pin of a mirrored or unmirrored slice falls on the top's tracks. This
gives the gaps below, from west to east, in um::

   2.016 | 4.008 | 3.960 | 4.008 | spine 39.000 | 4.008 | 4.008 | 4.008 | 1.998

.. list-table:: Placement in the block
   :header-rows: 1

   * - instance
     - lower-left (um)
     - width (um)
     - orientation
   * - ``u_slice_0``
     - (2.016, 0.192)
     - 89.208
     - MY
   * - ``u_slice_1``
     - (95.232, 0.192)
     - 89.208
     - MY
   * - ``u_slice_2``
     - (188.400, 0.192)
     - 89.208
     - MY
   * - ``u_slice_3``
     - (281.616, 0.192)
     - 89.208
     - MY
   * - spine (flat)
     - (370.824, 0)
     - 39.000
     - R0
   * - ``u_slice_4``
     - (409.824, 0.192)
     - 89.208
     - R0
   * - ``u_slice_5``
     - (503.040, 0.192)
     - 89.208
     - R0
   * - ``u_slice_6``
     - (596.256, 0.192)
     - 89.208
     - R0
   * - ``u_slice_7``
     - (689.472, 0.192)
     - 89.208
     - R0

The slices are placed before the top's cells and are fixed. Channels between
neighbouring slices are 4.008 um wide, and 3.960 um between slices 1 and 2,
against the specification's limit of 10 um. The spine fills the whole gap
between slices 3 and 4, so there is no channel on either side of it.

The block's area is 114,204 um², against the goal of at most 117,000 um² at
RTL freeze, and its ratio 5.34 to 1, against the specification's "about
5:1". The height is set by the slice (146 um) and the two gaps (0.288 um), and
the slice's width by its cell area at 48%. An exact 5:1 at this height would
need slices about 84 um wide, which at the same cell area would be about 51%
full (``slice-outline-2``).

Departures from the plan
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - as built
     - reason, run
   * - block outline
     - 625 x 125 um, about 5:1
     - 780.678 x 146.288 um, 5.34:1
     - the slices hold more cell area than the estimate, and the height is
       the slice's 146 um at 48% plus the edge gaps (``slice-outline-2``,
       ``top-full-height``)
   * - slice outline
     - 67.416 x 125.000 um
     - 89.208 x 146.000 um
     - the netlist holds more cell area than the estimate, and the outline
       is sized for the cell area after repair (``slice-place-1``,
       ``slice-outline-2``)
   * - slice height
     - the full height of the block
     - 146 um, with 0.192 um below and 0.096 um above
     - the ``slice_id`` pins are tied from the channels and can be reached
       only from below the slice, and the clock, reset and ``scan_en`` pins
       need an M6 track above it (``top-full-height``)
   * - lane and bank ports
     - drawn on the slice pins
     - at the die's edge over or under the slice pins, joined by a stub
     - sign-off's extraction finds no wire on a port drawn on the pin and
       fails the net as open (``top-full-height``)
   * - spine
     - about 55 um
     - 39.000 um, 40% at the floorplan
     - sized from the synthesized netlist (``top-outline-2``)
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

Edge gaps and ports
~~~~~~~~~~~~~~~~~~~

No row stands above or below a slice. The slice's abstract blocks M1 to M5
over the whole slice and M6 below its corridor, so a pin on its north or
south edge can be reached only from outside the slice or, for a pin under the
corridor, by a via from M6. Each gap is the least that serves the wires that
must come from outside:

* The south gap holds the wires from the ties in the channels to the three
  ``slice_id`` pins of each slice, on M4 and M6 under the slice. With the
  slices on the die's edge these wires found no track at all. The gap is one
  step of the slices' track grid (0.192 um).
* The north gap holds one M6 track above the slices. The clock, reset and
  ``scan_en`` pins of a slice are reached by vias from M6, and the corridor's
  last track inside the slice lies 20 nm above a pin's inner end, so a via
  there reaches past the pin into the slice's M5. The track on the slice's
  edge serves one of the three nets of each slice. With no gap the router
  left shorts at these pins, and with 0.032 um it still left three; with
  0.096 um it ends clean.

Every lane, bank and scan port of a slice stands on the die's edge straight
over or under its slice pin, on M5, 24 nm wide and 84 nm deep like the pin,
and the router joins the two across the gap. The ports have no buffer and
their nets are kept from repair, since no row stands beside them. A port
drawn on the pin itself needs no wire, but sign-off's extraction then finds
none on its net and fails it as open, so each port stands apart from its pin
by the gap less its depth (0.108 um at the south edge and 0.012 um at the
north).

The spine's own ports stand on its north and south edges on M5 tracks, every
other track from the clock outwards, and skip the tracks within two tracks of
the supply's via stacks on the top row, whose M5 pads came within 7 nm of
the ports' pins. Each has a buffer, ``BUFx2_ASAP7_75t_R`` on an input and
``BUFx4_ASAP7_75t_R`` on an output, 153 in all.

The 24 ``slice_id`` ties stand in the lowest rows of the channel beside the
nearer side edge of their slice, or of the end channel for slices 0 and 7.
The repeaters of the core reset and ``scan_en`` stand in the upper rows of
the channels and the spine.

Spine and channels
~~~~~~~~~~~~~~~~~~

The spine's rows span x = 371.358 to 409.320 um and the block's height
(y = 0 to 146.070 um, 541 rows). It holds 15,251 cells (2,449.1 um², 1,360 of
them hold buffers) and 1,353 taps, 44.9% of its rows. The floorplan check read
41.9% after placement. The spine's 3,643 flops
include the two ring stops, whose registers spread over the whole width of
the spine.

A channel between two slices keeps rows only below the slices' ring pins
(y = 0 to 0.540 um, two rows) and above them (y = 143.640 to 146.070 um,
nine rows), so that the ring wires run straight across it. The
upper rows hold the pair buffers of the clock trunk (Clocking) and the
ring-stop copies and their delay buffers in the channels beside the spine.
No buffer stands on a ring bit in a channel. The rest is decap.

The end channels keep full rows. Each holds the 52 ties of the inward
address-ring inputs of its far slice, the ``slice_id`` ties of that slice and
the 760 drawn turns of the data ring.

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
     - 89.208 + 4.008 = 93.2 (93.17 between slices 1 and 2)
   * - turn at slice 0 or 7
     - 89.208, plus a turn that reaches 0.28 to 1.10 um outside the slice
   * - inward leg of slice 3 or 4 to a spine stop
     - 89.208 plus up to 39.0
   * - spine stop to the outward leg of slice 3 or 4
     - up to 39.0

The long hop into the spine is the one that needs setup work, and the short
hop out of it the one that needs hold work. On the layout before the slices
took the full height, every one of the 18 hops met setup and hold in flat
timing across both levels, in both modes, with at least 157.6 ps of setup at
SS (slice 1 into slice 2) and 39.1 ps of hold at FF (the spine's east stop
into slice 4, ``own-checks-2``). The flat run is the project's own
(``make flat-timing``) on the netlists and parasitics of both levels'
sign-off runs. It has not been run on the layout of ``top-full-height``,
whose channels and slice edges are those of that layout.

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
     - 411
     - 0.28 to 0.66
   * - M6, cuts on V6
     - 349
     - 0.28 to 1.10

Inside the slice
----------------

Both SRAMs sit in the northern quarter, next to the lane port, with their
pins facing each other across the centre line. The skew buffer is on the near
side and the store buffer on the far side.

.. list-table:: SRAM placement in the slice
   :header-rows: 1

   * - SRAM
     - lower-left (um)
     - orientation
     - pins face
   * - skew buffer
     - (25.218, 110.160)
     - MY
     - east
   * - store buffer
     - (55.296, 110.160)
     - R0
     - west

The SRAMs span y = 110.16 to 143.76 um, keep a halo of 1.08 um and stand
21.718 um apart. The y position is a multiple of both the row height and the
M4 pitch, so their M4 pins lie on M4 tracks, and each x is the nearest site
(from a nominal gap of 21.6 um) at which an M3 and an M5 track run through the
pin column. Three measures keep the area round the SRAMs routable:

* The gap holds the landing buffer, the lane port registers and the logic
  that writes and reads both SRAMs. At 10.8 um that logic spread behind the
  SRAMs, and every one of its nets crossed an SRAM on M6 (``slice-route-1``).
* A partial placement blockage (at most 30% full) covers each SRAM's back
  during global placement only.
* M5 is blocked over a strip 0.24 um wide along each SRAM's pin side, short
  of the first strap of the SRAM's grid, so the pins are reached on M4 from
  the side that they face. A via dropped onto a pin came within 13 nm of the
  SRAM's M4 supply rail (``slice-route-2``), and with the strip only 72 nm
  wide global routing ran the pins' nets down over the SRAM's edge, where no
  wire can reach a pin (``slice-clock-route``).

The outward-leg stop registers stand in a band along the near edge
(x = 0.432 to 5.130 um) and the inward-leg registers in a band along the far
edge (x = 84.672 to 88.776 um). Each band is as wide as its registers' area
at half fill over the height of the core. Without them the placer drew each
register towards the far end of its wire (``slice-place-1``,
``slice-place-2``). Within a band the registers still pile against its inner
wall, 91% full over the inner 1.3 um, where every ring bit and every net into
the band crosses the wall. A partial blockage, at most 50% full, on a strip
2.7 um wide along each wall spreads them during global placement. After
global placement the buffers of the ring ports go beside their pins, since
the placer had left many of them outside the band, so that a ring bit crossed
the wall to its buffer and back (``slice-clock-route``).

Global placement aims at a density of 0.53. The tree, the hold cells and
repair add about 14% to the cells after placement, so logic placed at 0.62
ended near 0.70 in the densest places, where the ring leaves the logic 58% of
the M4 and M6 tracks.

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
     - M4 946, M6 791
     - ``aring_outward_in`` 165, ``aring_inward_out`` 52,
       ``dring_outward_in`` 760, ``dring_inward_out`` 760
     - 1,737
   * - east (far)
     - M4 946, M6 791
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

The table counts the pins of the layout. The present RTL has 24 bits of
``scan_in`` and of ``scan_out``, which makes 225 pins on the south edge and
3,835 in all.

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
layer left to the slice's own wiring, so the groups there are four times as
sparse (``slice-closure-1``; three times before, ``slice-place-3``). The ring
bits there cross both SRAMs on M6, and with the response-buffer slice three
times left the edges over the skew buffer over capacity.

.. list-table:: Ring pins on one side edge
   :header-rows: 1

   * - band
     - layer
     - pins
     - spacing
   * - y = 1.12 to 109.93 um
     - M4
     - 946
     - one group every 4.24 tracks (0.204 um)
   * - y = 1.30 to 109.71 um
     - M6
     - 707
     - one group every 4.24 tracks (0.272 um)
   * - y = 110.35 to 142.86 um (SRAMs)
     - M6
     - 84
     - one group every 12.4 tracks (0.791 um)
   * - total
     -
     - 1,737
     -

Every ring bit runs straight across the slice on the track of its pin, so
the ring takes its share of the M4 and M6 tracks through the whole slice, and
the slice's own logic routes in the rest and on the lower layers. Below the
SRAMs that share is 42% of both layers. The global router keeps back a
quarter of each layer for the vias and bends of detailed routing, but the
ring bits have none between the edges, so on M4 and M6 it keeps back a
quarter of the remaining 58%, 0.15 of the layer. The groups stand 23% further
apart than on the first outline (3.44 tracks). The flow stops before detailed
routing if the global route leaves any edge over its adjusted capacity. The
slice's global route on the earlier RTL left none with the placer's draw
that the flow keeps, and one or two tracks with most other draws
(``slice-clock-route``). The table gives the pins of that slice. On the
response-buffer slice the groups below the SRAMs come one every 4.20 tracks,
and after the repairs one edge in the bank queue's logic stays one track
over, so the gate stands at two tracks (``slice-closure-1``, a listed miss).

North and south pins
~~~~~~~~~~~~~~~~~~~~

The north and south pins are centred on the slice, at least three M5 tracks
(0.144 um) apart and filled outwards from the centre line. ``clk`` sits on the
centre line (x = 44.604 um), with ``rst_n`` and ``scan_en`` four tracks to
either side. The lane port's load pins lie on the near side of the centre line
and its store pins on the far side, 136 pins from x = 34.284 to 54.780 um. On
the south edge the bank request pins and ``scan_in`` lie on the near side, the
response pins, ``slice_id`` and ``scan_out`` on the far side, 209 pins from
x = 24.828 to 59.244 um.

The top's lane and bank ports lie on the block's north and south edges,
directly over or under the slice pins that they serve, at the same x and on
M5. Each is joined to its slice pin by a stub of M5 across the gap between
the slice and the die's edge (section Edge gaps and ports).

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
     - M1, M2, M7, M8 and M9, pins on M9

M8 and M9 carry power only. The slice's abstract blocks M1 to M5 over the whole
slice and M6 below y = 144.0 um, so over a slice the top can route signals
only on M7 and on M6 within the corridor. As built, the top's wiring over the
slices is 3,166 um of M6, all in the corridor and on the track along the
slices' north edge, and 13 um of M7.

The corridor is the band along the north edge of every slice (y = 144.0 to
146.0 um, 31 M6 tracks) in which the slice has no M6 wire, pin or strap. Cells
of the slice may be placed under it. The top routes the clock trunk (see
Clocking) in the corridor, 1,249 um of the M6 over the slices. The
synchronized core reset and ``scan_en`` take the other 1,917 um, on 28 nets
between their repeaters in the channels and the spine and the slices' pins.

Power grid
----------

The slice's grid ends in M6 straps, which are its power pins. The top's grid
runs on M7, M8 and M9 and feeds every slice from M7 down to its M6 straps. The
top has no M5 or M6 straps of its own, and its rails in the spine and the
channels reach M7 through via stacks.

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
     - 32 straps 2.7 um apart, VSS at x = 2.754 + 5.4k um and VDD at
       5.454 + 5.4k um, and over each SRAM 15 more straps 0.54 um apart that
       pick up its M4 rails
   * - slice
     - M6
     - horizontal
     - 0.288
     - VSS at y = 2.576 + 10.24k um, VDD at 7.696 + 10.24k um, k = 0 to 13,
       below the corridor
   * - top
     - M7
     - vertical
     - 0.544
     - pairs with 0.2 um between VDD and VSS, laid out for each stretch: 21
       over every slice and one in every channel, 4.32 um apart, and four in
       the spine, 8.64 um apart and kept 3 um inside its edges
   * - top
     - M7
     - vertical
     - 0.160
     - one pair in each end channel, 0.1 um from the die's edge
   * - top
     - M8
     - horizontal
     - 1.600
     - 17 of VDD and 18 of VSS, each net 8.64 um apart
   * - top
     - M9
     - vertical
     - 1.600
     - 90 of VDD and 91 of VSS, each net 8.64 um apart, the block's supply
       pins

The SRAMs' supply pins are M4 rails across the whole macro. A grid of their
own lays M5 straps every 0.54 um over each SRAM, clear of its pin column, and
joins them to the rails and to the M6 straps, so that an SRAM's current
reaches M6 through many vias. The spine's M7 straps keep clear of its edges
because ring wires that meet a strap's via stack on their track need room to
step aside (``top-route-1``). The stacks from the rails to M7, from the
slices' M6 straps to M7 and from M7 to M8 use a cut pitch of 80 nm, which
keeps the V6 and V7 cuts 45 nm apart (``top-signoff-1``).

A stack from a rail to M7 is two cuts wide. Stacks as wide as the strap,
seven cuts, closed M3 and M5 under every strap at each rail, and global
routing overflowed in the columns under the spine's straps, where the
ring-stop logic is densest. The spine draws about 4 mW, so its straps stand
twice as far apart as those over the slices (``top-full-height``). The ties
in the end channels draw only leakage, and their rails reach M8 through a
narrow pair along the die's edge, outside the reach of the data-ring turns.

The die's supply bumps stand in three rows about 50 um apart, 93 in all, as
``flow/pulpit_vlsu/bumps.py`` places them (``make top-bumps``). The drop
analysis feeds VDD at the 170 points where its bumps meet the M9 straps over
its M8 straps and VSS at 172 points (``top-full-height``).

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
     - 0.48% on VSS, 0.39% on VDD (``slice-tall-signoff-1``)
   * - at the top, anywhere (the spine's cells included)
     - 1.5%
     - 10.5 mV
     - 0.87% on VSS, 0.83% on VDD (``top-full-height-signoff``)
   * - at the top, on every slice's M6 pins
     - 1.2%
     - 8.4 mV
     - 0.90% on VDD, 0.88% on VSS (``top-outline-2-signoff-2``)
   * - worst slice cell, 1.2% + 1.0%
     - 2.2%
     - 15.4 mV
     - 1.35% by addition, on VSS

The top's worst drop lies at slice pins, at slice 4 on VSS and at slice 7 on
VDD (``top-full-height-signoff``). The project's own script reads the drop at
every slice's M6 pins from the voltage files of a sign-off run, 0.77% to
0.90% on VDD and 0.74% to 0.88% on VSS on ``top-outline-2-signoff-2``
(``make slice-ir-drop``). It has not been run on the full-height top, whose
worst drop, at slice pins, is the figure above. The voltage file holds one
node for each slice, so the script reads one figure a slice and cannot show
how the drop varies along its straps.

Both levels are analysed with 1.5 mW added to every SRAM on top of the power
that its view gives. The kit's SRAM view alone already gives more than that
at full rate, since it charges 1.345 pJ on each edge of each of the two clock
pins, which is 2 x 2 x 1.345 pJ x 1.067 GHz = 5.7 mW per SRAM before any
access. The analysis is therefore conservative. The SRAM view is a single
typical one, so every SRAM power figure is an estimate.

The top's analysis must carry each slice's full power on the top's workload,
its cells and both SRAMs, drawn at that slice's M6 pins. The slices' cell
current flows through M7 to M9 as well, and an analysis that leaves it out
understates the drop at the slice pins. In ``top-full-height-signoff`` every
slice drew its own run's 21.25 mW (14.76 mW in its SRAMs), and the block
174.10 mW in all, of which 4.12 mW in the top's own cells. A run of the first
outline that counted the slices at 0 W read 0.40% against 0.97%, so no figure
smaller than the slice's own run may stand in for it (``top-signoff-1``).

Slice of the response-buffer scheme
-----------------------------------

The present RTL's slice holds 32,087 cells, 10,354 of them registers, against
22,705 before, and its 10,323 scan flops need 24 chains. The outline script
sizes it at the same height, 121.176 x 146.000 um with a core of
120.312 x 144.720 um. It was taken through layout once, with settings that
were tried for that run alone and not committed (``rate-layout-probe``).

.. list-table:: Slice of the response-buffer scheme against the block's slice
   :header-rows: 1

   * - figure
     - ``slice-tall-signoff-1``
     - ``rate-layout-probe``
   * - cells synthesized
     - 22,705
     - 32,087
   * - outline (um)
     - 89.208 x 146.000
     - 121.176 x 146.000
   * - global-route overflow after the repairs (edges)
     - 10 (0 in ``slice-clock-route``)
     - 14 with the committed settings, 1 to 61 in the variants
   * - setup at SS, sign-off's timing
     - +7.6 ps
     - +1.7 ps
   * - hold at FF, sign-off's timing
     - +6.8 ps
     - -45.1 ps, 61 endpoints
   * - die of the block (um), area
     - 780.678 x 146.288, 114,204 um²
     - 1,036.476 x 146.288, 151,624 um², ratio 7.09

With the committed settings the global route stops at the gate with 14
edges over capacity, most of them over the skew buffer's pin side. A halo of
2.16 um beside the SRAMs and an adjustment of 0.10 on M4 and M6 left one
edge, which moves about the die from one variant to the next, so the count
is not yet under control. That variant was routed with the gate at one track
for the probe alone. Hold misses at FF from ``bank_req_ready`` into the bank
queue's pop register, which the new bank port drives straight from that
input. The top built on that slice routes with no overflow and no router
violation, but its die exceeds the area goal of 117,000 um² by 30%, and the
lane and bank budgets of the earlier slice no longer hold at its pins
(Budgets, section Lane and bank ports). DRC, LVS, power, drop, flat timing
and a whole sign-off were not run on either level.

First outline
-------------

The block was first built on a slice of 91.320 x 125.000 um, sized at 48% of
the synthesized netlist's cell area with no allowance for growth. The clock
tree, 4,626 hold cells and timing repair took the cells from 4,805.4 to
5,426.8 um², and the slice ended at 54.0%, six points over the
specification's 48%. Its block was 803.952 x 128.790 um, 6.24 to 1 against
about 5:1, with a spine of 45.384 um. Both levels gave the sign-off command's
pass, and flat timing met everywhere (setup +13.9 ps, hold +2.9 ps,
``own-checks-1``), but neither the utilization nor the ratio could be reached
on that height. The present outline was sized for the slice's final cell area
at 48% on a height that brings the block near 5:1. The flow keeps the present
outline alone, under the names ``vlsu_slice`` and ``pulpit_vlsu``.

.. list-table:: First and present outline
   :header-rows: 1

   * - figure
     - first outline (``slice-signoff-3``, ``top-signoff-1``)
     - present outline
   * - slice (um)
     - 91.320 x 125.000
     - 89.208 x 146.000
   * - slice utilization
     - 54.0%
     - 47.8%
   * - block (um), ratio
     - 803.952 x 128.790, 6.24
     - 780.678 x 149.850, 5.21 between edge rows (``top-outline-2-signoff-2``),
       780.678 x 146.288, 5.34 with the slices on the full height
   * - spine width (um)
     - 45.384
     - 39.000
   * - channels (um)
     - 4.008, 3.960 between slices 1 and 2
     - the same
   * - ring pins on a side edge, M4 and M6
     - 934 and 803, a group every 3.44 tracks
     - 946 and 791, a group every 4.24 tracks
   * - SRAMs, lower edge in the slice (um)
     - 88.560
     - 110.160
   * - global-route overflow of the slice (tracks)
     - 76
     - 10
   * - worst drop at the top, VDD and VSS
     - 0.80%, 0.97%
     - 0.90%, 0.88% between edge rows, 0.83%, 0.87% on the full height
