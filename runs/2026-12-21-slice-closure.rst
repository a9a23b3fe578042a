Slice closure on the response-buffer RTL
========================================

The slice of the response-buffer scheme went through layout once before
(run rate-layout-probe) with a hold miss of 45.1 ps at the fast corner and a
global route that no setting brought to zero overflow. This record covers the
work on both, from the netlist of commit ``2a19345`` (32,161 cells), in one
build folder per variant at 4 threads.

Hold at the bank response
-------------------------

The first build of the committed flow on this netlist ended its clock tree
stage with the repair giving up::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3989 hold buffers.
   u_bank_port.response_terms[0]$_DFF_P_/D  -50.00 (VIOLATED)

The check terms of the bank response are registered straight from
``bank_rsp_data``, whose ``-min`` budget is -45 ps. Each term is an XOR tree,
so one register takes some response bits through one full adder and others
through three levels. The early bits need about 50 ps of delay at the fast
corner, while the cells that the late bits share with them keep only 8 to
47 ps of setup slack at the slow corner. The repair delays the register's
input, which delays the late bits too, so it takes the delay back. The pop
register behind ``bank_req_ready``, the miss of the probe, meets hold in this
build.

Two changes close it:

* Setup repair at the clock tree takes the lane and bank inputs 120 ps later
  than their budgets (``SLICE_HOLD_SETUP_RESERVE``), so that their cones keep
  slack for the delay that hold needs. The constraints are read again
  without it before the hold repair.
* After the hold repair, ``branch_hold.tcl`` follows each register that
  still misses back along its earliest path to the nearest cell input whose
  own paths keep 60 ps of setup slack, and puts a buffer in front of that
  input alone. The ECO stage runs it again after its own repair.

A first try put delay chains behind the port buffers of every lane and bank
input instead. It could not reach the early bits without delaying the late
ones, added 587 cells, and crowded the store buffer's write-data pins until
the global route had 90 to 128 edges over capacity. It was dropped.

The cells that the step inserts are named ``hold_branch_*`` and count as
hold buffers in the cell-mix check.

Port buffers
------------

Timing-driven global placement took out the buffer of ``lane_store_valid``
while it sized cells, and the sign-off's electrical group failed on it
(``--only slack,electrical,parasitics``, first build of this record)::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: lane_store_valid

A buffer put back after global placement was taken out again by the setup
repair at the clock tree, and the electrical group failed the same way in a
whole sign-off of that build, which was stopped. ``port_buffers.tcl`` now
puts a buffer back on any port left without one after global placement and
again in the ECO, where the net from the port is then kept from the repairs
and setup repair sizes the buffer (setup -34.5 ps before that sizing, +5.4
ps after it). Keeping the nets between all ports and their buffers from the
start was tried and dropped: the hold repair then buffered each register
instead of the port and inserted 5,268 hold buffers against 3,300. Keeping
only the net of ``lane_store_valid`` from the start moved the placement and
left four tracks of overflow.

Global route
------------

.. list-table:: Edges over capacity after the global route's repairs, same netlist
   :header-rows: 1

   * - variant
     - main route
     - after repairs
     - where
   * - committed settings at the start
     - 67
     - 3
     - M6 over the skew buffer; then the east ring band
   * - ring band fill 0.45
     -
     - 23
     - over the skew buffer
   * - SRAM shadow density 20%
     - 54
     - 2
     - over the skew buffer
   * - ring pins beside the SRAMs four times sparser (was three)
     - 15
     - 3
     - scattered; none over an SRAM
   * - five times sparser
     -
     - 79
     - beside the store buffer
   * - padding of one site in global placement
     -
     - 24 and 69
     - logic and the skew buffer
   * - placement density 0.50
     -
     - 11 to 14
     - logic and the west ring band
   * - the repairs' crowded cells padded and placed again, up to six rounds
     - 24
     - 1
     - bank queue logic at (26.2, 61.0) um
   * - same, placer's routability target 0.9 and 0.8
     -
     - 1 and 8
     -

The ring bits whose pins lie beside the SRAMs cross both SRAMs on M6, the one
layer left over them, and made the hot spot over the skew buffer. With the
pins there four times sparser than elsewhere (``SLICE_SRAM_BAND_PIN_SPACING``)
no edge over an SRAM is over capacity. What the repairs leave lies in dense
logic, mostly the bank queue. ``grt_post.tcl`` pads the cells under each edge
left over capacity, a site more each round, places them again and routes
their nets again, and takes back a round that leaves more edges over. This
brings 24 edges to one, at (26.22, 60.99) to (26.79, 61.56) um in the bank
queue's logic, which stays one track over in every later round.

Zero overflow is not reached. The gate before detailed routing stands at two
tracks, and the miss is listed as pending with the best figure, one edge one
track over.

Result
------

The slice of this record (run slice-closure-1) is built by the committed
flow from the netlist of ``2a19345``: 121.560 x 146.000 um, global route one
edge one track over, detailed routing and the ECO with no violation. By the
router's extraction after the ECO::

   eco: after the ECO
   worst slack max 5.35
   tns max 0.00
   worst slack min -12.70
   tns min -39.98

Hold still misses by 12.7 ps at FF into eight check-term registers. The
routed database starts at -20.4 ps against +0.8 ps on the estimates of the
clock tree stage: these registers are clocked 27 ps after the registers'
mean, and routing moves both the clock and the data of these short paths.
The ECO's hold repair gives up on them again (RSZ-0064), since the late bits
of the same cones keep too little setup slack. Running the branch step in
the ECO as well, on the extracted wires, left hold at -14.0 ps and setup at
-9.8 ps after the incremental routing, and was taken out. A tree built with
a 15 ps skew bound came out the same (skew 13 ps) and changed nothing.

