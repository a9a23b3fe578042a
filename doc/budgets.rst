Budgets
=======

The slice is hardened once and placed eight times, so it is timed alone
against budgets at its pins. Every budget is a port delay counted from the mean
clock arrival at the registers of the level being timed, at each corner, as the
sign-off command counts it. A ``-max`` figure is the time that the outside of
the level takes out of the cycle, and a ``-min`` figure is the earliest change
that the outside can show, both relative to that mean. The slice's constraint
files carry these figures, and its sign-off configuration holds them as limits.

All figures below are in picoseconds.

.. list-table:: Common figures
   :header-rows: 1

   * - figure
     - value
   * - period of ``clk`` in ``func``
     - 937
   * - uncertainty, setup and hold
     - 28 and 10
   * - on-chip variation, cells and nets, early and late
     - 5%, and 10% on the SRAM, which has only a typical view
   * - ``clk`` port to every slice clock pin
     - 220 at SS, all pins within 15 at SS and at FF
   * - slice clock pin to every flop and SRAM clock pin
     - 230 at SS, within a window of 40
   * - spine sinks other than the ring stops
     - within 40 of the mean arrival at the slices' sinks
   * - channel between neighbouring slices
     - at most 10 um (4.008 um as built, 3.960 um between slices 1 and 2)

Lane and bank ports
-------------------

The top's lane and bank ports lie directly over or under the slice pins that
they serve. The plan had the slice span the full height of the block, so that
the top added only the pin stub and its vias, under 5 ps. As built, the slices
stand 1.93 um below the north edge and 1.92 um above the south edge, and each
port reaches its slice pin through a port buffer in the edge rows (Floorplan,
section Edge rows). The larger term is the reference. The top's budgets count
from the mean arrival at the top's own registers, which are spine sinks, while
the slice counts from the mean at its own sinks. The clock plan holds the
spine sinks within 40 ps of the slices' mean. Every lane and bank budget of
the slice is therefore the top's budget plus 45 ps, and every ``-min`` figure
is the top's less 40 ps.

.. list-table:: Lane and bank budgets
   :header-rows: 1

   * - interface
     - top, ``-max``
     - slice, ``-max``
     - top, ``-min``
     - slice, ``-min``
     - left inside the slice
   * - ``lane_``, in and out
     - 375
     - 420
     - 0
     - -40
     - 489
   * - ``bank_``, in and out
     - 470
     - 515
     - 0
     - -40
     - 394

The last column is the period less the uncertainty and the slice's budget,
which is what a register path from or to the pin may take. The bank input has
the least because the response is registered at the port and checked in the
next cycle.

The 45 ps holds no port buffer. On the final top the inputs that feed only a
slice pin take an LVT port buffer, and at SS they still reach the slice pins
up to 1.4 ps (lane) and 0.9 ps (bank) after the slice's budgets of 420 and 515
ps. At FF they change no earlier than 19 ps after the slice's ``-min`` figure
of -40 ps. The outputs leave the slice 63.8 ps (lane) and 50.3 ps (bank) less
than its 489 and 394 ps at SS. These figures come from the budgets report of
the top's final stage on its own extraction (``top-outline-2-signoff-2``). The top's own
timing on the slice's routed views passes at every corner (setup +7.1 ps at
SS, hold +7.8 ps at FF, ``top-outline-2-signoff-2``). The miss is listed in
``signoff/pending``.

Ring pins
---------

A ring hop runs from the stop register of one slice to the stop register of
its neighbour. The register stands at the edge where its leg enters the slice
and drives straight across to the far pin, so a hop is made of:

1. the launch register and the slice's width of wire to its far pin (89.2 um),
   timed by the launching slice against its output budget;
2. the channel, at most 10 um, which neither slice sees;
3. the neighbour's stop logic (taking its own slot, inserting into a free one)
   and its capture register, timed by the capturing slice against its input
   budget.

Each slice's own run charges the full uncertainty and measures its registers
against its own mean, so the two budgets must leave room for what only the
flat design sees: the channel, the 15 ps between two slice clock pins, and
the derate on the part of the top's clock tree that the two pins do not share.
Two neighbours share at least the root, so that part is at most the 220 ps to
a pin, and a 5% derate at each end makes 22 ps at SS. At FF, where the tree is
faster, it is 13 ps.

Setup at SS requires

   output budget + input budget >= 937 - 28 + 5 + 15 + 22 = 951

where 5 ps covers the channel's wire and the load that it adds to the
launching buffer. Hold at FF requires that the earliest change at the far pin,
which the launching slice guarantees by its ``-min`` output figure and its
hold uncertainty, less the pin mismatch and the FF derate, is no earlier than
the input ``-min`` figure of the neighbour:

   20 + 10 - 15 - 13 = 2 >= 0

.. list-table:: Ring budgets, all ``aring_`` and ``dring_`` pins
   :header-rows: 1

   * - pins
     - ``-max``
     - ``-min``
     - left inside the slice
   * - inputs (``*_outward_in`` at the near edge, ``*_inward_in`` at the far
       edge)
     - 355
     - 0
     - 554
   * - outputs (``*_outward_out`` at the far edge, ``*_inward_out`` at the near
       edge)
     - 600
     - -20
     - 309

