Integration notes
=================

Pulpit-VLSU is delivered as one hard block, ``pulpit_vlsu``, of
1,039.554 x 146.288 um (152,075 um²) as released in 1.0 (run
``release-1.0-signoff``, whose slice and top equal those of runs
``slice-threshold-hold`` and ``top-threshold-hold``). The figures of these
notes are those of release 1.0 and its views. The layout with the exact range
(run ``exact-range-top``) is 1,041.444 x 146.288 um (152,350 um²), with the
spine 1.9 um wider, so every pin east of the spine stands 1.89 um further
east; its views have not been written, and it is not handed off. It is placed with its north edge
towards the core's lane array and its south edge towards the L2 banks. Lane
``k`` connects above slice ``k`` and bank ``k`` below it, slice 0 being the
westmost. The sequencer link, the register port, both clocks, both resets and
``scan_en`` enter at the north edge of the spine, in the middle of the block.
The block has no pins on its east and west edges.

The table counts the pins of the final DEF of ``release-1.0-signoff`` by edge.

.. list-table:: Block pins
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - north, over each slice
     - ``lane_*`` of that slice (133)
     - 133 a slice, 1,064 in all
   * - north, over the spine
     - ``seq_*`` (99), ``reg_*`` (71), ``clk``, ``rst_n``, ``reg_clk``,
       ``reg_rst_n``, ``scan_en``
     - 175
   * - south, under each slice
     - ``bank_*`` of that slice (174), its 24 bits of ``scan_in`` and of
       ``scan_out``
     - 222 a slice, 1,776 in all
   * - south, under the spine
     - the spine's 13 bits of ``scan_in`` and of ``scan_out``
     - 26
   * - total
     -
     - 3,041

Every signal pin is on M5. VDD and VSS are the block's M9 straps. The block
uses every layer from M1 to M9 over its whole outline, so nothing of the chip
may be placed or routed inside it.

Each slice is 121.560 x 146.000 um and stands at y = 0.192 um, with the west
four mirrored. The channels between neighbouring slices are 3.960 to
4.008 um wide, and the spine between slices 3 and 4 is 39.096 um wide.

The block was first built at 803.952 x 128.790 um (Floorplan, section First
outline), then at 780.678 x 149.850 um with rows of port buffers above and
below the slices (``top-outline-2-signoff-2``), and then at
780.678 x 146.288 um with the slices at full height (``top-full-height``),
each time on the 89.208 um slice of the RTL before the response-buffer
scheme. The response-buffer RTL made the slice 121.560 um wide, and the
block has had its present outline since run ``top-closure-1``. It misses the
area goal of 117,000 um² by 30%, which is listed as pending. The block's
width follows the width of that slice and will change with it. The pins keep
their edges, order and layers, but every slice's pins move with the slice,
so a chip floorplan drawn for an earlier outline must be redrawn.

Clocks
------

``clk`` must be 1.067 GHz (0.937 ns) in functional mode and ``reg_clk``
100 MHz. The two are asynchronous to each other, and the block makes no
assumption about their phase. In scan shift both run at 10 ns. Both clocks
must run whenever either reset is asserted, because the resets act through
synchronizers. Outside a reset, ``reg_clk`` may stop between register
accesses, and ``clk`` while ``STATUS.idle`` is 1, no register access is in
progress and no bank read is outstanding.

The port budgets of the block are counted from the mean clock arrival at the
block's own registers, those of ``clk`` for the sequencer, lane, bank and
scan ports and those of ``reg_clk`` for the register port and scan bit 204, not from
the clock pins. The chip must therefore clock the lane, L2 and sequencer registers that
face the block with the same latency, or take the difference out of its own
share of the budget.

Only the register port crosses between the two clocks. It uses a four-phase
handshake on two levels, a request from the ``reg_clk`` side and an
acknowledge from the ``clk`` side, each through a two-flop synchronizer. The
access fields are held in the port's ``reg_clk`` flops from the start of the
access, and the read data is held by the ``clk`` side, while the level that
qualifies them passes its synchronizer. The block's constraints bound both
directions to one ``clk`` period (937 ps, clock latency ignored) and do not
check hold across them. The raw ``rst_n`` and ``reg_rst_n`` feed only their
three-flop synchronizers and have the same bound. These exceptions lie
inside the block, and the chip has only to meet the register port's own
budgets of 4 ns at its pins.

