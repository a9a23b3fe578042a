Clocking
========

Pulpit-VLSU has two clocks. ``clk`` runs every flop, SRAM and clock gate of
the slices and the spine, except the few registers of the register port that
run on ``reg_clk``. Both enter at the spine's north edge. The top owns the
distribution of ``clk`` to the eight slice clock pins, and each slice owns its
tree from that pin to its sinks.

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period, ``func``
     - period, ``shift``
     - sinks
   * - ``clk``
     - 0.937 ns (1.067 GHz)
     - 10 ns
     - slices and spine
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - register port, ``reg_clk`` side, and its reset synchronizer

Both clocks carry 28 ps of setup and 10 ps of hold uncertainty. Setup is timed
at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - clock gates
     - use
   * - ``func``
     - 0
     - follow their enables
     - normal operation
   * - ``shift``
     - 1
     - open
     - scan shift at 100 MHz

Resets
------

Both resets are asynchronous inputs, active low. Each is synchronized in its
own domain and acts synchronously from there on. The synchronizers have no
reset of their own, so the clocks must run while a reset is asserted.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - synchronizer
     - reaches
   * - ``rst_n``
     - ``vlsu_sync``, three flops on ``clk``, in the spine
     - the spine's synchronous reset, and the ``rst_n`` pin of every slice
   * - ``reg_rst_n``
     - ``vlsu_sync``, three flops on ``reg_clk``, in the spine
     - the ``reg_clk`` side of the register port

The synchronized core reset runs from the synchronizer in the spine's north
part to the ``rst_n`` pin of every slice, up to about 375 um, on M6 in the
slices' corridor. It is timed as an ordinary ``clk`` path and repeated by
buffers and inverters in the upper rows of the spine and the channels
(``top-full-height``). Each slice registers it twice more before its own
fan-out, so the slice's reset tree has a full cycle. A slice therefore enters
and leaves reset two cycles after the spine, and the spine keeps
``seq_ready`` low until the slices are out of reset.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Only the register port crosses between ``reg_clk`` and ``clk``. It uses a
four-phase handshake of two levels, each through its own synchronizer, and
the data on either side is held stable while the other side samples it.

.. list-table:: Crossings
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - ``rst_n``
     - asynchronous
     - ``clk``
     - ``vlsu_sync``, three flops
   * - ``reg_rst_n``
     - asynchronous
     - ``reg_clk``
     - ``vlsu_sync``, three flops
   * - request level
     - ``reg_clk``
     - ``clk``
     - ``vlsu_sync``, two flops
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - ``clk``
     - held in the register port's own flops from the start of the access, sampled when the synchronized request is seen
   * - acknowledge level
     - ``clk``
     - ``reg_clk``
     - ``vlsu_sync``, two flops
   * - read data
     - ``clk``
     - ``reg_clk``
     - held by the ``clk`` side, sampled when the synchronized acknowledge is
       seen

The held data paths carry a bounded delay, shorter than the two cycles that
the qualifying level spends in its synchronizer, so the data has settled
before it is sampled.

Clock trunk
-----------

The top's tree for ``clk`` is a balanced binary trunk along the north edge of
the block, built by the placement stage's trunk script and kept as placed by
the clock-tree step. Its buffers stand only in the spine and the channels,
because the top places no cell inside a slice. The root stands in the spine's
top row under the ``clk`` port (x = 390.3 um). The first level branches in the
channels between slices 1 and 2 and between slices 5 and 6, and the second
level in the channels between slices 0 and 1, 2 and 3, 4 and 5, and 6 and 7.
Each second-level buffer, called a pair buffer, drives one leaf wire to the
clock pin of each slice beside it. The slice clock pin is on the slice's
centre line, which a mirrored slice keeps in place.

Figures of the trunk are measured on the final DEF of
``top-outline-2-signoff-2``. The top of ``top-full-height`` keeps the same
buffers, places and wire lengths between them, and routes the trunk in the
slices' corridor alone (section Trunk routing).

