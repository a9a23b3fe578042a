Top full height: slices on the block's height, ports over the slice pins, budgets re-derived
============================================================================================

The top of run top-outline-2-signoff-2 stood its slices between six rows of
port buffers and ties along each of the die's south and north edges, and its
lane and bank ports reached the slice pins through those buffers. The top
then missed the slices' lane and bank budgets at their pins by up to 63.8 ps
(outputs) and 1.4 ps (inputs) at SS, and its last global route left 6 gcell
edges over capacity, which the flow let through to detailed routing. This
run takes the slices to the block's height, draws the ports over the slice
pins without buffers, removes the congestion and re-derives the budgets from
the measured top. The flow ran at 4 threads in its own work folder
(``build/flow/pulpit_vlsu_d``), the slice's views and GDS being those of
``slice-tall-signoff-1``.

Slices on the full height
-------------------------

A first build (``top-full-height-flush``) stood the slices on both edges of
a die 146.000 um high, with every lane, bank and scan port of a slice drawn
on its pin, on M5 and as large. The router took the 2,712 ports on the pins
without a violation, but two kinds of pin could not be reached. The
``slice_id`` pins lie on the south edge, and the abstract blocks M1 to M5
over the slice and M6 below its corridor, so no wire from a tie could reach
them::

   violation type: Horizontal congestion
     srcs: net:tie_u_slice_0_slice_id_1__net
     comment: capacity:0 usage:1 congestion:1

In that build global routing left 1,401 gcell edges with more wires than
free tracks, and detailed routing stopped after 15 rounds with 138
violations, so the layout did not close. Of these, 5 lay between
(34.94, 0.00) and (35.39, 0.36) um, at pins or wires that obstructions or
supply wires enclose.

A gap of one step of the slices' track grid (0.192 um) at the south edge
gave those wires an M4 and an M6 track under the slices. The clock, reset
and ``scan_en`` pins on the north edge are reached by vias from the corridor,
and with the slices on the north edge the via on the corridor's last track
inside the slice reaches 7 nm past the pin into the slice's M5::

   violation type: Short
     srcs: net:trunk_0_1_clk inst:u_slice_1
     bbox = (139.8240, 146.1010) - (139.8480, 146.1920) on Layer M5

The track on the slice's edge takes one of the three nets of each slice. A
north gap of 0.032 um still left three such shorts, and 0.096 um, which adds
one M6 track above the slices, routes clean. The die is 146.288 um high.
With the top row of the spine 0.2 um below the die's edge, the spine's own
ports on the north edge met the M5 pads of the supply's via stacks on that
row (``Metal Spacing`` and ``Short`` between ``seq_base`` or ``reg_rdata``
and VSS), so the spine's ports now skip the tracks near those stacks and are
placed once the grid stands.

The router accepted ports drawn on the slice pins, but sign-off did not. Its
extraction finds no wire on such a net, and its electrical check wants a
buffer at every port (run ``top-full-height-signoff``, timing group, on the
first layout with the gaps)::

   FAIL  parasitics   0 of 3 items passed, 106 s
           fail SS: 2712 of 32291 loaded nets have no or partial parasitics (unrouted or open?): bank_req_addr[0], bank_req_addr[100], bank_req_addr[101], bank_req_addr[102], bank_req_addr[103] and 2707 more
   FAIL  electrical   12 of 13 items passed, 106 s
           fail port_buffers: 2712 ports meet logic with no buffer or pad between: bank_req_addr[0], bank_req_addr[100], bank_req_addr[101], bank_req_addr[102], bank_req_addr[103] and 2707 more

Each port now stands on the die's edge straight over or under its pin, 24 nm
wide and 84 nm deep like the pin, and the router joins the two across the
gap, so the gaps above are also the smallest that work for the ports. The
parasitics check then passes. The electrical check still fails on the 2,712
ports, since no port buffer is wanted there: each of these ports meets only
its slice pin, as the floorplan check verifies, and the slice's own sign-off
holds a buffer on each of its ports. The miss is listed in
``signoff/pending`` as a fault of the check, which sees the slice pin as
logic.

The 24 ``slice_id`` ties stand in the channel beside the nearer side edge of
their slice, the spine's 153 ports keep their buffers, and the repeaters of
the core reset and ``scan_en`` moved from the north edge rows into the upper
rows of the channels and the spine.

Congestion
----------

The gate before detailed routing now stops the flow on any gcell edge over
capacity after the global route or any repair that follows it. It failed as
it should on the first database that it read, where the router reported 2
gcell edges over the adjusted capacity by 2 tracks, each of them with free
tracks left, and on a congestion report planted beside a clean one::

   global route overflow in build/top_d/gate_test/congestion.rpt