No path runs from an input to an output inside the block, apart from the
gating of ``scan_out`` by ``scan_en``.

Clock latency
~~~~~~~~~~~~~

Inside the block, ``clk`` must reach every slice clock pin 180 to 220 ps
after the ``clk`` pin at SS and 110 to 150 ps after it at FF, with the eight
pins within 15 ps of each other at each corner. The slice's timing views and
port budgets assume this budget (Clocking, section Latency budget), and a
slice placed in another top must be given the same.

The clock-tree script (``make clock-tree``) reads the block flat on the
sign-off parasitics of both levels of ``release-1.0-signoff``, with nominal
arrivals, and writes the figures for each slice and for the spine to
``build/scripts/reports/clock_tree.txt``. The limit is 600 ps to every flop
and SRAM clock pin at every corner, with at most 100 ps of skew.

.. list-table:: Insertion delay at ``clk``, flat (``release-1.0-signoff``)
   :header-rows: 1

   * - corner
     - slice clock pins (ps)
     - earliest (ps)
     - mean (ps)
     - latest (ps)
     - skew (ps)
   * - SS
     - 210.9 to 215.9
     - 434.4
     - 480.7
     - 494.8
     - 60.4
   * - FF
     - 152.5 to 157.9
     - 247.4
     - 313.0
     - 325.9
     - 78.4

Insertion delay and skew meet their limits. The slice clock pins lie within
5.0 ps of each other at SS and 5.4 ps at FF. At SS they lie inside the
budget, and at FF all eight lie 2.5 to 7.9 ps above its upper end (pending).
The slices of the west half (0 to 3) come about 2 to 5 ps later than those
of the east half at both corners. Each slice's own tree spans 43.3 to
44.6 ps at SS and 34.2 to 35.0 ps at FF, and the spine's 57.3 and 62.2 ps.
The flow's own trunk report on the final stage, with the flow's extraction
and the 5% derate of the constraints, reads the pins 1 to 7 ps earlier
(209.3 to 214.7 ps late at SS, 145.0 to 151.0 ps late at FF).

Slice budgets in the block
--------------------------

The slice is built against the budgets of the Budgets chapter (section Slice
pin budgets). The flow's budget report on the final stage of
``release-1.0-signoff`` reads every lane and bank pin of the eight placements
against them, with the flow's extraction. The inputs miss at SS in every
slice and at FF in six, and the outputs of slices 0 to 3 miss at SS.

.. list-table:: Worst offered at the slice pins, ``release-1.0-signoff`` (ps)
   :header-rows: 1

   * - pins
     - slice ``-max``
     - offered at SS
     - slice ``-min``
     - offered at FF
     - result
   * - ``lane_`` inputs
     - 425
     - 432.5 (slice 7)
     - -45
     - -47.0 (slice 2)
     - missed in every slice at SS (3.3 to 7.5 ps) and in slices 0 to 4 at
       FF (up to 2.0 ps)
   * - ``lane_`` outputs
     - 415
     - 419.8 (slice 2)
     - -10
     - -9.0 (slice 1)
     - missed at SS by 3.6 to 4.8 ps in slices 0 to 3, met at FF
   * - ``bank_`` inputs
     - 520
     - 535.9 (slice 7)
     - -45
     - -46.8 (slice 2)
     - missed in every slice at SS (11.6 to 15.9 ps) and in slices 0, 2
       and 3 at FF (up to 1.8 ps)
   * - ``bank_`` outputs
     - 510
     - 514.8 (slice 2)
     - -10
     - -9.0 (slice 1)
     - missed at SS by 3.6 to 4.8 ps in slices 0 to 3, met at FF

