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
     - 180 to 220 at SS and 110 to 150 at FF, all pins within 15
   * - slice clock pin to every flop and SRAM clock pin
     - 230 at SS, within a window of 40
   * - spine sinks other than the ring stops
     - within 40 of the mean arrival at the slices' sinks
   * - channel between neighbouring slices
     - at most 10 um (4.008 um as built, 3.960 um between slices 1 and 2)
   * - gap between a slice and the die's edge
     - 0.192 um at the south edge, 0.096 um at the north edge

Lane and bank ports
-------------------

The top's lane and bank ports stand on the die's edge straight over or under
the slice pins that they serve, on the same layer and as wide, and each is
joined to its pin by a stub of wire across the gap between the slice and the
edge (Floorplan, section Edge gaps and ports). No cell stands between a port
and its pin, so the top adds only the edge of the port's driver and the stub.

Each level counts its budgets from the mean clock arrival at its own
registers, and sign-off times a port path against one register, the one
nearest that mean. A slice's budget for a pin is therefore the top's budget
moved by the difference between the two references, taken on the side that
makes the path worse:

* An input arrives after the late arrival at the top's reference register,
  and the slice captures it on the early arrival at its clock pin plus its
  own tree.
* An output leaves the slice on the late arrival at its clock pin plus its
  tree, and is captured on the early arrival at the top's reference register.
* For hold at FF the early and late arrivals change places.

Sign-off credits the common part of the two clock paths, the trunk's root,
only on output paths (5.5 ps at SS, 2.7 ps at FF). The two means nearly
coincide at SS and lie 17 ps apart at FF, so most of each term is the 5%
derate on the two clock paths, which share nothing beyond the root. The
figures were measured on the final stage of run ``top-full-height`` with the
flow's own extraction:

.. list-table:: Clock arrivals at the top's reference and the slice pins
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - mean over the top's registers
     - 372.3
     - 219.3
   * - reference register, early and late
     - 346.2 and 398.4
     - 204.5 and 234.1
   * - slice clock pins, early
     - 153.7 to 155.8
     - 102.9 to 105.4
   * - slice clock pins, late
     - 176.5 to 179.5
     - 117.9 to 121.2
   * - slice's own tree, by its timing view
     - 206.4
     - 124.6
   * - mean over the slices' registers
     - 372.8
     - 236.4

At SS a lane input thus reaches the slice 375 + 398.4 - 153.7 - 206.4 = 413.3
ps after the slice's mean, plus 6 ps for the driver's edge. The worst of the
2,456 lane and bank pins of the eight slices gives the figure that the top
offers, and the budget adds at least 4 ps of margin, rounded to 5 ps:

.. list-table:: Lane and bank budgets
   :header-rows: 1

   * - pins
     - top, ``-max``
     - worst offered at SS
     - slice, ``-max``
     - top, ``-min``
     - worst offered at FF
     - slice, ``-min``
     - left inside the slice
   * - ``lane_`` inputs
     - 375
     - 419.8
     - 425
     - 0
     - -40.6
     - -45
     - 484
   * - ``lane_`` outputs
     - 375
     - 409.2
     - 415
     - 0
     - -3.9
     - -10
     - 494
   * - ``bank_`` inputs
     - 470
     - 514.6
     - 520
     - 0
     - -40.7
     - -45
     - 389
   * - ``bank_`` outputs
     - 470
     - 504.3
     - 510
     - 0
     - -3.9
     - -10
     - 399

The last column is the period less the setup uncertainty and the slice's
``-max`` budget, which is what a register path from or to the pin may take.
The bank input has the least because the response is registered at the port
and checked in the next cycle. An output's ``-min`` figure of -10 lets the
slice hold its outputs until 20 ps after its mean, counting its own hold
uncertainty, where the top needs 13.9 ps.

The budgets report (``report_budgets.tcl``, written for each corner at the
final stage, with one row for each pin in a table beside it) reads every lane
and bank pin of the eight placements against the slice's constraint files.
Every pin meets its budget at both corners:

.. list-table:: Least margin of each placement over its 307 lane and bank pins
   :header-rows: 1

   * - slice
     - SS
     - FF
   * - ``u_slice_0`` (MY)
     - 5.6
     - 6.4
   * - ``u_slice_1`` (MY)
     - 5.6
     - 6.3
   * - ``u_slice_2`` (MY)
     - 5.7
     - 4.3
   * - ``u_slice_3`` (MY)
     - 6.2
     - 4.8
   * - ``u_slice_4`` (R0)
     - 6.4
     - 4.7
   * - ``u_slice_5`` (R0)
     - 6.5
     - 4.8
   * - ``u_slice_6`` (R0)
     - 5.6
     - 6.5
   * - ``u_slice_7`` (R0)
     - 5.2
     - 6.1

The inputs of the outer pairs (slices 0 and 1, 6 and 7) come latest at SS,
and those of the inner pairs earliest at FF, since the inner pairs' clock
pins are 1 to 3 ps later. The slice in the block has not yet been built
against these budgets. Its layout of run ``slice-tall-signoff-1`` was signed
off against 420 and 515 ps on every lane and bank pin and -40 ps in both
directions, and sign-off's timing of that layout on the new figures still
passes, with 2.6 ps of setup at SS and 4.0 ps of hold at FF
(``slice-budgets-check``).

These budgets belong to the slice of the earlier RTL. The slice of the
response-buffer scheme is 121.176 um wide, and its own tree reaches its
registers later, 215.6 ps at SS and 132.1 ps at FF by its timing view. On
the top built on that slice the budget report gives the lane and bank
outputs 17.5 and 17.6 ps beyond their ``-max`` figures at SS, and the lane
and bank inputs 18.4 and 18.2 ps beyond their ``-min`` figures at FF
(``rate-layout-probe``). The budgets must be derived again on that slice's
own top before it is built against them.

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
Two neighbours share at least the root, so that part is at most the latency
to a pin, 220 ps at SS and 150 ps at FF by the clock budget, and a 5% derate
at each end makes 22 ps at SS and 15 ps at FF.

Setup at SS requires

   output budget + input budget >= 937 - 28 + 5 + 15 + 22 = 951

where 5 ps covers the channel's wire and the load that it adds to the
launching buffer. Hold at FF requires that the earliest change at the far pin,
which the launching slice guarantees by its ``-min`` output figure and its
hold uncertainty, less the pin mismatch and the FF derate, is no earlier than
the input ``-min`` figure of the neighbour:

   20 + 10 - 15 - 15 = 0 >= 0

which holds with no margin at the upper end of the FF latency.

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
       375 um to the slices' north edge with its repeaters in the upper rows
       of the spine and the channels, and the 40 ps between a spine sink and
       the slices' mean. The plan's estimate of 330 ps at SS was made for
       280 um and three repeaters. The figure is missed (section Slice pin
       budgets).
   * - ``slice_id``
     - 100
     - 0
     - tied at the top by cells beside the pins
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 2,045
     - -40
     - the top's scan budget of 2,000 ps (a fifth of the 10 ns shift period)
       plus the 45 ps and -40 ps that the lane and bank ports had before
       their budgets were derived again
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

