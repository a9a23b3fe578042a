Top outline 2 sign-off: the top on the slice's second outline, placement to a whole sign-off
============================================================================================

Run top-outline-2 stopped at global route with a hold miss of 43.4 ps at FF,
read one corner a session by ``report-top-endpoints``, which the flow's own
repair did not see. This run finds why the two readings differed, fixes the
flow so that its repair works on what sign-off reads, and takes the top on
the slice's second outline (``TOP_OUTLINE=tall``) from placement through
detailed route, the ECO stage and the GDS merge with the tall slice's GDS to
a whole sign-off. The slice's views and GDS are those of its own whole run
(SIGNOFF PASS), which needed no ECO, so they did not change during this run.

The port reference
------------------

The SDC's port budgets count from the mean clock arrival at the top's
registers. ``at_mean_arrival`` turns that mean into one register, the one
whose clock arrives nearest the mean when the SDC is read, and every input
and output delay is then set against that register's clock pin. Two things
moved that register in the trial, and the number of corners was neither of
them:

* ``report-top-endpoints`` read the SDC before it estimated the wires. The
  mean then leaves out the tree's wires (236 ps at SS in place of 420 ps),
  and the nearest register was ``u_range_unit.range_base[7]``, a spine
  register behind a short local tree, which on real wires is clocked 44 ps
  before the mean at SS and 55 ps before it at FF. Every input came that much
  earlier, hence the hold misses from ``scan_in``, ``scan_en`` and the
  functional inputs at FF, and a setup margin that was not there.
* The flow read the SDC once, in the clock tree stage before the spine's
  branches were delayed, and wrote the register it found
  (``u_spine_west.status[3]``) into the SDC of every later stage. The
  branches' delay buffers then moved it 51 ps after the first register above
  and 7 ps after the one that a sign-off reading finds.

Sign-off extracts the wires first and reads the SDC after them, one corner a
session. Read that way, the trial's global route had no hold miss and a
setup miss at SS on the slices' inputs instead:

.. list-table:: The trial's global route, three readings (ps)
   :header-rows: 1

   * - reading
     - reference register at SS
     - setup, SS
     - hold, FF
   * - the flow's own, both corners, register of the clock tree stage
     - ``u_spine_west.status[3]``
     - -26.8
     - +5.1
   * - ``report-top-endpoints`` as it was, SDC before the wires
     - ``u_range_unit.range_base[7]``
     - +1.5
     - -43.4
   * - one corner a session, SDC after the wires
     - ``u_issue_control.bank_open[3]``
     - -19.8
     - +3.0

The last reading was checked on the routed top of run top-signoff-1 against
its sign-off's own parasitics. It found the same reference register at FF
(``u_spine_west.g_dring[2].payload[55]``) and the same slacks: FF hold +6.62
against +6.63 ps, FF setup +212.36 against +212.38 ps and SS hold +20.19
against +20.19 ps. The SDC-before-wires reading gave FF setup +192.4 ps
there.

The fix reads the SDC once the wires are in wherever the flow times: in
``report-top-endpoints``, again in the clock tree stage once the branches
are balanced, at global route on the wires of a first route (the route
takes under two seconds), and in the ECO stage on its extracted wires. At
global route the flow's reading and the one-corner reading now agree within
0.6 ps (-13.7 and -14.3 ps at SS).

The ECO stage still loads both corners in one session, and then uses one
register for both. On the routed top that reading came within 3.5 ps of a
session a corner. Sign-off picks its own register at each corner, and at
this top it picked ``u_spine_west.g_dring[7].payload[24]`` at SS and
``u_spine_west.status[28]`` at FF, where the router's one-corner reading
picked ``u_spine_west.config_out[4]`` and
``u_address_generator.element_address[214]``: many registers lie within a
few tenths of a picosecond of the mean, and which one wins decides how much
of the clock path a port path shares with it.

Ring stops and slice inputs
---------------------------