.. list-table:: Slice before and after this record
   :header-rows: 1

   * - figure
     - rate-layout-probe
     - slice-closure-1
   * - setup at SS (router)
     - +1.7 ps (sign-off)
     - +5.4 ps
   * - hold at FF (router)
     - -45.1 ps (sign-off)
     - -12.7 ps
   * - global route after repairs
     - 1 edge, gate relaxed for the probe
     - 1 edge one track over, gate at two tracks
   * - detailed-routing violations
     - 0
     - 0

Top on the wider slice
----------------------

The top was built by the committed flow on the views of this slice (run
top-closure-1), from synthesis through the ECO, at 4 threads::

   slice 121.560 x 146.000 um at y 0.192 um, die 1039.554 x 146.288 um, aspect 7.11
   global route overflow: none
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 20.03
   worst slack min 0.97

The die is 152,075 um2 against the goal of 117,000 um2. The slice pins see
the lane and bank budgets as follows (report_budgets.tcl, ECO stage)::

   corner slow: top registers' mean 466.8 ps, ... slice registers' mean 457.5 ps
   all          lane  input        437.7      425    -12.7  lane_store_data[460]
   all          bank  input        540.6      520    -20.6  bank_rsp_data[524]
   corner fast: top registers' mean 274.9 ps, ... slice registers' mean 300.4 ps
   all          lane  input        -54.6      -45     -9.6  lane_store_data[180]
   all          bank  input        -54.5      -45     -9.5  bank_rsp_data[203]

Every output meets its budget by 6.1 ps or more. The spine's registers
arrive after the slices' at SS and before them at FF, so the balance of the
spine's branches cannot meet both corners, and the budgets were not derived
again in this record.

Sign-off
--------

Whole sign-off of the slice (run slice-closure-signoff-1, ``--record``, 4
jobs), on the layout of slice-closure-1::

   PASS  electrical   13 of 13 items passed
   OPEN  slack        34 of 36 items passed
           fail hold/func/FF: -0.011689 ns (at least 0), bank_rsp_data[58] to u_bank_port.response_terms[27]$_DFF_P_/D; 8 of 20985 endpoints miss, by 0.03196 ns in all [open: ...]
           fail hold/shift/FF: -0.011689 ns (at least 0), ... [open: ...]
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed

Setup meets by 6.2 ps at SS, and IR drop is 0.60% (VDD) and 0.78% (VSS).
The verdict is ``SIGNOFF FAIL``: besides the open hold items, the
constraint audit that the sdc, exceptions, clocks and constrained groups
share did not finish within the command's 60 minutes, on a machine that ran
flat timing and the top's DRC at the same time::

   ERROR sdc          0 of 1 items passed, 4477 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

These four groups were started again alone (``--only``, run
slice-closure-audit).

Sign-off groups of the top (run top-closure-groups, ``--only`` all layout
and timing groups, scratch folder), on the layout of top-closure-1::

   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 2840 ports meet logic with no buffer or pad between: ... [open: tool: ...]
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.007917 ns (at least 0), bank_rsp_data[418] to u_slice_5/bank_rsp_data[58]; 22 of 22223 endpoints miss, by 0.0727 ns in all
           fail hold/shift/FF: -0.007917 ns (at least 0), ...

The top's hold miss lies at the slices' ``bank_rsp_data`` pins. It is the
slice's own miss seen through its timing view: the top's ports are drawn on
the slice pins, so no cell can go between them. The router's extraction had
it at +1.0 ps. A pending row now names it, written after this run. The
port-buffer row was tried again, as the sign-off's notes ask, and fails as
before on the 2,840 ports that stand on slice pins (2,712 with 16 chains a
slice).

No whole sign-off of the top ran on this layout: the function checks at the
top ran on the same RTL and bench in run function-survivors-top (bench 16 of
16, coverage, mutants 28 of 30 and 16 of 20).

Own checks
----------

On the outputs of slice-closure-signoff-1 and top-closure-groups
(``make ... TARGETS_TOP_RUN=build/so/top_groups``)::

   PASS slice utilization 48.6%, target 48% within 3.0
   PASS channels between slices 3.960 to 4.008 um, limit 10 um
   PASS SLVT share 19.4% (80822 of 415561 cells, whole block), limit 32%
   PASS hold buffers top 5.43% (134.6 of 2478.9 um2), limit 10%
   PASS hold buffers slice 8.80% (690.8 of 7848.2 um2), limit 10%
   PASS hold buffers block 8.67% (5661.1 of 65264.1 um2), limit 10%
   PASS static IR drop at the slice pins: 0.00% of 0.70 V on VDD at u_slice_4, limit 1.2%

The slice-pin IR check read one node at each slice's pins in the top's
voltage file, which is thin evidence; the slice's own drop is 0.60% and
0.78% (sign-off). Flat timing across both levels with the sign-off
parasitics (``make flat-timing``)::

   block   setup  +30.39 ps (func, SS)    hold +19.28 ps (func, SS)
   block   hold    +5.15 ps (func, FF)    every ring hop at SS and FF met

Flat timing meets hold at FF, where the top's timing through the slice's
view misses by 7.9 ps at the slices' ``bank_rsp_data`` pins, and the slice's
own sign-off against its -45 ps budget misses by 11.7 ps. The FF figures were
read from the session's table while it still wrote its ring hops, and the
shift sessions had not finished when this record was written.

Not run
-------

The clock-tree script (ring-stop window, slice pin budget), the flat budget
check, the X-check and the scan shift were not run on these layouts, and no
whole sign-off of the top ran. The ring-stop clock window and the budgets
were not worked on.
