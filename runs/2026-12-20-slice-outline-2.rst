Slice outline 2: the slice at the block's 5:1 height
===================================================

The signed-off slice (run slice-signoff-3) stands at 54.0% utilization
against the required 48%. Its outline is sized at 48% of the synthesized
netlist's area, 4,805.4 um² of cells with their scan twins and port buffers
and 561.8 um² of SRAM, on a core of 90.450 x 123.660 um. The clock tree, hold
cells and repair then took the cells to 5,426.8 um², a factor of 1.129, and
the 1,946 taps add 56.7 um² that the sign-off counts as well. A core sized for
the netlist alone can therefore never end at 48%.

The second outline is a variant of the flow (``make layout-slice
SLICE_OUTLINE=tall``, built in ``build/flow/vlsu_slice_tall``). Its settings
file includes the base settings and sets the height, the allowance for growth
and the hold margin of the ECO. The signed-off outline keeps a growth of 1.0,
and its floorplan, placed DEF and placed netlist came out byte for byte the
same as before from the changed scripts.

Outline
-------

At 48% and about 5:1 the block is about 750 x 150 um. The top keeps six rows
of port buffers and ties below and above each slice, 3.79 um in all
(placement 4 of the top), so the slice is 146.0 um high. With two free rows at
the north and south edges the core holds 536 rows, 144.720 um.

The allowance for growth comes from the first outline's routed layout: cells
and taps ended at 5,426.8 + 56.7 = 5,483.6 um², 1.141 times the netlist's
4,805.4 um². The taller core has 17% more rows and so about 10 um² more taps
(0.002), and the ECO now repairs hold to 8 ps instead of 0, for which 0.017 is
allowed. ``SLICE_AREA_GROWTH`` is therefore 1.16, and the core must hold

   (1.16 x 4,805.4 + 561.8) / 0.48 = 12,783 um²,

which is 88.33 um at 144.720 um, rounded up to 1,636 sites (88.344 um). With
the centre line on an M5 track the die is 89.208 x 146.000 um. With the top's
present spine (45.360 um), channels (4.008 um) and turn margins (2.016 um) the
block comes to about 791 x 150 um, a ratio of 5.3. An exact 5:1 at this height
would need the slices 84 um wide and about 51% full.

Every script that places something against the edges already takes its
figures from the die, the core and the SRAMs, so the macros, pins, ring
regions, corridor and power grid followed the new outline without change. The
ring pins spread over the taller edges, one group every 4.24 tracks instead of
3.44. The M6 straps (pitch 10.24 um) end with a VDD strap at 140.8 um, below
the corridor from 144 um. The floorplan check now reads the settings of the
variant, fails a die whose height differs from ``SLICE_HEIGHT``, and expects
the placed design to fill the core less by the allowance for growth
(42.0% for 1.16, 48% for the base outline).

Stages
------

Each stage ran at 4 threads in its own session, from the database of the
stage before.

.. list-table:: Router's figures by stage (setup at SS, hold at FF)
   :header-rows: 1

   * - stage
     - result
   * - floorplan
     - die 89.208 x 146.000 um, core 88.344 x 144.720 um, 42.0% with the
       netlist's area and 48.0% with the growth
   * - placement
     - floorplan check passed (0 failures, 44.0% placed against 42.0%); setup
       met with ideal clocks (worst slack 21.8 ps); trial global route 9 tracks
       over, against 50 for the base outline on the same netlist
   * - clock tree and repair
     - 474 buffers in 5 levels, latency 239.4 to 280.5 ps at SS (mean 256.6);
       setup met, hold +21.2 ps at SS and +6.5 ps at FF; 3,977 hold cells
   * - global route
     - 37 tracks over before repair, 10 after it (limit 150), every edge with
       free raw tracks; hold +5.0 ps
   * - detailed route
     - 5,739 violations in the first pass, none from the sixth
   * - ECO
     - 770 hold cells for the 8 ps margin, routed from 78 violations to
       none; setup +11.7 ps, hold +7.9 ps
   * - views
     - LEF and Liberty at SS, TT and FF, one session each

The overflow of global routing fell from 76 tracks (base, at the west ring
band) to 10, since the ring pins stand 23% further apart.

A first pass also set the hold margin of the tree and of global routing to
10 ps. It ended with 6,441 hold cells (413.7 um², 7.45% of the cells) and
48.3% utilization, and repair had swapped some port buffers of the ring
outputs for delay cells, which left those outputs 7.4 ps of setup. With the base margin of 5 ps
there and 8 ps at the ECO only, the hold cells came to 5,416 (352.6 um²,
6.42%) and FF hold to the same 7.9 ps.

.. list-table:: The two passes after the ECO, router's extraction
   :header-rows: 1

   * - hold margin, tree and global route / ECO (ps)
     - cells (um²)
     - hold cells (um²)
     - utilization
     - setup, SS (ps)
     - hold, FF (ps)
   * - 10 / 8
     - 5,550.7
     - 413.7
     - 48.3%
     - 7.4
     - 9.0
   * - 5 / 8 (kept)
     - 5,489.1
     - 352.6
     - 47.8%
     - 11.7
     - 7.9