The trial's trunk report put the ring stops 50.7 ps after the slices'
registers at SS, at global route. A bias of 30 ps for the ring-stop branches
in the clock stage took their delay buffer away and gave -12.1 ps at global
route, but -34.2 ps at SS and -22.3 ps at FF on the extracted layout, where
the wires of the global route had read about 25 ps late. Without the bias
the extracted layout has them at +7.2 ps in the run that followed and at
+19.7 ps in the final one, at SS, so the bias was taken back. The 50.7 ps was mostly the global route's
estimate, as on today's outline (+35.1 ps at global route, +8.1 ps after
extraction).

Read as sign-off reads it, the setup miss at global route was on the
slices' lane and bank inputs, port to port buffer to slice pin::

   lane_store_data[499]  -> port_lane_store_data_499 (BUFx2_ASAP7_75t_R, 34.6 ps)
                         -> u_slice_7/lane_store_data[51], library setup 249.9 ps
                            slack -19.82 ps
   max: failing endpoints by start
     lane_store_data   247  worst -19.82 ps
     bank_rsp_valid      8  worst -16.15 ps
     bank_req_ready      8  worst -14.36 ps
     lane_store_valid    8  worst -13.06 ps
     bank_rsp_data      18  worst  -7.43 ps

The port buffers are held against the repair, so only their cell can
change. An input that feeds a slice pin alone now takes an LVT buffer
(``TOP_SLICE_PORT_BUFFER``). Swapped in place on the routed top of the run
before, the 1,120 lane and bank input buffers took those inputs from +2.1
to +11.0 ps at SS and left FF hold where it was. In the flow the rule also
takes the 128 scan inputs of the slices' chains, 1,248 buffers in all.

Stages
------

Each stage ran at 4 threads in its own session from the database of the
stage before, from the floorplan on, since the port buffers are placed
there. Timing is read one corner a session after the wires, setup at SS and
hold at FF.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - floorplan and placement
     - die 780.678 x 149.850 um, spine 39.000 um at 41.5%, floorplan check
       passed; 2,865 ports buffered, 2,712 beside their slice pin
   * - clock tree
     - ring branches one delay buffer each, spine branch three; port
       reference ``u_spine_west.status[13]`` before and after balancing
   * - global route
     - 8 gcell edges one track over, all with free tracks; setup -14.3 ps
       (228 lane inputs and 41 other slice inputs), hold +18.3 ps at SS and
       +7.1 ps at FF; 2,745 hold buffers (6.6% of the cell area)
   * - detailed route
     - 2,599 violations in the first pass, none from the seventh
   * - final and ECO
     - the ECO read -22.3 ps setup and -7.1 ps hold on its two-corner
       reading, resized 51 cells, added 391 hold buffers, routed 118 nets
       again from 79 violations to none; then setup +4.4 ps and hold +6.7 ps
   * - GDS
     - merged with the tall slice's GDS

The router's last setup paths run from the address generator into the spine
stops' address-ring payload (+4.35 ps), with three hold buffers on the way,
ahead of the lane inputs (+10.5 ps).

.. figure:: images/pulpit_vlsu_tall_routed.png

   Routed top on the second outline.

Sign-off
--------

The configuration's files, the slice's views and GDS, the run's name and the
die's supply bumps follow ``[vars] outline``, empty for today's outline and
``_tall`` for this one, so the run is
``signoff run signoff/pulpit_vlsu.toml -D outline=_tall``. The bumps of each
die stand in an included file, since the sources are no path. The timing
and layout groups passed first, each in its own output folder::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  power        4 of 4 items passed
           note: each vlsu_slice counts with the 21.25 mW of its own run
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 143 points of power.sources;
                 VSS at the 172 points of power.sources

A first layout run, made while the slice's whole run was still going, found
no report of the slice and counted the slices by their Liberty alone
(5.41 mW in all). It was run again once the slice's run had passed.

The whole run (``--out build/signoff/pulpit_vlsu_tall``, 75 minutes, most of
it DRC) then passed every check but one::

   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 237 of the die's 1185 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   OPEN  goals        2 of 4 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for pulpit_vlsu_tall: run once
                 with --record, and commit it
   SIGNOFF FAIL pulpit_vlsu_tall (not signed off): 28 passed; failed: record;
         open: goals

