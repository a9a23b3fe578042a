Sign-off scripts
================

Pulpit-VLSU is signed off level by level by the sign-off command, which
times the slice alone against its port budgets and the top against the
slice's timing views. What neither level can see, and the targets that the
command does not measure, are checked by the project's own scripts in
``scripts/``, with the simulations in ``tb/`` and the view checks in
``flow/``. The timing and layout scripts read the results of each level's
sign-off run: the final netlist (``layout/final.v``), the final DEF
(``layout/final.def``), the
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
   * - slice pin budgets in all eight placements
     - every pin of every copy keeps in the block at least the slack of the
       slice's own sign-off, in ``func`` and ``shift`` at SS and FF
     - both final netlists and SPEF files, the constraints of both levels
     - ``budget-check``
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
     - 180 to 220 ps at SS and 110 to 150 ps at FF, the eight pins within
       15 ps at each corner
     - both final netlists and SPEF files
     - ``clock-tree``
   * - ring-stop registers of the spine
     - within 20 ps of the mean arrival of the slice registers at the other
       end of their hops, at SS and FF
     - both final netlists and SPEF files
     - ``clock-tree``
   * - static drop at the slice pins
     - at most 1.2% of 0.70 V on VDD and VSS
     - the top's voltage files
     - ``slice-ir-drop``
   * - scan shift through every chain of the block
     - every chain returns its pattern after as many shifts as it has flops,
       and ``scan_out`` is 0 once ``scan_en`` falls
     - both final netlists, the stitch logs of both levels
     - ``scan-shift``
   * - four-state simulation from power-up
     - no control output unknown once reset has acted
     - the RTL
     - ``xcheck``
   * - sustained-rate report
     - the workload and review runs finish and give every figure
     - the testbench on the RTL
     - ``rate-report``
   * - hand-off views
     - each view equals the layout that it describes (Integration notes,
       section Hand-off views)
     - both levels' layouts, views and sign-off runs
     - ``views``

``make own-checks`` runs flat timing, ``make targets`` (utilization,
channels, cell mix, clock tree and the drop at the slice pins), the slice pin
budgets, the four-state simulation and the scan shift. ``make views`` runs
the flat timing, clock tree, budget and rate targets again for the reports
that it hands on, and fails when one of them fails. ``make targets-faults``,
``make scan-shift-fault``, ``make xcheck-fault`` and ``make views-faults``
show that each check fails on a broken input. Each script prints its figure
with a PASS or FAIL line and ends with a non-zero status on a miss, and also
on any input that it cannot read. Logs and tables are written to
``build/scripts/``, and the reports handed on to ``build/scripts/reports/``.
Tool runs take four threads.

The load latency (at most 26 cycles), the credit return (within 6 cycles)
and the sustained rates are goals of the top's sign-off limits, read from
the testbench's figures, so the sign-off command judges them. The rate
report shows where the streams lose their cycles and judges no target.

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
that has no path in ``func``, and on a session that did not finish. The
hand-off report (``build/scripts/reports/flat_timing.txt``) adds the inputs of
every session, the start and end of each worst path and the full listing of
the worst setup and hold path, and fails when a listing is missing.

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
  cells lie a few micrometres behind the pin in every copy). The eight pins
  must lie within 15 ps of each other and inside 180 to 220 ps at SS and 110
  to 150 ps at FF.
* Ring-stop registers: each register of the spine's two stops against the
  mean arrival of its partners, the slice registers at the other end of its
  hops. The partners are found bit by bit in the timing graph through the
  near-edge pins of slices 3 and 4, in ``func``, and both sides are late
  arrivals. Each register must lie within 20 ps of that mean. The 39 payload
  registers of each slice's address stop whose clock gates constants hold
  shut in ``func`` receive no edge and are counted, not checked.

With both corners the target also writes the hand-off report of insertion
delay and skew by slice and spine (``build/scripts/reports/clock_tree.txt``).
The budget and the windows are derived in the Clocking chapter, section
Latency budget.

Static drop at the slice pins
-----------------------------

The top's drop analysis writes the voltage at every supply pin and node.
The script takes the rows of the eight slice instances in the voltage file of
each net and reports the worst drop at each slice, against the supply of the
analysis corner (0.70 V) for VDD and against 0 V for VSS. The limit is the
plan's 1.2% (8.4 mV), the part of the top's 1.5% that the grid may spend
before the slice pins. A file without the eight slices, or whose slice pins
read exactly the rail, fails, because the analysis then drew no slice current.

Slice pin budgets
-----------------

The block is timed flat as for flat timing, and every pin of every slice
copy is held to the figures of the slice's own constraint files, which the
timer writes out port by port. Inputs are read at the cells beside the pin
and outputs at their driver, against every load in the top or the
neighbour. The rules, the pins without a timed path and their reasons are
given in the Budgets chapter, section Slice pin budgets. The report goes to
``build/scripts/reports/budget_check.txt``, and ``BUDGET_TOP_RUN`` and
``BUDGET_SLICE_RUN`` name other runs.

