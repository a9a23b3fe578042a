Slice clock and route: the SRAM pins in the tree, no global-route overflow
==========================================================================

The slice of ``slice-tall-signoff-1`` had a clock window of 42.8 ps at SS by
the router's extraction, over every flop and all four SRAM clock pins, against
the 40 ps that the ring budgets assume. The slice's report named 42.1 ps,
since ``all_registers`` gives one clock pin of each SRAM and the store
buffer's ``wclk`` came earliest. Its global route left 10 tracks over the
adjusted capacity, and the gate before detailed routing allowed 150. This run
closes the window in the tree, removes the overflow at its causes and sets
the gate to zero. It is built in ``build/flow/vlsu_slice_c`` on the netlist
of ``slice-tall-signoff-1`` with the slice constraints of the working tree
(lane and bank budgets of 425 and 520 ps).

Clock window
------------

The SRAM clock pins were taken off the clock net before the tree and hung on
it afterwards, each behind its own buffer fed from the net of the nearest
register leaf or the one above. The drivers of those nets stood 60 to 100 um
from the SRAMs' pins at the north edge, so the added wire slowed the other
branches on them. On placement estimates the registers spread over 28.0 ps
before the SRAMs were hung and over 40.7 ps after, the latest being the
clock-gated load-return tables on the skew buffer's feed. The store buffer's pins came 8 ps earlier
on extracted wires than on estimates, 24 ps before the registers' mean.

Each SRAM clock pin now gets its buffer (``BUFx8_ASAP7_75t_L``) before the
tree is built, and the builder balances the buffer's input like any other
sink. Its tree has 455 buffers in six levels and 23.6 ps of skew by its own
estimate. On the routed slice the ECO sizes each SRAM's buffer, or moves it to
the net one level up, for a lead of 12 ps over the registers' mean (Clocking,
section SRAM clock pins), since the store buffer's write data from the lane
port needs that room for its 50 ps of hold.

.. list-table:: Latency from the slice clock pin, router's extraction, all 7,408 flops and 4 SRAM pins
   :header-rows: 1

   * - figure
     - before, SS
     - after, SS
     - before, FF
     - after, FF
   * - flops, min / mean / max (ps)
     - 232.3 / 254.7 / 272.9
     - 235.4 / 250.9 / 263.8
     - 129.1 / 143.8 / 155.7
     - 128.0 / 142.3 / 155.9
   * - skew buffer ``wclk``, ``rclk`` (ps)
     - 254.2, 255.4
     - 245.9, 246.3
     - 150.0, 151.0
     - 145.5, 145.8
   * - store buffer ``wclk``, ``rclk`` (ps)
     - 230.1, 230.9
     - 231.3, 231.5
     - 133.6, 134.2
     - 137.1, 137.2
   * - window (ps)
     - 42.8
     - 32.4
     - 26.6
     - 28.0
   * - largest clock-pin slew (ps)
     - 64.6
     - 62.6
     - 38.0
     - 37.7

Before the ECO's lead the window was 28.4 ps at SS and 28.0 ps at FF, with
the SRAM pins within 1 ps of the mean. The early end is now the store buffer,
whose buffer the ECO moved one level up, 19.6 ps ahead of the mean where the
estimate aimed at 12, and the late end the gated entries of the bank queue.

Global-route overflow
---------------------

The new tree alone left 19 tracks over, 11 of them in the gcell column
x = 84.93 to 85.50 um at y = 80 to 107 um, just inside the inward ring band's
wall, 5 single tracks among the bank queue's read multiplexers near the
centre line, and 3 over the store buffer's pin column. Every entry was a
horizontal edge one track over. The causes, read from the congestion report,
the route guides and the placement:

* The ring registers piled against their band's inner wall: the 1.3 um
  inside the east wall held 67.5% flops and 23.3% hold cells (90.8%), just
  where every ring bit and every net into the band crosses. A partial
  blockage of 50% on a strip 2.7 um wide along each wall spreads them.