The budgets were derived on the top of ``top-full-height`` and the earlier
slice, and have not been derived again for the wider slice. Both levels meet
timing all the same: the slice's last hold step aims at 10 ps of hold at FF
on the paths from its inputs, where setup leaves room (run record
``2026-12-22-slice-threshold-hold``), the top meets setup and hold at the
slice pins through the slices' views, and flat timing is the measure across
the two levels. The slice pin budget check (``make budget-check``,
run ``release-1.0-own-rest``), which times the block flat in all eight
placements against the slice's own constraints, finds every lane and bank
pin within its budget at SS and FF by 7.6 ps or more. It fails on ``rst_n``,
which reaches six slices up to 242.7 ps after its 400 ps budget at SS, on the
near-edge inward ring outputs of slices 3 and 4, which reach the spine's
stops up to 47.8 ps earlier than their ``-min`` figure allows at SS, and on
``scan_in`` in shift mode (up to 10.5 ps late). These are listed as pending.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low and may change at any time
relative to their clocks. Each passes a three-flop synchronizer in its own
domain and acts synchronously from there, so the block's reaction follows the
pin by a few cycles (Interface, section Resets). Each must be held low for at
least four cycles of its own clock. Either may be asserted alone, and the two
may be asserted and released in any order, except at power-up. There
``rst_n`` must stay low until ``reg_rst_n`` has been low for four ``reg_clk``
cycles, so that the register port's request is cleared before the core can
perform an access.

After a core reset the sequencer and the lanes start afresh, since every
operation and element in flight is lost. Bank responses are matched to
requests by order, so ``rst_n`` must stay low until every L2 bank has
returned all the reads that it accepted up to the cycle in which
``bank_req_valid`` fell, at most six cycles after ``rst_n`` fell. A response
that arrives during the reset is dropped, or taken and then lost with the
reset.

A register access that meets a core reset is not lost. If its core-side half
had not been performed when the reset began, it waits and completes after the
reset. If it had, it completes with that result, during the reset or after
it. A core reset returns ``CONTROL`` to its reset value, so its owner must
write it again after every core reset, including a write that was
acknowledged during the reset. A register reset alone holds ``reg_ack`` at 0,
abandons an access in progress and leaves the core and its traffic
untouched.

Sequencer, lanes and L2 banks
-----------------------------

The protocols are specified in the Interface chapter. What the surroundings
must provide is summarized here.

* The sequencer offers operations on a valid and ready handshake and must
  hold an offer until it is taken. An operation id can be offered again at
  any time. Each operation completes with one pulse of ``seq_done`` for its
  id.
* A lane may hold ``lane_load_ready`` low for any time. It must offer its
  store elements in element order, operation after operation, and may offer
  them before or after the store operation is sent. Up to 128 elements per
  lane are buffered.
* An L2 bank must perform the requests of its port in the order it takes
  them, store the 72-bit word as written, and return read data in request
  order, no earlier than 4 cycles after the request. Responses have no
  ready, and the block never has more than 8 reads outstanding at one bank.
  The sustained rate and the load latency of the specification assume a
  bank that takes a request every cycle and answers in 4 cycles.

Scan
----

The block has 205 scan chains. Each slice holds 24 on ``clk``, on bits
``[k*24 +: 24]`` of ``scan_in`` and ``scan_out``, and the spine holds 12 on
``clk`` on bits 192 to 203 and one on ``reg_clk`` on bit 204. The layouts of
``release-1.0-signoff`` hold all 205, with 86,475 flops. A slice chain
holds 431 or 432 flops, a spine chain on ``clk`` 299 or 300, and the
``reg_clk`` chain 49, so 432 shift cycles load every chain. The scan shift through every chain passes on the
netlists of these layouts (``make scan-shift``, run ``release-1.0-own-rest``).

In functional mode ``scan_en`` must be held at 0, and ``scan_out`` is then 0.
In shift mode ``scan_en`` is 1, both clocks run at 10 ns and every clock gate
is open. The chain map is in the Clocking chapter, section Scan.

Power
-----

