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
part to the ``rst_n`` pin of every slice, up to about 355 um, on M6 in the
corridor and on M4 and M6 above the slices. It is timed as an ordinary
``clk`` path and repeated by five or six buffers in the north edge rows on the
way to the far slices. Each slice registers it twice more before its own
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
top row under the ``clk`` port (x = 401.9 um). The first level branches in the
channels between slices 1 and 2 and between slices 5 and 6, and the second
level in the channels between slices 0 and 1, 2 and 3, 4 and 5, and 6 and 7.
Each second-level buffer, called a pair buffer, drives one leaf wire to the
clock pin of each slice beside it. The slice clock pin is on the slice's
centre line, which a mirrored slice keeps in place.

Figures of the trunk are measured on the final DEF of ``top-signoff-1``.

.. list-table:: Trunk buffers
   :header-rows: 1

   * - level
     - cell
     - place (x, um)
     - drives
   * - root
     - ``BUFx16f_ASAP7_75t_L``
     - spine, 401.9
     - both first branches and the spine's own branch
   * - first branch
     - ``BUFx16f_ASAP7_75t_L``
     - channels 1/2 (190.6) and 5/6 (613.3)
     - two pair buffers and one ring-stop copy
   * - pair buffer
     - ``BUFx12f_ASAP7_75t_L``
     - channels 0/1 (95.3), 2/3 (285.9), 4/5 (518.0), 6/7 (708.6)
     - the clock pins of the two slices beside it
   * - ring-stop copy
     - ``BUFx12f_ASAP7_75t_L``
     - channels 2/3 and 4/5, one row below the pair buffer
     - a delay buffer and the tree of one ring stop's registers
   * - spine branch
     - ``BUFx12f_ASAP7_75t_L``
     - spine, under the root
     - three delay buffers and the tree of the rest of the spine

.. list-table:: Trunk, cell centre to load, either half
   :header-rows: 1

   * - segment
     - distance (um)
     - routed net (um of M6, M7)
   * - root to a first branch
     - 211.3
     - 423.6 and 6.0, both halves and the spine branch
   * - first branch to a pair buffer
     - 95.3
     - 191.1 and 4.0 (west), 192.4 and 8.3 (east)
   * - pair buffer to a slice clock pin
     - 47.8
     - 95.3 to 96.4 and 1.3 to 8.1 per pair
   * - root to any slice clock pin
     - 354.4
     -

Every path from the root to a slice clock pin passes the same three buffer
cells and about 354 um of wire, in the same order, and every buffer of a
level drives the same load. The plan had a repeater on each first-level wire
(four buffers on every path, 276.8 um of wire). The wider slices lengthened
the wires, and the root now drives its 211 um to a first branch directly,
since a repeater halfway won nothing in the placement study
(``top-place-3``).

The trunk's nets keep the least width (0.032 um) on M6 and M7 and twice the
spacing (0.064 um). The width tables allow 0.16 um next, which the corridor
cannot hold (``top-cts-1``). At this width 191 um of the root's wire took
47 ps in the clock-tree study and handed the branch a 157 ps edge, so every
trunk buffer is of the LVT threshold. The tree below the trunk uses LVT buffers too, so that both scale
alike between the corners.

The trunk is routed on M6, in the slices' corridor and in the band above the
slices over the north edge rows (y = 126.3 to 128.7 um). Of its 1,190 um of
M6, 365 um lie at the height of the corridor and 825 um above the slices. The slice clock
pins are on the slices' north edge, so either band reaches them.

Spine branches
~~~~~~~~~~~~~~

The spine's ring-stop registers (1,954) are clocked from copies of the pair
buffers, one in each of the channels beside the spine, driven by the first
branch of their half. Each copy drives a delay buffer and a tree built by the
clock-tree step, whose first wire runs 75 to 120 um towards the spine. The rest of the spine (1,640 registers on ``clk``)
hangs on its own branch from the root, behind three delay buffers.

After the clock tree a script puts delay buffers behind each of the three
spine branches while that brings the mean arrival of its registers nearer to
the mean arrival at the slices' registers (clock pin plus the slice's own tree
by its timing view) at the worse corner. The placement estimate reads the
spine's own branch about 35 ps early, so that branch is balanced on the
estimate plus 35 ps (``top-cts-1``).