Scan shift
----------

``make scan-shift`` simulates the top's final netlist with the eight slices
as the slice's final netlist and the kit's cell models, without timing, at
10 ns with ``clk`` and ``reg_clk`` in phase. A random pattern is shifted into
every chain while the functional inputs change at random, and each chain
must return it after as many shifts as the stitch logs give it flops,
inverted where the count is odd. ``scan_out`` must read 0 once ``scan_en``
falls. The target takes the count of chains a slice from the RTL's package
(24) and stops if the stitch log gives another. ``make scan-shift-slice``
runs the slice's placed netlist alone.

Four-state simulation
---------------------

``make xcheck`` simulates the RTL in four states from power-up, holds both
resets for a few cycles, releases them and then sends a few operations. It
fails when a control output is unknown once reset has acted, or when the
operations do not complete. Its fault run plants a register that nothing
resets in the path of ``seq_ready``.

Sustained-rate report
---------------------

``make rate-report`` runs the testbench's workload and the review runs of
mixed and short operations, and writes ``build/verif/rate_report.txt``: the
load and store rates, the load latency, the credit return, and for each
boundary between back-to-back operations the cycles in which fewer than
eight elements moved and the element slots lost. It fails when a run fails
or its log lacks a figure or a table.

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
   * - clock tree, pin window
     - top SPEF at SS with the leaf wire to slices 4 and 5 fifty times as
       heavy
     - slice clock pin window
   * - clock tree, pin latency
     - top SPEF at SS with the root's wire three times as heavy
     - slice clock pin latency
   * - clock tree, ring stops
     - top SPEF at SS with the leaf wire of one east ring-stop register fifty
       times as heavy
     - that register's leg into slice 4
   * - slice pin budgets
     - top SPEF at SS with one data-ring wire into slice 2 two hundred times
       as heavy, timed in ``func``
     - that pin of slice 2
   * - drop at the slice pins
     - VDD voltage file with the pins of ``u_slice_5`` 20 mV lower
     - drop at the slice pins
   * - flat timing
     - top SPEF at SS with one data-ring wire from slice 4 to 5 two hundred
       times as heavy, timed in ``func``
     - setup of the hop from slice 4 to 5

The other faults are the cut chain of ``make scan-shift-fault`` (the
1,000th scan input of the top netlist tied to 0), the unreset register of
``make xcheck-fault``, and the broken views of ``make views-faults``
(Integration notes, section Hand-off views).

Results
-------

The scripts have not yet run together on one pair of layouts. Each row
names the run that made its figures.

.. list-table:: Last results
   :header-rows: 1

   * - check
     - layouts
     - result
     - run
   * - flat timing
     - ``top-outline-2-signoff-2``, ``slice-tall-signoff-1``
     - pass, setup +7.9 ps at SS, hold +6.8 ps at FF, every hop with 39.1 ps
       or more
     - ``own-checks-2``
   * - utilization, channels, cell mix, drop at the slice pins
     - the same
     - pass
     - ``own-checks-2``
   * - clock tree
     - the same
     - fail: the slice clock pins pass (183.9 to 189.3 ps at SS, 128.8 to
       134.4 ps at FF, within 5.6 ps), the ring-stop registers lie -33.5 to
       +3.3 ps at SS and -26.9 to -2.7 ps at FF from their partners
     - ``clock-checks``
   * - slice pin budgets
     - the same
     - fail, worst -150.1 ps (``rst_n``)
     - ``budget-check-1``
   * - slice pin budgets
     - ``top-full-height``, ``slice-tall-signoff-1``
     - fail, worst -64.2 ps (``rst_n`` of slice 2), the inward ring outputs
       into the spine's stops -34.6 ps at SS
     - ``budget-check-2``
   * - scan shift
     - the earlier netlists, 141 chains of 16 a slice; the probe's netlists
       of the present RTL, 205 chains of 24 a slice
     - pass, 62,907 flops; pass, 86,475 flops
     - ``tests``; ``rate-layout-probe``
   * - four-state simulation
     - RTL of commit 2c3b4fd
     - pass
     - ``rate-rtl``
   * - sustained-rate report
     - the RTL before the response-buffer scheme
     - pass (load 7.374, store 7.894 elements a cycle)
     - ``tests``
   * - hand-off views
     - ``top-outline-2-signoff-2``, ``slice-tall-signoff-1``
     - fail on one hold figure at SS (10.2 ps against 10 ps) and on the clock
       tree and budget targets
     - ``views-1``

The flat timing, clock tree, drop and cell-mix scripts have not been run on
the top of ``top-full-height``, and none of the scripts on a layout of the
present RTL, with its 24 chains a slice, whose slice and top went through
layout only once (``rate-layout-probe``).
