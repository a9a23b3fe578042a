Integration notes
=================

Pulpit-VLSU is delivered as one hard block, ``pulpit_vlsu``, of
780.678 x 146.288 um as built on the RTL before the response-buffer scheme
(``top-full-height``). It is placed with its north edge towards the core's
lane array and its south edge towards the L2 banks. Lane ``k`` connects above
slice ``k`` and bank ``k`` below it, slice 0 being the westmost. The
sequencer link, the register port, both clocks, both resets and ``scan_en``
enter at the north edge of the spine, in the middle of the block. The block
has no pins on its east and west edges.

.. list-table:: Block pins
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - north, over each slice
     - ``lane_*`` of that slice (133)
     - 1,064
   * - north, over the spine
     - ``seq_*`` (99), ``reg_*`` (71), ``clk``, ``rst_n``, ``reg_clk``,
       ``reg_rst_n``, ``scan_en``
     - 175
   * - south, under each slice
     - ``bank_*`` of that slice (174), its 24 bits of ``scan_in`` and of
       ``scan_out``
     - 1,776
   * - south, under the spine
     - the spine's 13 bits of ``scan_in`` and of ``scan_out``
     - 26
   * - total
     -
     - 3,041

The table gives the ports of the present RTL. The layouts built so far carry
16 bits of each a slice, 1,648 pins under the slices and 2,913 in all.

Signal pins are on M5. VDD and VSS are the block's M9 straps. The block uses
every layer from M1 to M9 over its whole outline, so nothing of the chip may
be placed or routed inside it.

The block was first built at 803.952 x 128.790 um, on slices of 91.320 um
(Floorplan, section First outline), and then at 780.678 x 149.850 um with
rows of port buffers above and below the slices (``top-outline-2-signoff-2``).
The hand-off views of run ``views-1`` are of that second top, and none have
been written from the full-height one. The slice of the present RTL is
121.176 um wide, which would make the block 1,036.476 x 146.288 um
(``rate-layout-probe``), over the area goal, so the width is not final. The
pins keep their edges, order and layers, but every slice's pins move with
the slice, so a chip floorplan must be redrawn for each of these outlines.

Clocks
------

``clk`` must be 1.067 GHz (0.937 ns) in functional mode and ``reg_clk``
100 MHz. The two are asynchronous to each other, and the block makes no
assumption about their phase. In scan shift both run at 10 ns. Both clocks
must run whenever either reset is asserted.

The block's insertion delay from its ``clk`` pin to every flop and SRAM clock
pin, read flat across both levels on the sign-off parasitics of
``top-outline-2-signoff-2`` and ``slice-tall-signoff-1``, is given below
(run ``clock-checks``). It has not been read on the full-height top. The
limit is 600 ps at every corner.

.. list-table:: Insertion delay at ``clk``, flat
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

``make clock-tree`` writes the same figures for each slice and for the spine
to ``build/scripts/reports/clock_tree.txt``. The port budgets (Budgets
chapter) are counted from the mean clock arrival at the block's port
registers, not from the ``clk`` pin, so the chip must clock the lane, L2 and
sequencer registers that face the block with the same latency, or take the
difference out of its own share of the budget.

Inside the block, ``clk`` reaches every slice clock pin 180 to 220 ps after
the ``clk`` pin at SS and 110 to 150 ps after it at FF, with the eight pins
within 15 ps of each other at each corner. The slice's timing views and port
budgets assume this budget (Clocking, section Latency budget), and a slice
placed in another top must be given the same. On the top of
``top-outline-2-signoff-2`` the pins lie at 183.9 to 189.3 ps at SS and 128.8
to 134.4 ps at FF (``clock-checks``). The full-height top's flow reads them
at 176.5 to 179.5 ps at SS on its own extraction, which has not been checked
against the budget on the sign-off parasitics (Clocking, section Latency
budget).

No path runs from an input to an output inside the block, apart from the
gating of ``scan_out`` by ``scan_en``.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and each must be
held for at least four cycles of its own clock. They may be asserted and
released in any order, and either may be asserted alone. The block
synchronizes each in its own domain, so its reaction follows the pin by a few
cycles (Interface, section Resets).

After a core reset the sequencer and the lanes start afresh, since every
operation and element in flight is lost. Before ``rst_n`` is released, every
L2 bank must have returned all the reads that it accepted from the block. A
response that arrives while ``rst_n`` is low is dropped. A register access
that meets a core reset waits and completes after it.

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

The block has 205 scan chains, 24 per slice and 13 in the spine. The
layouts built so far hold 141, with 16 per slice, and the scan shift through
the whole block was simulated on those (``tests``). In functional mode ``scan_en`` must be held at 0, and ``scan_out`` is then 0. In
shift mode ``scan_en`` is 1, both clocks run at 10 ns and every clock gate is
open. No chain is longer than 500 flops, so 500 shift cycles load every chain.
The chain map is in the Clocking chapter, section Scan.

Power
-----

The block takes VDD and VSS on its M9 straps, 90 of VDD and 91 of VSS, each
net 8.64 um apart. Its static drop limit of 2.5% per rail is counted from
those straps, so the chip grid's own drop up to the straps comes on top of it
and is the chip's to budget. The analysis holds VDD ideal at 170 points and
VSS at 172 points on the straps, where three rows of bumps about 50 um apart
meet them (Floorplan, section Power grid), and a chip grid that feeds the
block more sparsely must be analysed with it. The block is analysed on its
workload with 1.5 mW added to each of its 16 SRAMs. On that workload it draws
174.1 mW at TT, of which 170.0 mW in the slices, and its worst drop is 0.83%
on VDD and 0.87% on VSS (``top-full-height-signoff``). Power and drop have
not been analysed on the present RTL. Every SRAM figure rests on the kit's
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

The block's abstract of run ``views-1`` obstructs M1 to M9 over the whole
outline and 27 nm beyond its north and south edges, where the rails end. The pins lie under
the obstruction, as they do in the slice's abstract to which the top routes.
The register files (``fakeregfile_128x64``) are empty cells in both GDS
files, since the kit has no layout for them. In the block's GDS every
standard cell that both levels use holds each shape twice, with the same
geometry. The constraints take the mean clock arrival from the sign-off
command's helper (``at_mean_arrival``), which the chip must provide or
replace with a plain ``-clock`` reference.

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

Limits for the integrator
-------------------------

* Place nothing inside the outline and route nothing over it.
* Connect each lane, bank and scan port at the edge above or below the slice
  that it belongs to, on M5, and approach the pin from outside the block.
* Feed VDD and VSS on every M9 strap of the block.
* Keep ``scan_en`` at 0 outside scan shift, and keep both clocks running
  through every reset.
* Clock the registers that face the block to the block's mean register
  arrival, or budget the difference.
* Do not release ``rst_n`` while an L2 bank still owes the block a read
  response.
