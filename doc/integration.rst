Integration notes
=================

Pulpit-VLSU is delivered as one hard block, ``pulpit_vlsu``, of
1,039.554 x 146.288 um (152,075 um²) as built in run ``top-hold-branch`` on
the slice of run ``slice-hold-branch-f45``. It is placed with its north edge
towards the core's lane array and its south edge towards the L2 banks. Lane
``k`` connects above slice ``k`` and bank ``k`` below it, slice 0 being the
westmost. The sequencer link, the register port, both clocks, both resets and
``scan_en`` enter at the north edge of the spine, in the middle of the block.
The block has no pins on its east and west edges.

The table counts the pins of the final DEF of ``top-hold-branch`` by edge.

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
synchronizers.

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

On ``top-hold-branch`` the flow's trunk report, on the final stage with the
flow's own extraction and the 5% derate of the constraints, gives the slice
clock pins below.

.. list-table:: Slice clock pins, ``top-hold-branch``, flow's extraction
   :header-rows: 1

   * - corner
     - late arrival (ps)
     - spread (ps)
     - early arrival (ps)
     - budget (ps)
   * - SS
     - 210.0 to 217.6
     - 7.6
     - 184.0 to 190.1
     - 180 to 220
   * - FF
     - 145.6 to 153.0
     - 7.3
     - 127.8 to 133.9
     - 110 to 150

The pins of the inner pairs (slices 2 and 3, 4 and 5) come latest, and
those of slices 0 and 1 earliest. At SS every pin lies inside the budget. At FF the
late arrivals of slices 2 to 5 lie up to 3.0 ps above its upper end. The
clock-tree script (``make clock-tree``), which holds the pins to the budget
on nominal arrivals, has not yet been run on these layouts, and the flat
insertion delay and skew have not been read on them. The same report gives
the slice's own tree 267.5 ps at SS and 162.3 ps at FF by its timing view,
and the mean arrival at the slices' registers 481.2 ps at SS and 311.5 ps at
FF.

The flat figures below come from earlier layouts. They were read by the
clock-tree script across both levels on the sign-off parasitics of
``top-outline-2-signoff-2`` and ``slice-tall-signoff-1``, a top and slice of
the RTL before the response-buffer scheme (run ``clock-checks``). The limit
is 600 ps to every flop and SRAM clock pin at every corner, with at most
100 ps of skew.

.. list-table:: Insertion delay at ``clk``, flat (``clock-checks``)
   :header-rows: 1

   * - corner
     - earliest (ps)
     - mean (ps)
     - latest (ps)
     - skew (ps)
   * - SS
     - 346.9
     - 389.9
     - 423.4
     - 76.4
   * - FF
     - 208.1
     - 247.0
     - 262.0
     - 53.9

In the same run the slice clock pins lay at 183.9 to 189.3 ps at SS and 128.8
to 134.4 ps at FF. ``make clock-tree`` writes these figures for each slice
and for the spine to ``build/scripts/reports/clock_tree.txt``.

Slice budgets in the block
--------------------------

The slice is built against the budgets of the Budgets chapter (section Slice
pin budgets). The flow's budget report on the final stage of
``top-hold-branch`` reads every lane and bank pin of the eight placements
against them, with the flow's extraction. The lane and bank inputs miss at
both corners, and the outputs miss at SS by up to 1.0 ps in slices 4 and 5.

.. list-table:: Worst offered at the slice pins, ``top-hold-branch`` (ps)
   :header-rows: 1

   * - pins
     - slice ``-max``
     - offered at SS
     - slice ``-min``
     - offered at FF
     - result
   * - ``lane_`` inputs
     - 425
     - 432.7 (slice 1)
     - -45
     - -52.9 (slice 4)
     - missed in every slice at both corners
   * - ``lane_`` outputs
     - 415
     - 416.0 (slice 4)
     - -10
     - -5.0 (slice 1)
     - missed at SS by 1.0 and 0.4 ps in slices 4 and 5, met at FF
   * - ``bank_`` inputs
     - 520
     - 536.1 (slice 1)
     - -45
     - -52.8 (slice 4)
     - missed in every slice at both corners
   * - ``bank_`` outputs
     - 510
     - 511.0 (slice 4)
     - -10
     - -5.0 (slice 1)
     - missed at SS by 1.0 and 0.4 ps in slices 4 and 5, met at FF