The block takes VDD and VSS on its M9 straps, 120 of each net, each net
8.64 um apart (``release-1.0-signoff``). Its static drop limit of 2.5% per rail
is counted from those straps, so the chip grid's own drop up to the straps
comes on top of it and is the chip's to budget. The block is analysed with
VDD and VSS held ideal where three rows of bumps about 50 um apart meet the
straps (Floorplan, section Power grid), and a chip grid that feeds the block
more sparsely must be analysed with it. The analysis takes the block's
workload and adds 1.5 mW to each of its 16 SRAMs.

The sign-off analysis of ``release-1.0-signoff`` holds VDD ideal at 230
points and VSS at 224. On the workload run the block draws 193.5 mW at TT,
with each slice counted at the 23.68 mW of its own run, and its worst drop is
1.25% on VDD (at slice 6) and 1.10% on VSS (at slice 0), against the 1.5% of
the top level. A slice's own drop is 0.76% on VDD and 0.63% on VSS, against
its 1.0%. Every SRAM figure rests on the kit's single typical view and is an
estimate.

Hand-off views
--------------

``make views`` collects the views of both levels in ``build/views/`` from the
last layout and sign-off run of each level. It empties the folder first and
takes a layout only if a whole sign-off run read that same file, by checksum,
so a view that cannot be written is missing rather than old. The constraints
are taken from the commit that holds the version the sign-off run read,
which can be older than the checked-out files. ``MANIFEST.txt`` lists every
file with its source run and checksum, and marks the estimates.

The views of release 1.0 come from run ``release-1.0-views``, on the
layouts and sign-off runs of ``release-1.0-signoff``. Every file was written.
The target fails on the clock-tree and budget reports, whose own checks fail
(Clock latency and Slice budgets in the block above), and on the block's SS
Liberty, which reads hold at ``bank_req_addr[13]`` 12.25 ps more optimistic
than flat timing against the 10 ps that its check allows. The TT and FF views
keep within the check. Hold at the block's bank outputs should therefore be
taken from flat timing, or with 12.3 ps of margin at SS, until this is
closed.

.. list-table:: Views
   :header-rows: 1

   * - view
     - files
     - source
   * - layout
     - ``pulpit_vlsu.gds``, ``vlsu_slice.gds``
     - the top's GDS, into which the layout flow merges the slice's, and the
       slice's own
   * - abstract
     - ``pulpit_vlsu.lef``, ``vlsu_slice.lef``
     - written from the routed block, and the slice's as its flow writes it
   * - timing
     - ``pulpit_vlsu_<corner>.lib``, ``vlsu_slice_<corner>.lib``
     - SS, TT and FF, each written in a session of its own
   * - netlist
     - ``pulpit_vlsu.v``, ``vlsu_slice.v``
     - the routed netlists that the sign-off runs read
   * - parasitics
     - ``pulpit_vlsu_<corner>.spef``, ``vlsu_slice_<corner>.spef``
     - the sign-off runs' extraction, which has one RC corner, so the three
       files of a level are equal
   * - constraints
     - ``pulpit_vlsu_func.sdc``, ``pulpit_vlsu_shift.sdc``
     - the block's constraints by mode, as the top's sign-off run read them
   * - budgets
     - ``vlsu_slice_func.sdc``, ``vlsu_slice_shift.sdc``
     - the slice's port budgets by mode (Budgets chapter), as the slice's
       sign-off run read them
   * - reports
     - ``reports/``
     - flat timing, clock tree, budget check and sustained rate, each written
       by its own make target in the same run
   * - checks
     - ``checks/``
     - the checks below

The block's Liberty is written from the top's DEF, the sign-off parasitics
and the slice's view of the same corner. Its constraints are the functional
SDC without ``set_driving_cell``, whose cell would otherwise enter every arc
including the clock's, and without the case analysis of the test inputs, so
one view serves both modes. Every arc counts from the ``clk`` pin and
contains the block's insertion delay. The setup and hold arcs contain the
block's 5% derate and the clock-to-output arcs contain none, so the chip
derates the view as it derates its own cells. The register port's crossing
exceptions stay inside the block and are not in the view.