.. list-table:: Trunk buffers
   :header-rows: 1

   * - level
     - cell
     - place (x, um)
     - drives
   * - root
     - ``BUFx16f_ASAP7_75t_L``
     - spine, 390.3
     - both first branches and the spine's own branch
   * - first branch
     - ``BUFx16f_ASAP7_75t_L``
     - channels 1/2 (186.4) and 5/6 (594.2)
     - two pair buffers and one ring-stop copy
   * - pair buffer
     - ``BUFx12f_ASAP7_75t_L``
     - channels 0/1 (93.2), 2/3 (279.6), 4/5 (501.0), 6/7 (687.4)
     - the clock pins of the two slices beside it
   * - ring-stop copy
     - ``BUFx12f_ASAP7_75t_L``
     - channels 2/3 and 4/5, one row below the pair buffer
     - a delay buffer and the tree of one ring stop's registers
   * - spine branch
     - ``BUFx12f_ASAP7_75t_L``
     - spine, under the root
     - four delay buffers and the tree of the rest of the spine

.. list-table:: Trunk, cell centre to load, either half
   :header-rows: 1

   * - segment
     - distance (um)
     - routed net (um of M6, M7)
   * - root to a first branch
     - 203.9
     - 407.8 and 3.6, both halves and the spine branch
   * - first branch to a pair buffer
     - 93.2
     - 188.1 and 2.6 in each half
   * - pair buffer to a slice clock pin
     - 46.8 to 46.9
     - 93.2 and 1.0 to 1.4 per pair
   * - root to any slice clock pin
     - 343.9 to 344.0
     -

Every path from the root to a slice clock pin passes the same three buffer
cells and about 344 um of wire, in the same order, and every buffer of a
level drives the same load. The plan had a repeater on each first-level wire
(four buffers on every path, 276.8 um of wire). The wider slices lengthened
the wires, and the root drives its 204 um to a first branch directly, since a
repeater halfway won nothing in the placement study (``top-place-3``).

The trunk's nets keep the least width (0.032 um) on M6 and M7 and twice the
spacing (0.064 um). The width tables allow 0.16 um next, which the corridor
cannot hold (``top-cts-1``). At this width 191 um of the root's wire took
47 ps in the clock-tree study and handed the branch a 157 ps edge, so every
trunk buffer is of the LVT threshold. The tree below the trunk uses LVT
buffers too, so that both scale alike between the corners.

Trunk routing
~~~~~~~~~~~~~

The trunk is routed on M6 in the slices' corridor, the band along the north
edge of every slice that the slice leaves free of M6 (Floorplan, section
Layers), and reaches the slice clock pins by vias from there. With the slices
on the full height no band is left above them. The top of
``top-outline-2-signoff-2``, whose slices stood between six rows of port
buffers at each of the die's north and south edges, ran 882 um of its
1,157 um of M6 in the band above the slices, over the north rows.

Spine branches
~~~~~~~~~~~~~~

The spine's ring-stop registers (1,954) are clocked from copies of the pair
buffers, one in each of the channels beside the spine, driven by the first
branch of their half. Each copy drives one delay buffer and a tree built by
the clock-tree step, whose first wire runs 92 to 96 um on M6 and about 32 um
on M7 towards the spine. The rest of the spine (1,640 registers on ``clk``)
hangs on its own branch from the root, behind four delay buffers.

After the clock tree a script puts delay buffers behind each of the three
spine branches while that brings the mean arrival of its registers nearer to
the mean arrival at the slices' registers (clock pin plus the slice's own tree
by its timing view) at the worse corner. The branches are balanced on the
router's estimate without a bias. The estimate follows the router's
extraction rules and reads the spine's registers within 7 ps of extraction at
both corners (``top-full-height``). The estimate from the platform's layer
values, used before, priced the trunk's wire at 0.28 fF/um against 0.11 fF/um
extracted and read the spine's own branch about 35 ps early, so that branch
was balanced with a bias of 35 ps (``top-cts-1``), which is now taken out. A
bias of 30 ps on the ring-stop branches left their registers 34 ps before
the slices' at SS on the extracted layout (``top-outline-2-signoff``).