* Global placement left the ring ports' buffers outside the band, so an
  incoming bit crossed the wall to its buffer and back. They now go beside
  their pins after global placement.
* The adjustment kept a fifth of M4 and M6 back for detailed routing, though
  42% of their tracks below the SRAMs carry ring bits without a via or bend.
  A quarter of the other 58% is 0.15. The adjustments are set at the
  floorplan stage and kept in the database, so the stamps now count
  ``fastroute.tcl`` with the floorplan. A change of it had only rerun global
  routing, which read the old values.
* With M5 blocked over the SRAM pin column only (72 nm), global routing ran
  the pins' nets down over the SRAM beside the pins, where no wire can reach
  one, through a vertical edge of 3 tracks at the SRAM's corner. The block
  now covers 0.24 um along the pin side.
* Logic placed at a density of 0.62 ended near 0.70 among the bank queue's
  multiplexers after the tree, the hold cells and repair (14% more cells),
  where the ring leaves 58% of the horizontal tracks. Placement now aims at
  0.53.

Pin spreading over the SRAMs was tried both ways and dropped. A group
spacing over the SRAMs of four times that below them, instead of three, left
3 and 8 tracks in two trials, among the bank queue, at the west wall and over
the SRAMs, and a spacing of two left 9, all over the SRAMs. Wider ring bands,
sized for the registers whose pins lie below the SRAMs, kept the registers
nearer their pins' heights but piled them in a column inside the band (15 to
365 tracks in seven trials), as did placing every register in its pin's row
(73 and 114). A routability target of 0.88 in global placement made the
draws worse (0 to 18 in five).

What remains is a track at one place or another that moves with the
placer's draw. Over eight draws with these settings and the earlier lane
and bank budgets the global route left 1, 1, 1, 5, 3, 1, 13 and 1 tracks, and
over six with the present budgets 4, 0, 1, 2, 2 and 1. The leftover edges
stood at the west band's wall, over the SRAMs' pin side and among the bank
queue. The flow keeps the draw that leaves none (seed 10).

The router's log of this run reports an overflow of 1 track on 1 gcell edge,
with no edge short of tracks, and an incremental route of 0 nets that left an
overflow of 249, after which the router took those nets up again with the
nets around the congestion, in up to 50 passes. The gate before detailed
routing reads::

   global route overflow: 0 tracks

.. list-table:: Global route after repair
   :header-rows: 1

   * - layout
     - tracks over
     - where
   * - ``slice-tall-signoff-1``
     - 10
     - east band wall 5, west band wall 1, interior 3, store buffer pin column 1
   * - new tree, old routing settings
     - 19
     - east band wall 11, interior 5, store buffer pin column 3
   * - this run
     - 0
     -

The gate's check read the router's last report of edges over the adjusted
capacity after the last global route. An incremental route that changes
nothing prints none, and one trial that left 2 tracks passed as 0. The check
now reads the congestion report that the log says the stage's last route
wrote, with its checksum, and takes no report as no marker. It failed on that
trial (2 tracks), on a copy whose report was edited after the log named it,
on a log whose last such report names edges short of raw tracks, and on a
missing log, and it reads 10 tracks on the log of a
rebuild of ``slice-tall-signoff-1``'s layout, which came out byte for byte the
same.

Timing
------

The ECO repairs on extracted wires with a setup margin of 5 ps, which its
hold repair now keeps too, since the router reads setup about 4 ps better
than the sign-off. With a margin of 0 the sign-off's timing missed setup by
1.7 ps on ``bank_rsp_valid`` to ``u_bank_port.u_reads.read_pointer[1]``,
whose input budget grew by 5 ps.

.. list-table:: Router's extraction after the ECO
   :header-rows: 1

   * - figure
     - ``slice-tall-signoff-1``
     - this run
   * - setup, SS (ps)
     - +11.7
     - +10.2
   * - hold, FF (ps)
     - +7.9
     - +7.8
   * - cells, area (um2)
     - 35,595, 5,489.1
     - 35,461, 5,461.1
   * - hold cells (um2, share)
     - 5,416 (352.6, 6.42%)
     - 5,300 (333.8, 6.11%)
   * - detailed-route violations
     - 0
     - 0