The sum is 955, 4 ps over the requirement. The split follows the work on each
side. On the launch side the register's output crosses the slice, 89.2 um of
M4 or M6 (about 16 fF), to the buffer that placement puts on every output
port. The plan estimated this at about 175 ps of the 309 for a 67.4 um slice.
As routed, the latest ring output changes 249 ps after the slice's mean clock
arrival at SS, which leaves 60 ps. On the capture side the stop logic selects
each slot's next value from the input, the slice's own element and the take
decision, whose select fans out to the 95 bits of a slot, and leaves about
550 ps for that. For hold, the launch side needs a far pin that changes no
earlier than 30 ps after its mean. As routed, the earliest ring output changes
47 ps after the mean at FF. The capture side takes a change at its mean, so a
capture register that lies late in the slice's window may need a hold buffer.
The two routed figures come from a timing run on the layout of
``slice-tall-signoff-1`` with its extracted parasitics and the 5% derate,
outside the sign-off command, which passes the slice on these budgets. The
first outline's slice, 2.1 um wider, gave 255 ps at SS and 57 ps at FF.

The hops between the spine's stops and slices 3 and 4 are inside the top and
are timed there, against the slice's timing views.

Other inputs
------------

.. list-table:: Other slice inputs
   :header-rows: 1

   * - pin
     - ``-max``
     - ``-min``
     - reason
   * - ``rst_n``
     - 400
     - 0
     - the spine's synchronized reset, a register in the spine, up to about
       375 um along the slices' north edge with five or six repeaters, and
       the 40 ps between a spine sink and the slices' mean. The plan's
       estimate of 330 ps at SS was made for 280 um and three repeaters, and
       the path was not reported alone on the final layout.
   * - ``slice_id``
     - 100
     - 0
     - tied at the top by cells beside the pins
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 2,045
     - -40
     - the top's scan budget of 2,000 ps (a fifth of the 10 ns shift period)
       plus the same 45 ps as the lane and bank ports
   * - ``scan_in`` in ``func``
     - held at 0
     -
     - never sampled while ``scan_en`` is 0
   * - ``scan_en``
     - held at 0 in ``func`` and 1 in ``shift``
     -
     -

Drivers and loads
-----------------

.. list-table:: Drivers and loads
   :header-rows: 1

   * - level
     - ports
     - driver or load
   * - both
     - every input, clocks included
     - ``BUFx4_ASAP7_75t_R`` (drive 4)
   * - top
     - every output
     - 4 fF: a ``BUFx4`` input (0.5 fF) and about 20 um of wire
   * - slice
     - ring outputs
     - 4 fF: the channel (1.9 fF at 10 um), the neighbour's pin stub and its
       first cell
   * - slice
     - lane, bank and scan outputs
     - 5 fF: the top's port load and the pin stub

The slice's timing views are written without the driving cells, because a
driver on the clock pin would be counted into every arc of the views. They are
also written with ``scan_en`` and ``scan_in`` free, since one set of views
serves both modes of the top, and views made with ``scan_en`` held at 0 have
no arcs to ``scan_out``. The slice's constraint files do both when the
environment variable ``SLICE_VIEWS`` is set. The views cannot show that
``scan_out`` is 0 in ``func``, so the top times it there like a lane output,
at 375 ps.

Clock latency at the slice clock pin
------------------------------------

The top delivers ``clk`` to every slice clock pin 220 ps after the ``clk``
port at SS, all eight pins within 15 ps of each other at SS and at FF, and the
slice's own tree reaches every flop and SRAM clock pin 230 ps after its clock
pin, within 40 ps. The mean insertion delay is therefore 450 ps at SS. As
built, the pins see 183.9 to 189.3 ps at SS and 128.8 to 134.4 ps at FF, and
the slice's tree 230.7 ps with 34.5 ps of skew (Clocking, section Latency
budget). The budget holds in all eight placements because every path from the
root to a slice pin passes the same buffers and nearly the same wire, and
mirroring changes nothing inside the slice (Clocking, section Why the budget
holds in every placement).

Because every port budget counts from the mean arrival at the level's own
registers, the insertion delay cancels out of the slice's constraints, and
they carry no clock latency. What the budgets depend on is the spread: the
ring figures above assume the 15 ps between pins and a slice window of 40 ps
(a register up to 20 ps on either side of the mean), and the lane and bank
figures assume the 40 ps between the spine's sinks and the slices' mean. A
slice tree or a top trunk that misses these windows makes the budgets
optimistic by the excess. The second outline's slice window is 42.1 ps at SS
by the router's extraction (``slice-tall-signoff-1``), so the ring budgets are
optimistic there by about 2 ps.

What checks them
----------------

The slice's sign-off run holds its constraint files to the figures of this
chapter, and times each level against them. Neither level's run sees the
channel, the pin mismatch or the derate on the top's tree, so the ring hops
and the lane and bank paths are also timed flat across both levels by the
project's own script, for setup at SS and hold at SS and FF. On the final
layouts the flat run meets in both modes. Its worst setup path (+7.9 ps at SS)
runs from ``bank_rsp_valid`` through the port buffer into slice 7, so the miss
at the slice pins above costs no flat slack. Its worst hold (+6.8 ps at FF)
lies inside slice 7, the same figure as the slice's own sign-off, and every
ring hop meets with at least 157.6 ps of setup and 39.1 ps of hold.