A ring-stop register exchanges data over one hop with registers of slice 3
or 4. These are the slice's stop registers on that leg and, for the elements
that the slice takes, its queues and landing buffer, and they lie a whole
slice tree (about 200 ps at SS) behind the slice clock pin. The plan first
held the ring-stop leaves to the 15 ps window of the slice clock pins, which
was wrong, since it would have clocked the stops a slice tree ahead of the
registers they exchange data with. The ring budgets assume that the registers
at the two ends of a hop share the 40 ps window of a slice's registers
(Budgets, section Ring pins), so each ring-stop register is held to the window
of its own partners instead (section Latency budget). The ring stops
therefore hang on copies of the pair buffers and are matched to the slices'
registers by delay buffers.

``reg_clk`` has a small tree of its own in the spine, near its pin. It is not
balanced against ``clk``.

Latency budget
--------------

The slice's timing views carry its own tree in their clock arcs and take the
arrival at the clock pin from the top, and every port budget counts from the
mean arrival at its own level's registers. The latency at the slice clock pin
therefore cancels out of both. What the budgets assume is the spread between
the pins and the derate on the part of the top's tree that two neighbours do
not share (Budgets, section Ring pins), which grows with the latency.

.. list-table:: Clock budget
   :header-rows: 1

   * - segment
     - SS
     - FF
   * - ``clk`` port to every slice clock pin
     - 180 to 220 ps
     - 110 to 150 ps
   * - spread between the eight slice clock pins
     - 15 ps
     - 15 ps
   * - slice clock pin to every flop and SRAM clock pin
     - 230 ps, within 40 ps
     -
   * - ring-stop register against the mean of the slice registers that it
       exchanges data with
     - within 20 ps
     - within 20 ps
   * - other spine registers against the mean of the slices' registers
     - within 40 ps
     - within 40 ps
   * - insertion delay, flat, to any sink
     - at most 600 ps (target 450 ps)
     - at most 600 ps
   * - skew over the whole block, flat
     - at most 100 ps (target 80 ps)
     - at most 100 ps

The upper ends at the slice clock pin come from the ring budgets, which bound
the part of the tree that two neighbours do not share by the whole latency to
a pin, and take 10% of it for the 5% derate at each end. At SS the ring's setup
requirement counts 22 ps for it, 10% of 220 ps, and the planned mean insertion
delay of 450 ps counts from the same 220 ps. At FF the hold requirement of a
hop, 20 + 10 - 15 - 0.1 L >= 0, holds for a latency L up to 150 ps. The Budgets
chapter counts 15 ps at FF, for the upper end, where the requirement holds
with no margin. The lower ends lie 40 ps below the upper ones, the allowance
that the lane and bank budgets give between the spine's sinks and the slices'
mean. No port budget needs them, but they bound the block's insertion delay
that the chip is given (Integration notes, section Clocks), since every
register of the block is balanced to the slice pins.

The planned targets follow from the segments. The mean insertion delay is
220 + 230 = 450 ps. A slice sink lies within 7.5 + 20 = 27.5 ps of that mean,
and a spine sink within 40 ps, so no two sinks are more than 80 ps apart and
the latest arrives by 490 ps. The 20 ps between the skew target and its limit
is left for on-chip variation and the spread between corners.

