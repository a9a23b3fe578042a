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

The synchronized core reset runs from the spine through the corridor to every
slice, a path of up to 280 um that is timed as an ordinary ``clk`` path and
repeated in the channels. Each slice registers it twice more before its own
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

The top's tree for ``clk`` is a balanced binary tree along the north edge of
the block. Its wires run on M6 in the corridor that every slice keeps free
(y = 123 to 125 um). Its buffers can stand only in the spine and the channels,
because the top places no cell inside a slice. The root is at the ``clk`` pin
on the spine's centre line (x = 312.492 um). The first level branches in the
channels between slices 1 and 2 and between slices 5 and 6, and the second
level in the channels between slices 0 and 1, 2 and 3, 4 and 5, and 6 and 7.
Each second-level buffer drives two leaf wires, one to the clock pin of each
slice beside it. The slice clock pin is on the slice's centre line, which a
mirrored slice keeps in place.

.. list-table:: Trunk, west half (the east half is its mirror image)
   :header-rows: 1

   * - segment
     - from (x, um)
     - to (x, um)
     - wire (um)
   * - first level, part 1
     - root, 312.492
     - repeater in channel 2/3, 214.284
     - 98.208
   * - first level, part 2
     - channel 2/3
     - branch in channel 1/2, 142.860
     - 71.424
   * - second level
     - channel 1/2
     - channels 0/1 (71.436) and 2/3 (214.284)
     - 71.424 each
   * - leaf
     - channel 0/1
     - slices 0 (35.724) and 1 (107.148)
     - 35.712 each
   * - leaf
     - channel 2/3
     - slices 2 (178.572) and 3 (249.996)
     - 35.712 each
   * - root to any slice clock pin
     -
     -
     - 276.768

Every path from the root to a slice clock pin passes the same four buffer
cells and the same 276.8 um of M6, in the same order, and every buffer drives
the same load. The near pair (slices 3 and 4) and the far pair (slices 0 and
7) are therefore copies of each other.

The spine's ring-stop registers are clocked through a replica of a slice
path: the same four buffers and the same wire lengths on M6, folded within
the spine's north part. Its leaf buffer drives two 35.712 um wires like a
slice leaf, one to the register tree of ``spine_east`` and one to that of
``spine_west``. Each stop's tree is built to the latency of a slice's internal
tree. The rest of the spine has its own branch from the root, balanced to the
mean arrival at the slices' sinks.

``reg_clk`` has a small tree of its own in the spine, near its pin. It is not
balanced against ``clk``.

Latency budget
--------------

.. list-table:: Clock budget
   :header-rows: 1

   * - segment
     - latency
     - spread
   * - ``clk`` port to every slice clock pin and to the replica leaf in the
       spine
     - 220 ps at SS
     - within 15 ps, at SS and at FF
   * - slice clock pin to every flop and SRAM clock pin of the slice
     - 230 ps at SS
     - within 40 ps
   * - ``clk`` port to every other spine sink
     - 450 ps at SS
     - within 40 ps of the mean arrival at the slices' sinks
   * - insertion delay, flat, to any sink
     - at most 600 ps (target 450 ps)
     -
   * - skew over the whole block, flat
     - at most 100 ps (target 80 ps)
     -

The targets follow from the segments. The mean insertion delay is
220 + 230 = 450 ps. A slice sink lies within 7.5 + 20 = 27.5 ps of that mean,
and a spine sink within 40 ps, so no two sinks are more than 80 ps apart and
the latest arrives by 490 ps. The 20 ps between the skew target and its limit
is left for on-chip variation and the spread between corners.

Why the budget holds in every placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's internal tree is built once, in the hardened slice, and measured
from its clock pin. Mirroring about the y axis changes no cell, wire length or
layer inside the slice, so the 230 ps and its 40 ps window hold for the MY
copies as for the R0 copies. They also depend on the transition at the clock
pin, and every pin is driven by an identical leaf (same cell, same 35.712 um
of M6, one slice clock pin as load), so every copy sees the same transition.

The top's paths to the eight pins are copies of one another, cell for cell
and wire for wire. Their delays therefore scale together between SS and FF,
whatever the share of wire and cell delay, and the near and far pairs stay
matched at every corner. What remains of the 15 ps is on-chip variation and
small local differences in coupling and vias.

The spine's stops would break this if they were clocked like the rest of the
spine: their hops into slices 3 and 4 are the shortest of the ring (28.8 um),
and a spine leaf of different make drifts against the slices' leaves from SS
to FF. The replica path keeps them on the slices' timing at both corners.

The worst clock difference between the two ends of any ring hop is thus
15 ps from the top plus 40 ps within the slices. Every ring hop is timed flat
across both levels by the project's own script, for setup at SS and for hold
at SS and at FF.

The top is balanced against the latency of the routed slice. A slice abstract
written before routing can differ from the routed one by more than the 15 ps
window.

SRAM clock pins
~~~~~~~~~~~~~~~

The SRAM clock pins hang on their slice's register tree, not on a separate
macro tree, and fall inside the same 40 ps window as the flops. Each SRAM has
two clock pins, both on ``clk``, and each presents 25 fF, about 55 times the
clock pin of a scan flop (0.45 fF). The SRAM view gives a fixed clock-to-output of 218 ps and
50 ps of setup and hold at every corner. It is a single typical view, so
timing into and out of the SRAMs is an estimate.

Scan
----

Every flop is a scan flop. A chain stays inside one slice, or inside the
spine, and in one clock domain, and holds at most 500 flops. Chains are
stitched by location after the first global placement. Scan ports are in the
RTL and keep their names through synthesis.

.. list-table:: Scan chains
   :header-rows: 1

   * - partition
     - domain
     - chains
     - ``scan_in`` and ``scan_out`` bits
     - flops, estimate
   * - slice ``k``
     - ``clk``
     - 16
     - ``[k*16 +: 16]``
     - about 6,000 (375 a chain)
   * - spine
     - ``clk``
     - 12
     - ``[128 +: 12]``
     - about 3,500 (290 a chain)
   * - spine
     - ``reg_clk``
     - 1
     - ``[140]``
     - under 100

In ``shift`` both clocks run at 10 ns and every clock gate is open, since
``scan_en`` drives the test enable of every gate. ``scan_en`` enters at the
spine's north edge and is buffered through the corridor to every slice, where
a tree of its own reaches every scan flop and clock gate. It is timed in
``shift`` only and is held at 0 in ``func``.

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