The congestion report placed every overflowing edge in one gcell column under
a supply strap of the spine, for example::

   violation type: Vertical congestion
     comment: capacity:1 usage:2 congestion:1
     bbox = (391.5900, 30.2100) - (392.1600, 30.7800) on Layer -

The column x = 391.59 to 392.16 um lies under the VDD strap at 391.84 to
392.38 um, and the others under the straps at 374.56, 383.20 and 404.80 um. A
via stack from each rail to the strap was seven cuts wide, and its pads on M3
to M6 closed the vertical layers under the whole strap at every rail. The
stacks are now two cuts wide, which took the main route from 10 edges to one.
The spine draws about 4 mW, so its straps now stand 8.64 um apart instead of
4.32 um, four pairs instead of eight, and global routing ends with no edge
over capacity, the fullest area at 95% of what detailed routing can fill.
The old top's 6 edges lay in the same part of the spine (x = 383 to 396 um).

Estimates at global route
-------------------------

With the ports on the slice pins the flow's estimate at global route put the
slice clock pins at 282 to 286 ps at SS, where extraction gave 176 to 180 ps.
The trunk now runs in the slices' corridor, and the platform's layer values,
which the estimate used alone, priced it at 0.28 fF/um against 0.11 fF/um
extracted (114 against 47 fF on the root's 413 um). The repair at global
route then added 2,364 hold buffers against a skew that the routed top did
not have, and extraction read setup -60.5 ps at SS, from the address
generator into the spine's ring stops::

   u_address_generator.element_address$_DFFE_PP_/QN     73  worst   -60.46 ps

The router's estimates now follow its extraction rules, which put the pins at
173.5 to 179.0 ps at global route. The clock stage's 35 ps bias on the
spine's branch, which made up for the old estimate, was taken out, since the
estimate at placement now reads the spine's registers within 7 ps of
extraction at both corners.

Timing at global route, read one corner a session after the wires, is
setup +31.5 ps at SS and hold +8.0 ps at FF, and the routed top after the ECO
stage gives +35.4 ps and +8.6 ps. Sign-off, on its own extraction, finds no
failing endpoint in either mode.

Budgets
-------

The lane and bank budgets of the slice were re-derived from the clock
arrivals at the top's reference register and the slice pins of the final
stage, with the late arrival on the launching side and the early one on the
capturing side (budgets chapter, section Lane and bank ports). The budgets
report now reads the SDC after the wires, as sign-off does, and writes a row
for each of the 2,456 lane and bank pins at each corner::

   corner slow: top registers' mean 372.3 ps, reference u_range_unit.range_stride[10]$_DFF_P_/CLK at 346.2 to 398.4 ps, slice registers' mean 372.8 ps
   all          lane  input        419.8      425      5.2  lane_store_data[448]
   all          lane  output       409.2      415      5.8  lane_load_data[190]
   all          bank  input        514.6      520      5.4  bank_rsp_data[526]
   all          bank  output       504.3      510      5.7  bank_req_addr[77]
   corner fast: top registers' mean 219.3 ps, reference u_completion.remaining[2][0]$_DFF_P_/CLK at 204.5 to 234.1 ps, slice registers' mean 236.4 ps
   all          lane  input        -40.6      -45      4.4  lane_store_valid[2]
   all          lane  output        -3.9      -10      6.1  lane_load_data[510]
   all          bank  input        -40.7      -45      4.3  bank_rsp_data[212]
   all          bank  output        -3.9      -10      6.1  bank_req_addr[207]

.. list-table:: Slice budgets for the lane and bank pins (ps)
   :header-rows: 1

   * - pins
     - before, ``-max`` and ``-min``
     - now, ``-max`` and ``-min``
   * - lane inputs
     - 420, -40
     - 425, -45
   * - lane outputs
     - 420, -40
     - 415, -10
   * - bank inputs
     - 515, -40
     - 520, -45
   * - bank outputs
     - 515, -40
     - 510, -10

Every pin of the eight placements meets the new budgets at SS and FF, the
least margin being 4.3 ps (a bank input of slice 2 at FF). The slice's
constraint files and its sign-off configuration carry them. The slice itself
was built against the old figures and has not been rebuilt. Its layout of
``slice-tall-signoff-1``, timed by sign-off on the new constraint files
(``slice-budgets-check``, slack and sdc groups only), still meets them::

   PASS  slack        36 of 36 items passed, 240 s
   PASS  sdc          20 of 20 items passed, 3215 s
   figures: period_ns=0.937 setup_slack_ns=0.00261 hold_slack_ns=0.004041

against +7.6 ps of setup and +6.8 ps of hold on the old figures.

Sign-off
--------

The layout was judged on a scratch copy of the top's configuration whose
files point into the work folder (name ``pulpit_vlsu``, no ``--record``), by
groups, with the supply sources of the new die (``make top-bumps``)::

   PASS  routing      6 of 6 items passed, 196 s
   FAIL  electrical   12 of 13 items passed, 124 s
           fail port_buffers: 2712 ports meet logic with no buffer or pad between: bank_req_addr[0], bank_req_addr[100], bank_req_addr[101], bank_req_addr[102], bank_req_addr[103] and 2707 more
   PASS  parasitics   3 of 3 items passed, 124 s
   PASS  slack        36 of 36 items passed, 125 s
   PASS  ir           2 of 2 items passed, 278 s
   PASS  clocks       16 of 16 items passed, 696 s
   PASS  sdc          21 of 21 items passed, 700 s
   figures: die_area_um2=1.142e+05 ... power_mw=174.1 period_ns=0.937 setup_slack_ns=0.035573 hold_slack_ns=0.008532
   PASS  lvs          7 of 7 items passed, 397 s

DRC ran once the other groups had passed but for the ports' buffers::

   PASS  drc          3 of 3 items passed, 2923 s
           note: the deck ran on 237 of the die's 1185 windows; --seed draws others
           note: 307227 markers lie in 15 rules that stock blocks break too, and are not judged

.. figure:: images/pulpit_vlsu_full_height_routed.png

   Routed top with the slices on the full height.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-outline-2-signoff-2
     - top-full-height
   * - die (um), ratio
     - 780.678 x 149.850, 5.21
     - 780.678 x 146.288, 5.34
   * - die area (um²), goal at most 117,000
     - 116,985
     - 114,204
   * - space below and above the slices (um)
     - 1.920, 1.930 (six rows and a gap each)
     - 0.192, 0.096
   * - port buffers
     - 2,865
     - 153
   * - global-route overflow (edges)
     - 6
     - 0
   * - setup at global route, SS, and hold, FF (ps)
     - -14.3, +7.1 (``top-outline-2-grt-2``)
     - +31.5, +8.0
   * - setup at SS and hold at FF, sign-off (ps)
     - +7.1, +7.8
     - +35.6, +8.5
   * - hold buffers
     - 1,988, 126.9 um², 4.7%
     - 1,360, 86.7 um², 3.5%
   * - cells outside the slices (um²)
     - 2,726.3
     - 2,461.0
   * - slice clock pins, SS and FF, late (ps)
     - 179.5 to 183.2, 120.2 to 124.0
     - 176.5 to 179.5, 117.9 to 121.2
   * - worst drop, VDD and VSS
     - 0.90%, 0.88%
     - 0.83%, 0.87%
   * - power (mW)
     - 175.32
     - 174.10
   * - lane and bank budgets at the slice pins
     - missed by up to 63.8 ps
     - met with 4.3 ps or more
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass (237 of 1,185 windows), pass

The slice-pin figures come from the flow's trunk report on its own
extraction, the others from sign-off unless marked.

What failed or was not checked
------------------------------

* Sign-off's electrical check fails on the 2,712 ports without a buffer, as
  described above, and stays listed.
* No whole sign-off run was made, and no run with ``--record``: the groups
  above ran one at a time on a scratch configuration, and the bench,
  coverage, mutants, equivalence, gate-level, crossings, goals, levels,
  rebuilt and record checks were not run on this layout.
* Flat timing across both levels, the ring hops and the project's own scripts
  (clock tree, slice-pin drop, cell mix) were not run on this layout.
* The slice has not been rebuilt against the re-derived budgets, and of its
  sign-off on the new constraint files only the slack and sdc groups ran.
* The default work folder (``build/flow/pulpit_vlsu``) and the sign-off
  outputs that the own scripts read still hold the top of
  ``top-outline-2-signoff-2``.
* The layout was built from the top's netlist and the slice's views with 16
  scan chains a slice. The block now has 24 a slice, and the top has not been
  built on that netlist, so its port placement, budgets and timing are to be
  read again once it is. A rebuild of the committed flow on the same inputs
  (scan chains given on the command line) gave the same figures.
* The zero overflow holds in the last three builds. One build in between,
  with the old spine-branch bias, had one edge over capacity in its main
  route, which the repairs' routes cleared.
