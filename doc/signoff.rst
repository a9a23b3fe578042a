Sign-off scripts
================

Pulpit-VLSU is signed off level by level by the sign-off command, which
times the slice alone against its port budgets and the top against the
slice's timing views. What neither level can see, and the targets that the
command does not measure, are checked by the project's own scripts in
``scripts/``. They read the results of each level's sign-off run: the final
netlist (``layout/final.v``), the final DEF (``layout/final.def``), the
extracted parasitics of each corner (``parasitics/SS.spef`` and
``parasitics/FF.spef``) and, at the top, the voltage files of the drop
analysis (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``). The runs are
expected under ``build/signoff/vlsu_slice`` and ``build/signoff/pulpit_vlsu``.
Another run is named with ``SIGNOFF_RUNS``, or with the single variables in
``scripts/scripts.mk``.

.. list-table:: Own scripts
   :header-rows: 1

   * - target
     - limit
     - input
     - make target
   * - flat timing, whole block and every ring hop
     - no negative setup slack at SS, no negative hold slack at SS and FF, in
       ``func`` and ``shift``
     - both final netlists and SPEF files, the top's constraints
     - ``flat-timing``
   * - slice utilization
     - 48%, within 3 points
     - slice DEF
     - ``slice-utilization``
   * - channel between neighbouring slices
     - at most 10 um
     - top DEF
     - ``channels``
   * - SLVT share, whole block
     - at most 32% of the cells
     - both final netlists
     - ``cell-mix``
   * - hold buffers, per level and whole block
     - under 10% of the standard-cell area
     - both final netlists
     - ``cell-mix``
   * - insertion delay, flat
     - at most 600 ps to every flop and SRAM clock pin, at SS and FF
     - both final netlists and SPEF files
     - ``clock-tree``
   * - skew of ``clk``, flat
     - at most 100 ps over the whole block, at SS and FF
     - both final netlists and SPEF files
     - ``clock-tree``
   * - latency at the slice clock pins
     - 220 ps at SS, all pins within 15 ps at SS and FF
     - both final netlists and SPEF files
     - ``clock-tree``
   * - static drop at the slice pins
     - at most 1.2% of 0.70 V on VDD and VSS
     - the top's voltage files
     - ``slice-ir-drop``

``make flat-timing`` runs the first row, ``make targets`` the others, and
``make targets-faults`` shows that each script fails on a broken input. Each
script prints its figure with a PASS or FAIL line and ends with a non-zero
status on a miss, and also on any input that it cannot read. Logs and tables
are written to ``build/scripts/``. Tool runs take four threads.

The load latency (at most 26 cycles) and the credit return (within 6 cycles)
are goals of the top's sign-off limits, read from the testbench's figures, so
the sign-off command judges them and no own script repeats them.

Flat timing
-----------

The eight slices and the top are timed as one design in ``sta``, one session
for each mode and corner: ``func`` and ``shift`` at SS for setup and hold, and
at FF for hold. Each session reads the kit's Liberty files of its corner and
the SRAM's typical view, links the top's final netlist with the slice's, and
reads the top's SPEF and then the slice's once for each instance
(``read_spef -path``). The order matters: read last, the top's SPEF replaces
the slices' networks on every net that crosses a slice edge, and the wires of
both levels on such a net are then left out. The summary therefore fails on
any loaded net without parasitics and on any driver whose net is annotated
only in part. The constraints are the top's own file of the mode, read as they
are after the clock tree is built, so that the port budgets count from the
mean clock arrival and the lane and bank paths are timed flat as well. The
clocks are propagated, the derate is 5% early and late, and the SRAM takes
10% as inside the slice. Uncertainty (28 ps setup, 10 ps hold), periods and
``scan_en`` come from the constraints: ``scan_en`` is 1 in ``shift``, where
both clocks run at 10 ns.

The timer passes no rising edge through a clock gate whose test enable is held
at 1, so in ``shift`` the test enables of the clock gates are held at 0 and
their enables are left free. The gated registers then get their clock through
the same arcs as in ``func``, which is how an open gate passes it. The kit's
scan flop keeps a check on ``D`` that no condition disables, so the ring hops
are timed in ``shift`` too.

A ring hop runs from a stop register of one slice, or of a spine stop, to the
stop logic and register of its neighbour. The script finds each hop by its
pins: a hop into a slice passes that slice's ring inputs of the leg
(``*ring_outward_in*`` from the neighbour nearer the spine,
``*ring_inward_in*`` from the neighbour further out, or from the slice itself
through the turn at slices 0 and 7), and a hop into a spine stop passes the
inward outputs of slice 3 or 4. For every hop it reports the worst setup and
hold path through those pins and counts the failing endpoints. The summary
(``build/scripts/flat/summary.txt``) is a table of the 18 hops in ring order
against every mode, check and corner. It fails on a negative slack, on a hop
whose worst path starts or ends outside the two units of the hop, on a hop
that has no path in ``func``, and on a session that did not finish.