The top delivers ``clk`` to every slice clock pin 180 to 220 ps after the
``clk`` port at SS and 110 to 150 ps after it at FF, all eight pins within
15 ps of each other at each corner, and the slice's own tree reaches every
flop and SRAM clock pin 230 ps after its clock pin, within 40 ps. The mean
insertion delay is therefore at most 450 ps at SS. On the top of
``top-outline-2-signoff-2`` the clock-tree script reads the pins at 183.9 to
189.3 ps at SS and 128.8 to 134.4 ps at FF (``clock-checks``), and the
slice's sign-off reads its tree at 230.7 ps with 34.5 ps of skew
(``slice-tall-signoff-1``). The script has not been run on the top of
``top-full-height``, whose flow reads the pins at 176.5 to 179.5 ps at SS on
its own extraction, below the lower end of the range. That extraction read
the earlier top's pins 4 to 6 ps earlier than the sign-off parasitics did
(Clocking, section Latency budget). The budget holds in all eight placements because every path from the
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
optimistic by the excess. The window of the slice in the block is 42.8 ps at
SS over every flop and all four SRAM clock pins by the router's extraction
(``slice-tall-signoff-1``), so the ring budgets are optimistic there by about
3 ps. With the SRAM clock pins balanced in the tree the window is 32.4 ps at
SS and 28.0 ps at FF (``slice-clock-route``), a layout that the top has not
yet been built on.

Slice pin budgets
-----------------

Every pin of the slice has the budget below, in picoseconds from the mean
clock arrival at the slice's registers. A figure holds in both modes and at
every corner unless the last column says otherwise. The slice's constraint
files (``constraints/vlsu_slice_func.sdc`` and
``constraints/vlsu_slice_shift.sdc``) are the machine-readable form, and its
sign-off configuration holds the same figures as limits.

.. list-table:: Slice pin budgets
   :header-rows: 1

   * - pins
     - edge
     - ``-max``
     - ``-min``
     - remarks
   * - ``lane_`` inputs (``lane_load_ready``, ``lane_store_valid``,
       ``lane_store_data``)
     - north
     - 425
     - -45
     -
   * - ``lane_`` outputs (``lane_load_valid``, ``lane_load_data``,
       ``lane_load_error``, ``lane_store_ready``)
     - north
     - 415
     - -10
     -
   * - ``bank_`` inputs (``bank_req_ready``, ``bank_rsp_valid``,
       ``bank_rsp_data``)
     - south
     - 520
     - -45
     -
   * - ``bank_`` outputs (``bank_req_valid``, ``bank_req_write``,
       ``bank_req_addr``, ``bank_req_data``)
     - south
     - 510
     - -10
     -
   * - ``aring_outward_in``, ``dring_outward_in``
     - near
     - 355
     - 0
     -
   * - ``aring_inward_in``, ``dring_inward_in``
     - far
     - 355
     - 0
     - tied to 0 at slices 0 and 7 for the address ring, which does not turn
   * - ``aring_outward_out``, ``dring_outward_out``
     - far
     - 600
     - -20
     - the address ring's outputs of slices 0 and 7 are left open
   * - ``aring_inward_out``, ``dring_inward_out``
     - near
     - 600
     - -20
     -
   * - ``scan_in``
     - south
     - 2,045
     - -40
     - ``shift`` only, held at 0 in ``func``
   * - ``scan_out``
     - south
     - 2,045
     - -40
     - ``shift`` only, no budget in ``func``
   * - ``scan_en``
     - north
     -
     -
     - held at 0 in ``func`` and at 1 in ``shift``
   * - ``clk``
     - north
     -
     -
     - 180 to 220 after the top's ``clk`` port at SS and 110 to 150 at FF,
       the eight pins within 15
   * - ``rst_n``
     - north
     - 400
     - 0
     -
   * - ``slice_id``
     - south
     - 100
     - 0
     - tied at the top

``make budget-check`` holds every pin of all eight slices to these budgets,
the mirrored copies included. It times the block flat across both levels on
the final netlists and extracted parasitics, in both modes at SS and at FF,
and takes the figures from the slice's constraint files, which the timer
writes out port by port. Only paths of ``clk`` count, so the raw resets and
the register port are left out.