The project's clock-tree script (``make clock-tree``) checks the slice clock
pins, the ring-stop registers, the insertion delay and the skew. It links both
levels flat, reads the final netlists and extracted parasitics of both
levels' sign-off runs (``slice-tall-signoff-1`` and
``top-outline-2-signoff-2``), and takes nominal arrivals in ``func``. It reads
the latency at a slice clock pin at the three cells that the pin drives, a few
micrometres inside the slice. It fails if any pin leaves the range of its
corner or the eight pins spread over more than 15 ps, and if a ring-stop
register lies more than 20 ps from the mean of its partners. The 39 payload
registers of each slice's address stop whose clock gates constants hold shut
in ``func`` receive no clock edge there and are left out. The figures below
come from run ``clock-checks``.

.. list-table:: Clock budget, as built
   :header-rows: 1

   * - segment
     - SS
     - FF
   * - ``clk`` port to every slice clock pin
     - 183.9 to 189.3 ps (5.4 ps)
     - 128.8 to 134.4 ps (5.6 ps)
   * - slice clock pin to every flop and SRAM clock pin
     - 230.7 ps mean, skew 34.5 ps (``slice-tall-signoff-1``)
     - 131.7 ps mean (``slice-tall-signoff-1``)
   * - ring-stop register against its partners' mean
     - -33.5 to +3.3 ps
     - -26.9 to -2.7 ps
   * - other spine registers against the slices' registers
     - +34.0 ps (mean, ``top-outline-2-signoff-2``)
     - -12.3 ps (mean, ``top-outline-2-signoff-2``)
   * - insertion delay, flat, to any sink
     - 346.9 to 423.4 ps
     - 208.1 to 262.0 ps
   * - skew over the whole block, flat
     - 76.4 ps
     - 53.9 ps

The slice's own tree is measured by the slice's sign-off run. The mean arrival
at the spine's registers against the slices' registers is read by the top
flow's final stage on its own extraction, the slice counted by its timing view.

.. list-table:: ``clk`` port to each slice clock pin, latest arrival (ps)
   :header-rows: 1

   * - slice
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - SS
     - 185.3
     - 185.0
     - 187.3
     - 187.1
     - 189.3
     - 188.7
     - 186.0
     - 185.3
   * - FF
     - 130.2
     - 129.9
     - 132.6
     - 132.5
     - 134.4
     - 133.8
     - 131.1
     - 130.5

All eight pins lie inside the range of each corner and within 5.4 ps of each
other at SS and 5.6 ps at FF, so the budget holds in every placement. The
trunk reaches the pins about 30 ps earlier than the upper end at SS, because
its buffers are of the LVT threshold (an RVT trunk gave 225.8 to 230.2 ps on
the first outline, ``top-cts-1``). The inner pairs (slices 2 and 3, 4 and 5)
arrive 1 to 4 ps later than the outer ones at both corners. The flow's own
extraction reads the pins at 179.5 to 183.2 ps at SS (3.6 ps) and 120.2 to
124.0 ps at FF (3.9 ps), 4 to 6 ps earlier than the sign-off parasitics.

The clock-tree script has not been run on the top of ``top-full-height``.
The flow's trunk report reads its pins at 176.5 to 179.5 ps at SS and 117.9
to 121.2 ps at FF on the flow's own extraction, the SS figures below the
lower end of 180 ps, so that end is still to be read on the sign-off
parasitics. On the top built on the slice of the response-buffer scheme the
flow reads the pins at 210.5 to 219.1 ps at SS and 146.5 to 154.7 ps at FF,
within 8.6 and 8.2 ps, the latest FF pins over the upper end of 150 ps
(``rate-layout-probe``). Neither top was checked by the script.

Ring-stop registers
~~~~~~~~~~~~~~~~~~~

The spine's stops launch into the near-edge inputs of slices 3 and 4 and
capture from their near-edge outputs. The script finds the partners of every
ring-stop register bit by bit in the timing graph, through the slice's pins of
each leg, and compares the register's arrival with the mean arrival of its
partners. On the outward legs a spine register reaches the slice's stop
registers and also the registers that take the slice's own elements (its
queues and landing buffer), so these legs have more partners than registers.
A data-ring register of a stop captures from one slice and launches into the
other, so it is checked on both legs.