The budgets were derived on the top of ``top-full-height`` and the earlier
slice, and have not been derived again for the wider slice. The slice
budget check (``make budget-check``) and flat timing have not been run on
these layouts.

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
``slice-hold-branch-f45`` and ``top-hold-branch`` hold all 205, with 86,475
flops. A slice chain holds 431 or 432 flops, a spine chain on ``clk`` 299 or
300, and the ``reg_clk`` chain 49, so 432 shift cycles load every chain. The
scan shift through every chain passes on the netlists of these two layouts
(``make scan-shift``).

In functional mode ``scan_en`` must be held at 0, and ``scan_out`` is then 0.
In shift mode ``scan_en`` is 1, both clocks run at 10 ns and every clock gate
is open. The chain map is in the Clocking chapter, section Scan.

Power
-----

The block takes VDD and VSS on its M9 straps, 120 of each net, each net
8.64 um apart (``top-hold-branch``). Its static drop limit of 2.5% per rail
is counted from those straps, so the chip grid's own drop up to the straps
comes on top of it and is the chip's to budget. The block is analysed with
VDD and VSS held ideal where three rows of bumps about 50 um apart meet the
straps (Floorplan, section Power grid), and a chip grid that feeds the block
more sparsely must be analysed with it. The analysis takes the block's
workload and adds 1.5 mW to each of its 16 SRAMs.

The last analysis was made on the 780.678 um block of the earlier RTL, with
ideal points at 170 places on VDD and 172 on VSS (``top-full-height-signoff``).
On that workload it drew 174.1 mW at TT, of which 170.0 mW in the slices, and
its worst drop was 0.83% on VDD and 0.87% on VSS. Power and drop have not
been analysed on the present layouts. Every SRAM figure rests on the kit's
single typical view and is an estimate.

Hand-off views
--------------

``make views`` collects the views of both levels in ``build/views/`` from the
last layout and sign-off run of each level. It empties the folder first and
takes a layout only if a whole sign-off run read that same file, by checksum,
so a view that cannot be written is missing rather than old. The constraints
are taken from the commit that holds the version the sign-off run read,
which can be older than the checked-out files. ``MANIFEST.txt`` lists every
file with its source run and checksum, and marks the estimates.

The only views written so far are those of run ``views-1``, made on the top
of ``top-outline-2-signoff-2`` and the slice of ``slice-tall-signoff-1``, an
older top on the slice of the RTL before the response-buffer scheme.
``make views`` has not yet been run on the layouts of ``slice-hold-branch-f45``
and ``top-hold-branch``. No whole sign-off run has finished on either of them,
so it could not yet take them.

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
views of ``views-1`` the block's abstract obstructs M1 to M9 over the whole
outline and 27 nm beyond its north and south edges, where the rails end, and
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
``views-1`` every check passed but one. At SS the hold slack of
``bank_req_write[1]`` is 10.2 ps more optimistic in the view than in flat
timing. The view gives the top's own timing there within 0.1 ps, so the
difference comes from the slice's clock-to-output view, which the top's own
timing reads as well. The target also fails while a report target fails, and
in that run the clock tree and budget checks did.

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
     - ``top-closure-1``, unchanged in ``top-hold-branch``
   * - slice hold at FF, both modes
     - 2.7 ps short on five check-term registers of the bank response
     - ``slice-hold-branch-signoff``
   * - block hold at FF, both modes
     - 7.9 ps short on 22 ``bank_rsp_data`` pins of the slices
     - ``top-closure-groups``
   * - slice global route
     - one gcell edge one track over capacity, the gate before detailed
       routing at two tracks
     - ``slice-hold-branch-f45``
   * - slice budgets in the block
     - lane and bank inputs late at SS and early at FF (section Slice budgets
       in the block), budgets not derived again
     - ``top-closure-1``, and ``top-hold-branch`` above
   * - slice pin budget check
     - ``rst_n`` of slice 2 64.2 ps late at SS, inward ring outputs of slices
       3 and 4 up to 34.6 ps early for the spine's stops
     - ``budget-check-2``, on ``top-full-height``
   * - ring-stop clock window
     - the spine's ring stops up to 33.5 ps early at SS and 26.9 ps at FF
       against a window of 20 ps
     - ``clock-checks``, on ``top-outline-2-signoff-2``
   * - timing view against flat timing
     - 10.2 ps more optimistic for hold at ``bank_req_write[1]`` at SS, 10 ps
       allowed
     - ``views-1``
   * - port buffers at the block's ports
     - a fault of the check, which takes a slice pin for logic (2,840 ports)
     - ``top-closure-groups``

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