Sign-off
--------

The slice's RTL changed after this netlist was synthesized (see below), so
the whole sign-off ran in an export of the tree at 07385b9, the commit that
held the RTL, bench and design files of this netlist, with the slice
constraints and the slice's sign-off configuration of the working tree and
the flow of this run. Its configuration is ``signoff/vlsu_slice.toml`` with
the three files of ``[files]`` in ``build/flow/vlsu_slice_c``::

   flock /var/cache/pulpit-vlsu/signoff.lock signoff run build/slice_c/vlsu_slice.toml \
     --out build/slice_c/signoff

It gave SIGNOFF FAIL in 67 minutes on the record check alone, with 27 checks
passed and frozen, antenna, rebuilt, levels, goals and faults not
applicable. The figures recorded under ``vlsu_slice`` are those of the first
outline, which the record check compares against::

   PASS  slack        36 of 36 items passed, 456 s
   PASS  clocks       10 of 10 items passed, 4022 s
   FAIL  record       19 of 23 items passed, 0 s
           fail core_area_um2: 12785, recorded as 11185 (within 224)
           fail die_area_um2: 13024, recorded as 11415 (within 228)
           fail setup_slack_ns: 0.004147, recorded as 0.029814 (within 0.0187)
           fail wire_length_um: 4.2505e+05, recorded as 4.3745e+05 (within 8.75e+03)

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - ``slice-tall-signoff-1``
     - this run
   * - setup, worst (ps)
     - +7.6 (func, SS)
     - +4.1 (func, SS)
   * - hold at SS, TT and FF (ps)
     - +20.3, +13.4, +6.8
     - +22.4, +14.4, +4.3
   * - mean clock arrival at SS, TT and FF (ps)
     - 230.7, 166.2, 131.7
     - 227.0, 164.2, 130.1
   * - clock skew (ps), clock-pin slew at TT (ps)
     - 34.5, 43.2
     - 26.1, 44.6
   * - utilization (``utilisation_pct``)
     - 47.8%
     - 47.6%
   * - worst static drop (VDD, VSS)
     - 0.39%, 0.48%
     - 0.49%, 0.63%
   * - power on the workload, TT (mW)
     - 21.2
     - 21.2
   * - DRC, LVS
     - 0 violations, pass
     - 0 violations, pass

The worst setup path is again ``bank_rsp_valid`` to
``u_bank_port.u_reads.read_pointer[1]``, whose input budget is now 520 ps
instead of 515. On the same budgets the layout of ``slice-tall-signoff-1``
reads +2.6 ps of setup and +4.0 ps of hold (``slice-budgets-check``). The
drop grew by 0.1 to 0.15 points and stays inside the slice's 1.0%.

The floorplan check passed on the placed slice, and its fault runs failed on
each faulty copy, as they must.

Not met or not checked
----------------------

* Zero overflow holds for one draw of the placer; the settings leave one or
  two tracks in most draws, so a changed netlist or constraint may stop the
  flow at the gate again.
* The RTL of the slice has changed since its netlist was synthesized (31,714
  cells, 10,243 registers, 228 ps short of the clock by synthesis' estimate),
  and was being changed again while this ran. This layout, its settings and
  its draw were judged on the netlist of ``slice-tall-signoff-1`` only.
* The sign-off ran on the export of 07385b9, not on the working tree, whose
  RTL no longer matches this netlist. It was not run with ``--record``.
* The top was not rebuilt on this slice, so flat timing, the flat clock
  checks and the drop at the slice pins were not run with it, and its views
  in ``build/flow/vlsu_slice_c/views`` were not read by the top. Flat timing
  read hold inside a slice 4 to 6 ps worse than the slice alone, which would
  leave -1.7 to +0.3 ps of the 4.3 ps here.
* The ECO's lead is chosen on estimated wires and landed 7 ps past its aim
  for the store buffer.

.. image:: images/vlsu_slice_clock_route_routed.png