The plan had the ring stops on an exact replica of a slice leaf, with the same
buffers and wire lengths. As built they hang on copies of the pair buffers and
are matched to the slices by delay buffers, which hold them within 8.1 ps of
the slices' registers at SS and FF (table below).

``reg_clk`` has a small tree of its own in the spine, near its pin. It is not
balanced against ``clk``.

Latency budget
--------------

The budget is given at SS, and the spread at SS and at FF. The measured
figures at the slice clock pins and at the spine's registers are read on the
final layout by the top flow's final stage with its own extraction, the slice
counted by its timing view (``top-cts-1``, final layout, which is the layout
of ``top-signoff-1``). The slice's own tree is measured by the slice's
sign-off run.

.. list-table:: Clock budget and measured latency
   :header-rows: 1

   * - segment
     - budget
     - as built, SS
     - as built, FF
   * - ``clk`` port to every slice clock pin
     - 220 ps at SS, within 15 ps at SS and at FF
     - 182.0 to 189.4 ps (7.4 ps)
     - 122.3 to 129.9 ps (7.6 ps)
   * - slice clock pin to every flop and SRAM clock pin
     - 230 ps at SS, within 40 ps
     - 223.3 ps mean, skew 23.5 ps (``slice-signoff-3``)
     - 126.1 ps mean (``slice-signoff-3``)
   * - ring-stop registers against the slices' registers
     - within 15 ps of a slice leaf
     - +8.1 ps (mean)
     - -0.4 ps (mean)
   * - other spine registers against the slices' registers
     - within 40 ps
     - +9.9 ps (mean)
     - -31.0 ps (mean)
   * - insertion delay, flat, to any sink
     - at most 600 ps (target 450 ps)
     - 334.6 to 405.0 ps (flat script)
     - 183.9 to 260.0 ps (flat script)
   * - skew over the whole block, flat
     - at most 100 ps (target 80 ps)
     - 70.4 ps (flat script)
     - 76.0 ps (flat script)

.. list-table:: ``clk`` port to each slice clock pin, final layout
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
   * - SS (ps)
     - 183.3
     - 183.3
     - 185.3
     - 185.1
     - 189.3
     - 189.4
     - 182.9
     - 182.0
   * - FF (ps)
     - 123.6
     - 123.6
     - 125.8
     - 125.6
     - 129.8
     - 129.9
     - 123.3
     - 122.3

The planned targets follow from the segments. The mean insertion delay is
220 + 230 = 450 ps. A slice sink lies within 7.5 + 20 = 27.5 ps of that mean,
and a spine sink within 40 ps, so no two sinks are more than 80 ps apart and
the latest arrives by 490 ps. The 20 ps between the skew target and its limit
is left for on-chip variation and the spread between corners.

As built, the trunk reaches the slice pins 31 ps earlier than its budget at
SS, because its buffers are of the LVT threshold (an RVT trunk gave 225.8 to
230.2 ps, ``top-cts-1``). The budgets count from the mean arrival at each
level's registers, so the earlier arrival changes no port budget. By the
flow's extraction the inner pairs (slices 2 and 3, 4 and 5) arrive 2 to 7 ps
later than the outer ones, and by the sign-off parasitics slices 6 and 7 are
the earliest and slices 2 and 3 the latest. The spread stays inside 15 ps at
both corners by either.

The flat figures come from the project's clock-tree script
(``make targets``), which reads both final layouts with their sign-off
parasitics. The latest sink at both corners is a flop of slice 2 and the earliest a register
of the spine's register unit. With those parasitics the script reads the
slice clock pins at 179.2 to 190.7 ps at SS (11.5 ps) and 124.7 to 134.8 ps
at FF (10.1 ps). It also holds the ring-stop copies and their delay buffers
to the window of the slice pins, as the plan's budget put it, and fails there
(57.2 ps at SS, 35.6 ps at FF), since as built the ring stops are matched to
the slices at their registers and not at a leaf. The sign-off run of the top
reads 367 ps and 57 ps of skew over the top's own registers at SS
(``top-signoff-1``). The load of the SRAM clock pins comes from the slice's
single typical SRAM view, so the figures that include them are estimates.