The register files (``fakeregfile_128x64``) are empty cells in both GDS
files, since the kit has no layout for them. The constraints take the mean
clock arrival from the sign-off command's helper (``at_mean_arrival``), which
the chip must provide or replace with a plain ``-clock`` reference. In the
views of ``views-1``, the last whose abstract and GDS were examined beyond
these checks, the block's abstract obstructs M1 to M9 over the whole outline and 27 nm beyond its north and south edges, where the rails end, and
its pins lie under the obstruction, as they do in the slice's abstract to
which the top routes. In that run's block GDS every standard cell that both
levels use holds each shape twice, with the same geometry.

The kit's SRAM has a typical view only. The slice's views at SS and FF, the
block's views derived from them, the flat timing, clock tree and budget
reports and the timing checks at SS and FF rest on it and are estimates.

.. list-table:: Checks of the views
   :header-rows: 1

   * - check
     - rule
   * - provenance
     - the DEF and GDS of both levels and the slice's views are files that a
       whole sign-off run read, and the slice's views are newer than its
       final database
   * - abstract
     - the size, pin names, pin layers and every pin shape of each LEF equal
       those of its level's DEF
   * - layout
     - the block's GDS places ``vlsu_slice`` eight times, and every cell below
       it has the geometry and labels of the slice's GDS
   * - timing
     - at the worst port of each group (lane, bank and sequencer, inputs and
       outputs, for setup and for hold) the view, read alone by the open
       timer, gives the setup and hold slack of the top's own timing within
       2 ps, and is no more than 10 ps (the hold uncertainty) more optimistic
       than flat timing of both netlists

``make views-faults`` shows each check failing on a broken input. In run
``release-1.0-views`` every check of the views passed but one, the SS hold
figure at ``bank_req_addr[13]`` given above. The target also fails while a
report target fails, as the clock tree and budget checks do.

Open items
----------

The block is not signed off. The misses below stand in ``signoff/pending``.

.. list-table:: Open items
   :header-rows: 1

   * - item
     - figure
     - run
   * - die area
     - 152,075 um² against at most 117,000 um²
     - ``release-1.0-signoff``
   * - port buffers at the block's ports
     - a fault of the check, which takes a slice pin for logic (2,840 ports)
     - ``release-1.0-signoff``
   * - slice global route
     - one gcell edge one track over capacity, the gate before detailed
       routing at two tracks
     - ``release-1.0-signoff``
   * - slice clock pins and ring-stop window at FF
     - pins 152.5 to 157.9 ps against at most 150 ps, five ring-stop legs up
       to 24.2 ps early against a window of 20 ps
     - ``release-1.0-signoff``
   * - slice pin budgets, flat
     - ``rst_n`` up to 242.7 ps late at SS, the near-edge inward ring outputs
       of slices 3 and 4 up to 47.8 ps early, ``scan_in`` up to 10.5 ps late
       in shift
     - ``release-1.0-own-rest``
   * - slice budgets not derived again
     - lane and bank inputs offered up to 15.9 ps late at SS by the flow's
       budget report
     - ``release-1.0-signoff``
   * - IR drop at the slice pins
     - 1.25% of VDD at slice 6 against the plan's 1.2%
     - ``release-1.0-signoff``
   * - timing view against flat timing
     - 12.25 ps more optimistic for hold at ``bank_req_addr[13]`` at SS,
       10 ps allowed
     - ``release-1.0-views``

Limits for the integrator
-------------------------

* Place nothing inside the outline and route nothing over it.
* Connect each lane, bank and scan port at the edge above or below the slice
  that it belongs to, on M5, and approach the pin from outside the block.
* Feed VDD and VSS on every M9 strap of the block.
* Keep ``scan_en`` at 0 outside scan shift, and keep both clocks running
  through every reset.
* At power-up, hold ``rst_n`` low until ``reg_rst_n`` has been low for four
  ``reg_clk`` cycles.
* Clock the registers that face the block to the block's mean register
  arrival, or budget the difference.
* Do not release ``rst_n`` while an L2 bank still owes the block a read
  response, and write ``CONTROL`` again after every core reset.