The goals are the bench's two rate figures (7.374 and 7.894 elements a
cycle), which the pending list already carries, and its rows under the
file's name cover this variant. The record check has no figures for a run
of this name, so the run was made again with ``--record``.

Before that run read its inputs, the work folder had been replaced by a
clean rebuild of the same flow from the netlist that synthesis now writes
with the slice as a black box (12,949 cells against 12,991). The layout of
the first run stays in ``build/flow/pulpit_vlsu_tall_1``. The second run
(``--record``, 94 minutes) therefore judged the rebuild, which is what
``make`` now builds by default, and gave::

   PASS  drc          3 of 3 items passed
           note: the deck ran on 237 of the die's 1185 windows; --seed draws others
   OPEN  goals        2 of 4 items passed
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pulpit_vlsu_tall (not signed off): 28 passed; open: goals;
         not applicable: frozen, antenna, rebuilt, faults, record

Its figures stand in ``runs/signoff.csv`` under ``pulpit_vlsu_tall``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-1
     - second outline, first run
     - rebuild, recorded run
   * - die (um), aspect ratio
     - 803.952 x 128.790, 6.24
     - 780.678 x 149.850, 5.21
     - the same
   * - setup and hold slack, sign-off (ps)
     - +25.4, +6.6
     - +10.4, +6.9
     - +7.1, +7.8
   * - clock at the slice pins, SS (ps)
     - 182.0 to 189.4
     - 179.1 to 184.9
     - 179.5 to 183.2
   * - clock at the slice pins, FF (ps)
     - 122.3 to 129.9
     - 119.5 to 125.4
     - 120.2 to 124.0
   * - ring stops against the slices' registers, SS and FF (ps)
     - +8.1, -0.4
     - +19.7, +3.5
     - +8.5, -2.5
   * - clock latency and skew over the top's registers, SS (ps)
     - 367, 57
     - 377, 48
     - 383, 60
   * - hold buffers
     - 2,730, 178.6 um2, 6.4%
     - 3,136, 206.7 um2, 7.4%
     - 1,988, 126.9 um2, 4.7%
   * - cells outside the slices (um2)
     - 2,811.0
     - 2,808.3
     - 2,726.3
   * - worst static drop, VDD and VSS
     - 0.80%, 0.97%
     - 0.90%, 0.88%, both at slice pins
     - 0.90%, 0.88%, both at slice pins
   * - power, spine's cells and eight slices (mW)
     - 5.43 + 8 x 21.43 = 176.85
     - 5.41 + 8 x 21.25 = 175.39
     - 5.35 + 8 x 21.25 = 175.32
   * - global-route overflow (edges)
     - 39
     - 8
     - 6
   * - DRC, LVS
     - pass, pass
     - pass (237 of 1,185 windows), pass
     - pass (237 of 1,185 windows), pass

The slice-pin figures come from the flow's trunk report on its own
extraction, the others from sign-off.

What failed or was not checked
------------------------------

* Global route still leaves 8 gcell edges one track over (4 and 5 in the
  two runs before), all in the spine and all with free tracks. No cause was
  found, and detailed routing ends with no violation.
* The ring-stop registers sit 19.7 ps after the slices' registers at SS
  (8.1 ps on today's top), and the ring hops were not timed flat on this
  top. A delay buffer of the ring branches is worth about 60 ps at global
  route, too coarse to land nearer.
* The choice of reference register among near ties is not repeatable
  between the router and sign-off, so the router's port slacks can differ
  from sign-off's by the clock path that a port path shares with the
  chosen register. At today's top an output differed so by 25.6 ps
  (``seq_load_delivered[0]``, +21.3 ps in the router, +46.9 ps in
  sign-off), which fits sign-off reading the register's late arrival where
  the router takes its early one.
* Flat timing across both levels, the ring hops and the own scripts other
  than the slice-pin drop were not run on this top.
* Today's top was not rebuilt with the changed flow. Its build would now
  take the LVT port buffers and the new reference reads, so its layout
  would no longer be the one that run top-signoff-1 signed off.