.. list-table:: Ring-stop registers against their partners, ``clock-checks``
   :header-rows: 1

   * - slice pins
     - stop
     - registers
     - partners
     - partners' mean, SS (ps)
     - offset, SS (ps)
     - offset, FF (ps)
   * - slice 3, ``aring_outward_in``
     - west
     - 165
     - 3,361
     - 391.1
     - -25.2 to +3.3
     - -23.9 to -9.1
   * - slice 3, ``dring_outward_in``
     - west
     - 760
     - 3,678
     - 392.5
     - -29.3 to +1.6
     - -21.4 to -2.7
   * - slice 3, ``aring_inward_out``
     - west
     - 52
     - 52
     - 383.8
     - -19.9 to -16.8
     - -26.5 to -24.1
   * - slice 3, ``dring_inward_out``
     - east
     - 760
     - 760
     - 390.5
     - -23.3 to -4.2
     - -20.8 to -6.0
   * - slice 4, ``aring_outward_in``
     - east
     - 165
     - 3,361
     - 393.3
     - -27.1 to +1.5
     - -23.4 to -7.5
   * - slice 4, ``dring_outward_in``
     - east
     - 760
     - 3,678
     - 394.7
     - -33.5 to -12.1
     - -25.5 to -12.5
   * - slice 4, ``aring_inward_out``
     - east
     - 52
     - 52
     - 386.0
     - -19.4 to -13.5
     - -24.3 to -21.7
   * - slice 4, ``dring_inward_out``
     - west
     - 760
     - 760
     - 392.7
     - -19.4 to -1.3
     - -26.9 to -5.2

Five legs at SS and all eight at FF miss the window, every one of them on the
early side, so the check fails and the miss is listed in ``signoff/pending``.
The ring-stop registers arrive at 364.5 to 389.6 ps at SS and 227.9 to
241.9 ps at FF, 1.7 to 26.8 ps and 7.7 to 21.7 ps before the mean of slices 3
and 4 (391.3 and 249.6 ps), while the means of their partners lie within
6.4 ps of it. The flow balances the ring-stop branches on its own extraction,
by which they arrived 8.5 ps after the slices' registers at SS and 2.5 ps
before them at FF (``top-outline-2-signoff-2``). The sign-off parasitics put
them earlier, and this run did not trace the difference to its cause. The
spread of each stop's registers, up to 23.3 ps at SS, fits the window, and
delaying the west branch by about 14 ps and the east branch by about 17 ps at
SS would bring every leg inside it at both corners. Flat timing meets every
hop nevertheless, the spine's hops included (``own-checks-2``).

The latest sink at SS is a register of the spine's address generator, since
the spine's own branch lands 34 ps after the slices' registers there, and the
earliest a ring-stop register. At FF the latest is a flop of slice 4 and the
earliest a register of the hazard table.

The sign-off run of the top reads a mean arrival of 382.6 ps at SS and
227.0 ps at FF over the top's own registers, with 59.8 ps of skew among them
and a largest clock-pin slew of 29.2 ps at TT (``top-outline-2-signoff-2``). The load of
the SRAM clock pins comes from the slice's single typical SRAM view, so the
figures that include them are estimates.

Why the budget holds in every placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's internal tree is built once, in the hardened slice, and measured
from its clock pin. Mirroring about the y axis changes no cell, wire length or
layer inside the slice, so its latency and window hold for the MY copies as
for the R0 copies. They also depend on the transition at the clock pin, and
every pin is driven by an identical leaf (a ``BUFx12f`` pair buffer, about
47 um of M6 and one slice clock pin as its share of the load), so every copy
sees the same transition.

The top's paths to the eight pins are copies of one another, cell for cell,
and their wires differ by little. Their delays therefore scale together
between SS and FF, whatever the share of wire and cell delay, and the near and
far pairs stay matched at every corner. What remains of the 15 ps is on-chip
variation and local differences in routing, coupling and vias, which the
final layout keeps to 5.4 ps at SS and 5.6 ps at FF by the sign-off
parasitics (``clock-checks``).