Why the budget holds in every placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's internal tree is built once, in the hardened slice, and measured
from its clock pin. Mirroring about the y axis changes no cell, wire length or
layer inside the slice, so its latency and window hold for the MY copies as
for the R0 copies. They also depend on the transition at the clock pin, and
every pin is driven by an identical leaf (a ``BUFx12f`` pair buffer, about
48 um of M6 and one slice clock pin of 12.9 fF as its share of the load), so
every copy sees the same transition.

The top's paths to the eight pins are copies of one another, cell for cell,
and their wires differ by little. Their delays therefore scale together
between SS and FF, whatever the share of wire and cell delay, and the near and
far pairs stay matched at every corner. What remains of the 15 ps is on-chip
variation and local differences in routing, coupling and vias, which the
final layout keeps to 7.6 ps by the flow's extraction and to 11.5 ps by the
sign-off parasitics.

The spine's stops would break this if they were clocked like the rest of the
spine. Their hops into slices 3 and 4 are the shortest of the ring, and a
spine branch of different make drifts against the slices' leaves from SS to
FF, as the rest of the spine does (+9.9 ps at SS, -31.0 ps at FF). The
ring-stop copies keep the stops within 8.1 ps of the slices at both corners.

The worst clock difference between the two ends of any ring hop is thus
15 ps from the top plus 40 ps within the slices. Every ring hop is timed flat
across both levels by the project's own script, for setup at SS and for hold
at SS and at FF. That script last ran on an earlier layout, and its run on the
final one is listed in ``signoff/pending``.

The top is balanced against the latency of the routed slice. A slice abstract
written before routing can differ from the routed one by more than the 15 ps
window. With the placement-stage views the slice clock pin carried every flop
of the slice (466 fF), and only a routed slice with its own tree presents a
small pin (``top-place-3``, ``top-cts-1``).

SRAM clock pins
~~~~~~~~~~~~~~~

The SRAM clock pins hang on their slice's register tree, not on a separate
macro tree. They are taken off the clock net before the tree is built, and
each then gets a buffer beside it, fed by the net that feeds the nearest leaf
buffer or by the one a level above, whichever brings the pin nearest to 10 ps
ahead of the registers' mean (``slice-cts-1``). By the router's extraction
they arrive 231.4 to 240.0 ps after the slice clock pin at SS, early in the
window of the flops (232.5 to 258.5 ps), as aimed.

Each SRAM has two clock pins, both on ``clk``, and each presents 25 fF, about
55 times the clock pin of a scan flop (0.45 fF). The SRAM view gives a fixed
clock-to-output of 218 ps and 50 ps of setup and hold at every corner. It is a
single typical view, so timing into and out of the SRAMs is an estimate.

The slice's tree is built from LVT buffers, with its wires estimated on M5,
skew bounded at 30 ps and 60 ps of slew at SS. The sign-off run puts its mean
arrival at 223.3 ps at SS, 160.3 ps at TT and 126.1 ps at FF, with 23.5 ps of
skew and a largest clock-pin slew of 48.6 ps at TT (``slice-signoff-3``). The
router's own extraction reads the mean 22 ps later (245.3 ps at SS), and the
slice's timing view used by the top gives 201.5 ps.

Scan
----

Every flop is a scan flop. A chain stays inside one slice, or inside the
spine, and in one clock domain, and holds at most 500 flops. Chains are
stitched by location after the first global placement. Scan ports are in the
RTL and keep their names through synthesis.

.. list-table:: Scan chains, as built
   :header-rows: 1

   * - partition
     - domain
     - chains
     - ``scan_in`` and ``scan_out`` bits
     - flops
   * - slice ``k``
     - ``clk``
     - 16
     - ``[k*16 +: 16]``
     - 7,408, 463 a chain
   * - spine
     - ``clk``
     - 12
     - ``[128 +: 12]``
     - 3,594, 299 or 300 a chain
   * - spine
     - ``reg_clk``
     - 1
     - ``[140]``
     - 49

In ``shift`` both clocks run at 10 ns and every clock gate is open, since
``scan_en`` drives the test enable of every gate. ``scan_en`` enters at the
spine's north edge and is buffered from there to every slice, on M6 in the
corridor and on M4 above the slices, with its repeaters in the north edge
rows. In each slice a tree of its own reaches every scan flop and clock gate.
It is timed in ``shift`` only and is held at 0 in ``func``.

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
