Rate layout probe: the slice of the response-buffer scheme through layout
=========================================================================

The response-buffer scheme (run rate-rtl) reaches 8.000 load and store
elements a cycle at RTL, and synthesis estimates that its slice misses the
937 ps clock by 6 ps. This run took that slice through the committed flow to
find out whether it closes in layout. It started from commit 04059db with
the 24 scan chains of 6d3f160, in a clean clone with its own build folder, at
4 threads.

Outline and scan
----------------

Synthesis gives 32,087 cells, 10,354 of them registers, against 22,705
before. With 16 chains the stitch step stopped the flow::

   [ERROR FLW-0402] 10323 flops need chains of 646, over 500

The slice now has 24 chains (commit 6d3f160). The outline script sizes the
core for 48% at the same height, so the slice grows from 89.208 to
121.176 um wide::

   outline: cells 6718.8 um2 with scan flops and port buffers, SRAMs 561.8 um2, 41.8% of a 120.312 x 144.720 um core
   outline: die 0 0 121.176 146.000, core 0.432 0.540 120.744 145.260

With the top's other widths unchanged (spine, channels and ends, 67.014 um
in all) the die would be about 1,036.4 x 146.288 um, about 151,600 um2 and
7.1:1, against the goal of 117,000 um2. This figure is computed from the
floorplan's widths and was not built.

Global route
------------

The committed settings, whose zero overflow on the old netlist came from the
placement seed chosen in run slice-clock-route, stop at the gate with 14
edges over capacity after the repairs at global route. Most of them lay on
horizontal edges over the skew buffer's pin side (x = 46 to 49.6 um, y = 110
to 126 um, capacities of 4 to 9 tracks), where the SRAM's pins are reached on
M4 from the side that they face. Variants, each from the stage that its
setting changes:

.. list-table:: Edges over capacity after the main route and after the repairs
   :header-rows: 1

   * - variant
     - main route
     - after repairs
   * - committed settings
     - 49
     - 14
   * - placement density 0.48
     - 116
     - 11
   * - halo of 2.16 um beside the SRAMs (x)
     - 35
     - 4
   * - same, density 0.48
     - 36
     - 4
   * - same, density 0.50
     - 61
     - 61
   * - halo 2.16 um (x), M4 and M6 adjustment 0.10
     - 2
     - 1
   * - halo 2.16 um (x and y), M4 and M6 adjustment 0.10
     - 14
     - 1

The wider halo on the pin side clears the SRAM's edge, and what is left moves
about the die from one variant to the next (ring band walls, the east ring
pins, the corner of the skew buffer). No variant reaches zero, and the spread
between neighbouring settings shows that the count is not yet under control.
No setting was committed. The flow's gate stays at zero, so a build of the
committed flow on this RTL stops before detailed routing.

Timing
------

To see the timing, the last variant was routed with the gate set to one track
for this run only. Detailed routing ended with no violation, and the ECO stage
ran. Sign-off's timing groups on that layout (``--only``, scratch
configuration)::

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        30 of 36 items passed
           fail hold/func/FF: -0.04506 ns (at least 0), bank_req_ready to u_bank_queue.popped$_DFF_P_/D; 61 of 20985 endpoints miss, by 0.6432 ns in all

Setup meets at SS with +1.7 ps. Hold misses from ``bank_req_ready``, whose
``-min`` budget is now -45 ps, into the bank queue's pop register, which the
new bank port drives straight from that input. The ECO's hold repair stopped
with RSZ-0064 on it. The repairs added 4,134 hold buffers at the clock tree,
1,060 at global route and 1,123 in the ECO, far more than the old slice's
share of 9.05% of cell area, so the hold-buffer target is at risk too.

.. list-table:: Slice before and after the scheme
   :header-rows: 1

   * - figure
     - old RTL (slice-tall-signoff-1)
     - response-buffer scheme (this run)
   * - cells synthesized
     - 22,705
     - 32,087
   * - outline
     - 89.208 x 146.000 um
     - 121.176 x 146.000 um
   * - global-route overflow after repairs
     - 10 (0 in slice-clock-route)
     - 1 to 61 by variant
   * - setup at SS
     - +7.6 ps
     - +1.7 ps
   * - hold at FF
     - +6.8 ps
     - -45.1 ps (61 endpoints)

Top on the probe slice
----------------------

The top was then synthesized on the current RTL and built through detailed
routing and the final stage on this slice's views, in a work folder of its
own and without the ECO stage::

   slice 121.176 x 146.000 um at y 0.192 um, die 1036.476 x 146.288 um, aspect 7.09
   global route overflow: none
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 24.72

The die is 151,624 um2, over the goal of 117,000 um2 by 30%. The slice clock
pins lie at 210.5 to 219.1 ps at SS and 146.5 to 154.7 ps at FF (late
arrivals), within 8.6 and 8.2 ps, and the hold buffers are 3.5% of the top's
cell area. The lane and bank budgets, derived on the earlier slice, no longer
hold at the slice pins of this one, whose tree by its view is 215.6 ps at SS
and 132.1 ps at FF::

   corner slow: top registers' mean 397.8 ps, ... slice registers' mean 417.4 ps
   all          lane  output       432.5      415    -17.5  lane_load_data[255]
   all          bank  output       527.6      510    -17.6  bank_req_addr[103]
   corner fast: top registers' mean 239.0 ps, ... slice registers' mean 273.7 ps
   all          lane  input        -63.4      -45    -18.4  lane_store_data[308]
   all          bank  input        -63.2      -45    -18.2  bank_rsp_data[293]

The scan shift through every chain of the block ran on these two netlists
(``make scan-shift`` with the probe's work folders)::

   SCAN 205 chains, 86475 flops
   SCAN PASS

and its fault run, with one scan input tied in a copy, fails on chain 201 as
it must.

Not run: DRC, LVS, power and IR drop of this slice and of the top, the whole
sign-off of either, and flat timing. What is needed next: a register or a delay on the
``bank_req_ready`` path inside the bank port, a hold-buffer count within the
target, a global route with no overflow from a setting whose cause is known,
budgets derived again on the wider slice, and a decision on the die, which
exceeds the area goal.