The spine's stops would break this if they were clocked like the rest of the
spine. Their hops into slices 3 and 4 are the shortest of the ring, and a
spine branch of different make drifts against the slices' leaves from SS to
FF, as the rest of the spine does (+34.0 ps at SS, -12.3 ps at FF). The
ring-stop copies hang from the first branches beside the pair buffers, so the
stops scale with the slices' leaves between the corners. On the final layout
they arrive early against their partners by much the same amount at SS and
at FF (section Ring-stop registers).

The worst clock difference between the two ends of a ring hop between slices
is thus 15 ps from the top plus 40 ps within the slices. Every ring hop is
timed flat across both levels by the project's own script, for setup at SS
and for hold at SS and at FF. On the layouts of ``top-outline-2-signoff-2``
and ``slice-tall-signoff-1`` every hop meets in both modes
(``own-checks-2``), the worst with 157.6 ps of setup at SS and 39.1 ps of hold at FF, and
the whole block meets setup by 7.9 ps at SS and hold by 6.8 ps at FF.

The top is balanced against the latency of the routed slice. A slice abstract
written before routing can differ from the routed one by more than the 15 ps
window. With the placement-stage views the slice clock pin carried every flop
of the slice (466 fF), and only a routed slice with its own tree presents a
small pin (``top-place-3``, ``top-cts-1``). The top of ``top-full-height``
was built on the own views of the routed slice of ``slice-tall-signoff-1``.

SRAM clock pins
~~~~~~~~~~~~~~~

The SRAM clock pins hang on their slice's register tree, not on a separate
macro tree. Before the tree is built, each pin gets a buffer of its own
(``BUFx8_ASAP7_75t_L``) beside it, on the side that the pins face, and the
buffer's input takes the pin's place on the clock net. The tree builder counts
that input as one more sink and the buffer's delay as its insertion delay, so
it balances the SRAM pins with the registers and taps each buffer off the
tree near its SRAM.

On the routed slice the ECO then gives each SRAM pin a lead over the
registers' mean. Each SRAM's buffer stays on the net that the tree gave it or
moves to the net one level up, in one of four sizes (``BUFx6f`` to
``BUFx16f``), whichever brings the pin nearest to 12 ps ahead of the mean on
estimated wires. The store buffer's write data comes from the lane port with
45 ps of hold budget and needs 50 ps of hold at the SRAM, and each picosecond
of lead saves hold delay at FF that would cost about two at SS. With sizing
alone, which gave about 5 ps of lead, the sign-off's timing missed setup on
those paths by 1.1 ps.

Each SRAM has two clock pins, both on ``clk``, and each presents 25 fF, about
55 times the clock pin of a scan flop (0.45 fF). The SRAM view gives a fixed
clock-to-output of 218 ps and 50 ps of setup and hold at every corner. It is a
single typical view, so timing into and out of the SRAMs is an estimate.

The slice's tree is built from LVT buffers, with its wires estimated on M5,
skew bounded at 30 ps and 60 ps of slew at SS. It has 455 buffers in six
levels (``slice-clock-route``). By the router's extraction of the routed
slice the window over every flop and SRAM clock pin is 32.4 ps at SS and
28.0 ps at FF, inside the 40 ps that the ring budgets assume.

.. list-table:: Latency from the slice clock pin, router's extraction (``slice-clock-route``)
   :header-rows: 1

   * - pins
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - 7,408 flops
     - 235.4 / 250.9 / 263.8
     - 128.0 / 142.3 / 155.9
   * - skew buffer, ``wclk`` and ``rclk``
     - 245.9, 246.3
     - 145.5, 145.8
   * - store buffer, ``wclk`` and ``rclk``
     - 231.3, 231.5
     - 137.1, 137.2
   * - window, flops and SRAM pins
     - 32.4
     - 28.0