The check asks that every copy keep in the block at least the slack of its
own sign-off, in which its clock pin was ideal. Each level's figures count
from its register nearest the mean clock arrival at its registers, as the
constraints pick it, on the late arrival for ``-max`` and the early arrival
for ``-min``. An input is read at the cells that it drives inside the slice.
Its latest arrival must come no later than the ``-max`` figure after the
late arrival at the copy's reference register, less the spread between the
late and early arrival at the copy's clock pin, because the block launches
it against the late arrival there and captures it on the early one. Its
earliest arrival must come no earlier than the ``-min`` figure after the
early arrival at the reference register, plus the same spread. An output is
read at its driver inside the slice. The latest change that still meets
setup at every load in the top or the neighbour must come no earlier than
the period less 28 ps and the ``-max`` figure after the late arrival at the
reference register. The earliest change that meets hold must come no later
than 10 ps less the ``-min`` figure after its early arrival. Reading at the
cells beside the pin puts their few micrometres of wire on the top's side,
and no credit is taken for the root of the tree that both ends share, so the
check errs on the safe side.

The top's constraints count its port delays from the register nearest the
mean of all registers, which in the flat design is a slice register. The
script moves the times at every slice pin that is wired to a port of the top
through buffers alone to the top's own reference register, as in the top's
sign-off.

Pins without a timed path are listed with their count and reason, and are not
failed. They are the tied pins, which must carry a constant, ``scan_en`` and
``scan_in`` in ``func``, which must carry the value that the constraints
hold, the open outputs, and ``scan_out`` in ``func`` and ``clk``, which have
no port delay. The clock pins are held to their latency by the clock-tree
script (Sign-off scripts, section Insertion delay, skew and slice clock pins).
A slice never forwards the payload of the address-ring slot that it owns,
because the tied ``slice_id`` holds the clock gate of those registers shut,
and it puts its own status into its field of the inward leg. Between two
neighbours, the 39 payload bits of the slot owned by the slice nearer the
spine are therefore never launched, and the 13 bits of its status field are
never sampled. The check fails on any missed budget, on a pin whose value is
not the held one, on a pin that it cannot read and on a session that did not
finish. Its fault run makes one data-ring wire into slice 2 two hundred times
as heavy and expects a miss at that pin.

The top of ``top-outline-2-signoff-2`` was built against the earlier lane and
bank figures (420 and 515 ps, and -40 ps), and on it the check fails
(``budget-check-1``). The lane, bank and scan pins miss at SS in every copy,
the lane outputs by up to 44.2 ps, and ``rst_n`` arrives up to 150.1 ps after
its figure in six copies. The spine's stops need the inward ring outputs of
slices 3 and 4 to hold up to 29.9 ps longer than the ``-min`` figure of
those pins promises. The flat timing of that layout meets, because the
slices use less of the cycle than their budgets allow. On the top of
``top-full-height`` (``budget-check-2``) the lane, bank and scan pins meet
with at least 3.4 ps, except ``lane_load_error`` of slices 2 and 5, which
misses by up to 0.2 ps at FF. ``rst_n`` of slice 2 arrives 64.2 ps after its
figure at SS, and the spine's stops need the inward ring outputs of slices 3
and 4 to hold up to 34.6 ps longer at SS and 3.9 ps at FF. Every other ring
pin meets. The budget report of section Lane and bank ports
reads the slice's registers through its clock pins and timing view, and gives
4.3 ps or more for the lane and bank pins of that layout.

What checks them
----------------

The slice's sign-off run holds its constraint files to the figures of this
chapter, and times each level against them. Neither level's run sees the
channel, the pin mismatch or the derate on the top's tree, so the ring hops
and the lane and bank paths are also timed flat across both levels by the
project's own script, for setup at SS and hold at SS and FF. On the layouts
of ``top-outline-2-signoff-2`` and ``slice-tall-signoff-1`` the flat run
meets in both modes (``own-checks-2``). Its worst setup path (+7.9 ps at SS)
runs from ``bank_rsp_valid`` through the port buffer into slice 7, so the
miss at the slice pins above costs no flat slack. Its worst hold (+6.8 ps at
FF) lies inside slice 7, the same figure as the slice's own sign-off, and
every ring hop meets with at least 157.6 ps of setup and 39.1 ps of hold.
Flat timing has not been run on the top of ``top-full-height``.