An abstract of the placed slice was written to
``build/flow/vlsu_slice_tall/views/vlsu_slice.lef`` as soon as the placement
passed its check (``make abstract-slice-early SLICE_OUTLINE=tall``), and the
views of the routed slice replaced it.

Sign-off
--------

The whole sign-off ran on the routed variant with the lock held::

   flock /var/cache/pulpit-vlsu/signoff.lock signoff run signoff/vlsu_slice.toml \
     -D outline=_tall -j 4 --record --out build/signoff/vlsu_slice_tall

It gave SIGNOFF PASS in 50 minutes, with 27 checks passed and frozen, antenna,
rebuilt, levels, goals, faults and record not applicable. The run is named
``vlsu_slice_tall``, so its figures stand in ``runs/signoff.csv`` beside the
base outline's, and ``--record`` wrote them there, since a name with no
recorded figures fails the record check. The base outline's configuration
reads the same files under the same name as before.

::

   PASS  slack        36 of 36 items passed, 496 s
   PASS  clocks       10 of 10 items passed, 2980 s
   SIGNOFF PASS vlsu_slice_tall: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Against the signed-off outline (sign-off figures unless marked)
   :header-rows: 1

   * - figure
     - slice-signoff-3
     - outline 2
   * - die (um)
     - 91.320 x 125.000
     - 89.208 x 146.000
   * - core (um)
     - 90.450 x 123.660
     - 88.344 x 144.720
   * - utilization (``utilisation_pct``)
     - 54.0%
     - 47.8%
   * - cell area (um²), placed cells
     - 5,426.8, 34,786
     - 5,489.1, 35,595
   * - hold cells, router's count (um², share of cell area)
     - 4,626 (293.5, 5.4%)
     - 5,416 (352.6, 6.4%)
   * - setup slack, worst (ps)
     - +29.8
     - +7.6 (func, SS)
   * - hold slack at SS, TT and FF (ps)
     - +14.2, +6.6, +2.9
     - +20.3, +13.4, +6.8
   * - mean clock arrival at SS, TT and FF (ps)
     - 223.3, 160.3, 126.1
     - 230.7, 166.2, 131.7
   * - clock skew (ps), clock-pin slew at TT (ps)
     - 23.5, 48.6
     - 34.5, 43.2
   * - worst static drop (VDD, VSS)
     - 0.35%, 0.62%
     - 0.39%, 0.48%
   * - power on the workload, TT (mW)
     - 21.4
     - 21.2
   * - global-route overflow, router (tracks)
     - 76
     - 10
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass (0 violations), pass

The worst setup path runs from ``bank_rsp_valid`` to
``u_bank_port.u_reads.read_pointer[1]``. The capture flop's clock arrives at
201 ps at SS, 50 ps before that of the register at which the input delay is
referenced, and hold repair put four delay cells on the path, since the input
may change 40 ps before the mean clock arrival::

   hold9029/Y (HB3xp67_ASAP7_75t_R)   0.0764
   hold9030/Y (HB2xp67_ASAP7_75t_R)   0.0570
   0.0076   slack (MET)

The next paths are the store buffer's write data from ``lane_store_data``.
The store buffer's clock pins arrive 24 ps before the registers' mean at SS,
by the router's extraction, where the tree aims at 10 ps. Their lead is set at
the tree stage from estimated wires, and routing delays the registers' leaves
by about 15 ps and the SRAM's own buffer by about 1 ps.

Hold at FF has 6.8 ps, against 2.9 ps before. Flat timing read hold inside a
block 4 to 6 ps worse than the block alone, which would leave 0.8 to 2.8 ps.

Not met or not checked
----------------------

* The slice's own clock window at SS is 42.1 ps by the router's extraction
  (230.9 to 272.9 ps), over the plan's 40 ps, and the sign-off reads 34.5 ps
  of skew. The late end is the clock-gated ring registers in the west band,
  the early end the store buffer's clock pins and 20 flops on one leaf.
* Setup keeps only 7.6 ps, against 29.8 ps before.
* The block ratio is about 5.3, not 5.0, at 48% and 146 um (see Outline).
* The floorplan check's fault runs failed on each faulty copy of the placed
  variant, as they must, and the scan shift ran through all 16 chains of the
  routed netlist (463 flops at most). Neither is part of the sign-off.
* Flat timing, the flat clock checks and the drop at the slice pins were not
  run with this slice here. They belong to the top's runs on this outline. The Liberty views rest on
  the SRAM's typical view, so their SRAM arcs are estimates.
* The own script for slice utilization reads the base outline's sign-off run
  by default and was not run on this one.
* Only one placement seed was run.

Views of the routed variant are in ``build/flow/vlsu_slice_tall/views``
(``vlsu_slice.lef``, ``vlsu_slice_SS.lib``, ``vlsu_slice_TT.lib``,
``vlsu_slice_FF.lib``), and the layout in ``build/flow/vlsu_slice_tall``
(``final.def``, ``final.gds``).

.. image:: images/vlsu_slice_tall_routed.png