The early end is the store buffer, whose buffer moved one level up in the
ECO, and the late end the clock-gated registers of the bank queue. The block's
figures above still come from the slice of ``slice-tall-signoff-1``, whose
SRAM pins were hung on the tree after it was built, from the net of the
nearest register leaf. Those wires slowed the gated branches beside them and
left the store buffer's pins early, so its window was 42.8 ps at SS over all
four SRAM pins and 26.6 ps at FF.

Scan
----

Every flop is a scan flop. A chain stays inside one slice, or inside the
spine, and in one clock domain, and holds at most 500 flops. Chains are
stitched by location after the first global placement. Scan ports are in the
RTL and keep their names through synthesis.

.. list-table:: Scan chains of the RTL
   :header-rows: 1

   * - partition
     - domain
     - chains
     - ``scan_in`` and ``scan_out`` bits
     - flops
   * - slice ``k``
     - ``clk``
     - 24
     - ``[k*24 +: 24]``
     - 10,323 in synthesis, up to 431 a chain
   * - spine
     - ``clk``
     - 12
     - ``[192 +: 12]``
     - 3,594, 299 or 300 a chain
   * - spine
     - ``reg_clk``
     - 1
     - ``[204]``
     - 49

The table gives the chains of the RTL, 205 in the block. The slice of
10,323 flops would need chains of 646 with 16, over the 500 of the
specification. Every layout of the block built so far holds the earlier
netlist with 16 chains a slice (463 flops each) and the spine's on bits 128
to 140, 141 chains in all, and the scan shift through the whole block was
simulated on those (``tests``). The slice with 24 chains went through layout
once (``rate-layout-probe``), and its chains have not been simulated.

In ``shift`` both clocks run at 10 ns and every clock gate is open, since
``scan_en`` drives the test enable of every gate. ``scan_en`` enters at the
spine's north edge and is buffered from there to every slice, on M6 in the
slices' corridor, with its repeaters in the upper rows of the spine and the
channels. In
each slice a tree of its own reaches every scan flop and clock gate. It is
timed in ``shift`` only and is held at 0 in ``func``.

Clock gating
------------

Clock gates are ``vlsu_clock_gate`` instances, each around one
``ICGx1_ASAP7_75t_R``. They stand on register banks that load under an
enable: ring data bits under their valid bit, and the entries of queues,
buffers and tables. State that reset must clear (valid, arrival, error and
pointer bits) never sits behind a gate whose enable can be low during reset,
so a gate either holds payload only or takes the reset into its enable.

A gate is a level of its slice's tree, and the 230 ps budget includes it. Its
enable must settle before the clock reaches the gate, which is earlier than
the clock at its registers. Gates are therefore placed next to the registers
they drive, so that they sit close to the leaves and the enable keeps most of
the cycle. The SRAM clocks are not gated. The SRAMs are controlled by their
read and write enables.

First outline
-------------

On the first outline (slices of 91.320 x 125.000 um, run ``top-signoff-1``)
the same trunk stood 211.3 um from the root to each first branch and 95.3 um
from a first branch to each pair buffer, 354 um from the root to any slice
clock pin. The figures below were read the same way as those of the second
outline.

.. list-table:: Clock figures of the first outline
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``clk`` port to the slice clock pins, sign-off parasitics
     - 179.2 to 190.7 ps
     - 124.7 to 134.8 ps
   * - slice tree, mean and skew (``slice-signoff-3``)
     - 223.3 ps, 23.5 ps
     - 126.1 ps
   * - ring-stop registers against the slices' registers
     - +8.1 ps
     - -0.4 ps
   * - other spine registers against the slices' registers
     - +9.9 ps
     - -31.0 ps
   * - insertion delay, flat
     - 334.6 to 405.0 ps
     - 183.9 to 260.0 ps
   * - skew, flat
     - 70.4 ps
     - 76.0 ps