Timing into and out of the SRAMs rests on their typical-only view, so those
figures are estimates.

Slice utilization
-----------------

The area of every cell, tap and SRAM of the final slice over its core area,
without fill and decap cells, as the floorplan defines it. The outline is
sized at exactly 48% from the synthesized netlist, with every flop counted as
its scan twin and a buffer on every port. Taps, the clock tree, timing repair
and hold buffers are added after that, so the script accepts 48% within
3 points either way, the same tolerance as the floorplan check of the placed
slice. A slice that grows further must get a wider outline rather than a
looser tolerance.

Channel width
-------------

The gap between the outlines of each pair of neighbouring slices in the
top's final DEF (0 to 1, 1 to 2, 2 to 3, 4 to 5, 5 to 6 and 6 to 7), which
must be at most 10 um and not negative. Slices 3 and 4 have the spine between
them, and its width is printed but not judged.

SLVT share and hold buffers
---------------------------

Both are counted in the flat netlist, with the slice eight times. SRAMs are
not counted as cells, and the final netlists hold no fill or tap cells.

* SLVT share: cells whose master ends in ``_SL``, over all standard cells of
  the block.
* Hold buffers: cells that the repair step inserted for hold, which it names
  ``hold`` and a number, and the kit's delay cells (``HB*``) elsewhere on data
  paths, such as port buffers that the repair turned into delay cells. Delay
  cells in the clock tree (the spine's balancing steps) are not counted. The
  Liberty area of these cells is compared with the standard-cell area of the
  top alone (cells outside the slices), of one slice (``u_slice_0``, since
  every copy is the same netlist) and of the whole block. Both parts are
  printed, since a hold cell named otherwise and built from other cells would
  not be counted.

Insertion delay, skew and slice clock pins
------------------------------------------

One ``sta`` session at SS and one at FF read the flat design as for flat
timing, in ``func``. The derates are taken off, because the 20 ps between the
skew target and its limit is the plan's allowance for on-chip variation.

* Insertion delay: the latest rising arrival at any clock pin of a flop or an
  SRAM, for each clock, at most 600 ps. The clock gates are levels of the
  tree and are not counted as sinks. Clock pins that no edge reaches in
  ``func``, behind a gate whose enable is tied off, are counted and printed.
* Skew: the latest arrival less the earliest over every sink of ``clk`` in
  the block, at most 100 ps. ``reg_clk`` is asynchronous to ``clk`` and has a
  small tree of its own, so it has no skew limit.
* Slice clock pins: the arrival at the cells that each slice clock pin drives
  inside the slice (the timer keeps no arrival at a hierarchical pin, and these
  cells lie a few micrometres behind the pin in every copy), and at the loads
  of the trunk's leaf copies that clock the spine's ring stops
  (``trunk_ring_*``). All of them must lie within 15 ps at SS and at FF, and
  the latest must be at most 220 ps at SS.

Static drop at the slice pins
-----------------------------

The top's drop analysis writes the voltage at every supply pin and node.
The script takes the rows of the eight slice instances in the voltage file of
each net and reports the worst drop at each slice, against the supply of the
analysis corner (0.70 V) for VDD and against 0 V for VSS. The limit is the
plan's 1.2% (8.4 mV), the part of the top's 1.5% that the grid may spend
before the slice pins. A file without the eight slices, or whose slice pins
read exactly the rail, fails, because the analysis then drew no slice current.

Faults
------

``make targets-faults`` gives each script a copy of its input under
``build/scripts/faults/`` with one value broken, and passes only where the
script fails on it and names it. A fault shows something only where the
script passes on the clean input, so the faults are judged together with the
run of ``make targets`` on the same inputs.

.. list-table:: Broken inputs
   :header-rows: 1

   * - script
     - broken copy
     - expected failure
   * - slice utilization
     - slice DEF whose first row is three times as long
     - utilization below the tolerance
   * - channel width
     - top DEF with ``u_slice_5`` moved 20 um east
     - channel from slice 4 to 5
   * - SLVT share
     - slice netlist with every regular-Vt cell turned into its SLVT twin
     - SLVT share
   * - hold buffers
     - slice netlist with every standard cell named as a hold buffer
     - hold buffers of the slice
   * - clock tree
     - top SPEF at SS with the leaf wire to slices 4 and 5 fifty times as
       heavy
     - slice clock pin window
   * - drop at the slice pins
     - VDD voltage file with the pins of ``u_slice_5`` 20 mV lower
     - drop at the slice pins
   * - flat timing
     - top SPEF at SS with one data-ring wire from slice 4 to 5 two hundred
       times as heavy, timed in ``func``
     - setup of the hop from slice 4 to 5
