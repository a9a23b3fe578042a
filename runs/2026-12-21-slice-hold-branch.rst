Slice hold at the bank response: delay on the early branches
=============================================================

Run slice-closure-1 left the slice 12.7 ps short of hold at FF (router's
extraction) on the check-term registers of the bank response,
``u_bank_port.response_terms``. This record traces that miss to two faults in
the hold step on early branches and to the order of the ECO's repairs, and
covers the global route of the rebuilt slice. Every build ran the committed
flow at 4 threads on the netlist of commit ``2a19345``, each variant in a
build folder of its own.

Cause
-----

Each of the 33 check terms is the XOR of up to 16 response bits, which
synthesis maps onto full adders, so some bits reach the register through one
adder and others through three. At FF the early bits need delay (the budget lets them arrive
45 ps before the registers' mean clock, and these registers are clocked
about 25 ps after it), while at SS the late bits of the same cone keep 15 to
35 ps of setup slack. The hold repair can only delay the register's data
pin, which delays the late bits too. On the routed database of
slice-closure-1 the early inputs of the failing cones kept 56 to 99 ps of
setup slack at SS (for ``response_terms[27]``, 98.8 ps at the input of its
last full adder that ``bank_rsp_data[58]`` drives), so delay belongs there.

The step written for that (``branch_hold.tcl``) did not do it:

* It read a path's pins as running from the start to the register, but the
  timer returns them from the register back, through the launching clock
  tree. The step thus chose the input nearest the start of the path, and
  for a register-to-register path could reach a clock pin.
* Its second phase, for paths from the inputs, tested the first pin of that
  list (the register's data pin) for a port, so it never acted. At the clock
  tree it printed ``phase 2 pass 1 added 0 cells`` in slice-closure-1.

The step now orders the pins, starts at the path's startpoint and never
looks at the launching clock. At the clock tree its second phase now adds
12 cells.

Between the clock tree and the routed database the repair after global
routing resizes about 10,800 cells on the router's global-route estimates,
which read setup 50 ps worse than the placement estimates (1,050 endpoints
missing). It downsized the delay cells in front of the check-term registers
(``hold14871`` from HB3xp67 at RVT to HB1xp67 at SLVT), and the routed
database starts the ECO at -12.9 ps of hold there. The ECO's own hold repair
gave up on them again (``Unable to repair all hold checks within margin``).

Fixes
-----

* The ECO runs the step on the paths from the inputs before its own hold
  repair, so that the check terms take their delay on the early bits and
  the repair only tops up. The step judges its passes on estimated wires:
  on extracted wires it read the nets it had just cut as open and took back
  a pass that estimates and routing later showed to be good (its first
  pass on slice-closure-1's database: worst hold -12.7 to -13.5 ps on
  extraction, -8.0 to -1.8 ps on estimates).
* The step in the ECO takes an input that keeps 45 ps of setup slack on
  estimated wires (``SLICE_ECO_BRANCH_HOLD_SETUP_FLOOR``). The remaining
  early inputs keep 40 to 66 ps at SS on the routed slice, and a delay cell
  (BUFx2) takes about 25 ps there.
* The 8-input multiplexer cells of the bank queue's entries (AO332x1,
  OA332x1 and OA331x1, about 7,200 of the slice's cells) are padded by a site
  on either side in placement. The fixed step's extra cells moved the
  placement, and the global route then left three edges one track over at
  (26.2, 60.4), (26.8, 60.4) and (42.8, 57.6) um, on clusters of those cells
  (local density 0.77 within 1.5 um of the first, against 0.53 for the
  placer). With the padding, the spreading rounds after global routing go
  from four edges to one, at (47.9, 39.3) um, one track over with free raw
  tracks.
* The sign-off command's time-outs are doubled for the slice
  (``patience = 2``), since its constraint audit ran past 60 minutes on a
  loaded machine in run slice-closure-signoff-1.
* The router's trial commands and its extraction for the timer are reached
  through procedures in ``tools/``, so that the slice's scripts keep to
  OpenROAD's commands.

Variants
--------

Each variant below changed one thing against the row it names, and was
judged on the router's extraction after the ECO. Runs slice-hold-branch-gate3
and -pad to -f35 restarted at the stage that their change touches.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route
     - setup at SS
     - hold at FF
   * - slice-closure-1
     - before this record
     - 1 track over
     - +5.35 ps
     - -12.70 ps
   * - slice-hold-branch-1
     - the step fixed
     - 3 tracks over, stopped at the gate
     -
     -
   * - slice-hold-branch-gate3
     - as -1, gate at three tracks for this trial only, the ECO's step after
       its hold repair on extracted wires (input floor 40 ps)
     - 3 tracks over
     - -4.86 ps
     - -3.36 ps
   * - slice-hold-branch-pad
     - as -1, multiplexer cells padded
     - 1 track over
     - +6.05 ps
     - -11.80 ps (the step's pass taken back)
   * - slice-hold-branch-pad2
     - as -pad, step on estimated wires after the hold repair (floor 60 ps)
     - 1 track over
     - -4.94 ps
     - -5.64 ps
   * - slice-hold-branch-pad3
     - as -pad2, and the step before the hold repair at the clock tree too
     - 14 tracks over, stopped at the gate
     -
     -
   * - slice-hold-branch-pad4
     - as -pad2, step before the ECO's hold repair (commit ``e868c24``)
     - 1 track over
     - -0.92 ps
     - -3.89 ps
   * - slice-hold-branch-e60
     - as -pad4, step margin 30 ps
     - 1 track over
     - -0.92 ps
     - -3.89 ps (the same 27 cells)
   * - slice-hold-branch-e80
     - as -e60, floor 80 ps
     - 1 track over
     - +4.39 ps
     - -10.11 ps
   * - slice-hold-branch-f45
     - as -pad4, floor 45 ps (commit ``891d946``)
     - 1 track over
     - -0.71 ps
     - -0.54 ps
   * - slice-hold-branch-f35
     - as -pad4, floor 35 ps
     - 1 track over
     - -27.35 ps
     - +3.31 ps
   * - slice-hold-branch-m0
     - as -f45, setup margin of the ECO's repairs 0 ps instead of 5
     - 1 track over
     - -0.71 ps
     - -0.55 ps

At a floor of 35 ps the ECO's hold repair resized the port buffer of
``bank_rsp_data[4]`` to a delay cell (66.6 ps at SS) and two branch cells
came to lie on one path into ``response_terms[0]``, which then missed setup
by 27.3 ps. Moving the step ahead of the hold repair at the clock tree as well
(pad3) moved the placement and left 14 tracks of overflow, so the clock-tree
stage keeps its order: hold repair first, then the step.

The rebuilt slice of the committed flow repeats slice-hold-branch-f45 exactly
(same DEF). One timer session a corner on the router's parasitics of it
(``laypnr`` reading the final database, SDC of the func mode) gives hold at
FF -3.28 ps on ``response_terms[32]`` (six check-term registers below zero)
and setup at SS +1.72 ps on ``response_terms[27]``. The same session on
slice-hold-branch-pad4 gave -6.62 ps and +0.57 ps, and the sign-off's slack
group on that layout (a whole run stopped once the floor changed) found::

   fail hold/func/FF: -0.006975 ns (at least 0), bank_rsp_data[4] to u_bank_port.response_terms[0]$_DFF_P_/D; 14 of 20985 endpoints miss, by 0.03776 ns in all

with setup at every corner passing.

Sign-off
--------

The whole sign-off of the rebuilt slice (run slice-hold-branch-signoff,
commit ``891d946``, ``--record``, on an otherwise idle machine but for the
top's layout) took 64 minutes, 46 of them in the constraint audit, which now
finishes::

   OPEN  slack        34 of 36 items passed, 308 s
           fail hold/func/FF: -0.002727 ns (at least 0), bank_rsp_data[66] to u_bank_port.response_terms[32]$_DFF_P_/D; 5 of 20985 endpoints miss, by 0.005424 ns in all
   PASS  exceptions   3 of 3 items passed, 3808 s
   PASS  clocks       10 of 10 items passed, 3809 s
   PASS  constrained  19 of 19 items passed, 3809 s
   PASS  sdc          20 of 20 items passed, 3812 s
   SIGNOFF OPEN vlsu_slice (not signed off): 26 passed; open: slack

Every other group passes: electrical, routing, DRC, LVS, IR, power,
gate-level simulation, bench, coverage, mutants, equivalence and the RTL
checks.

.. list-table:: Slice sign-off before and after
   :header-rows: 1

   * - figure
     - slice-closure-signoff-1
     - slice-hold-branch-signoff
   * - verdict
     - FAIL (hold, audit time-out)
     - OPEN (hold, pending)
   * - setup at SS
     - +6.2 ps
     - +3.8 ps
   * - hold at FF
     - -11.7 ps, 8 endpoints
     - -2.7 ps, 5 endpoints (0.0054 ns in all)
   * - cell area
     - 7,848.2 um2
     - 7,818.7 um2 (48.4%)
   * - IR drop, worst rail
     - 0.78%
     - 0.76%
   * - power
     - 23.3 mW
     - 23.7 mW
   * - clock skew, slew at the registers
     -
     - 21.5 ps, 37.1 ps

The sign-off reads setup 4.5 ps better and hold 2.2 ps worse than the
router's extraction on this layout (-0.71 and -0.54 ps).

.. image:: images/vlsu_slice_hold_branch_routed.png
   :alt: routed slice of run slice-hold-branch-f45

Top on this slice
-----------------

The top was built again by the committed flow on the slice's new views, from
placement through the ECO (run top-hold-branch, 4 threads). The die is
unchanged at 1,039.554 x 146.288 um. Global routing left no overflow and
detailed routing no violation, with setup +25.0 ps and hold +6.8 ps by the
router after the ECO. The slice clock pins arrive at 210.0 to 217.6 ps at SS
and 145.6 to 153.0 ps at FF (late, derated). Against the slice budgets
(report_budgets.tcl)::

   corner slow: top registers' mean 471.4 ps, ... slice registers' mean 467.8 ps
   all          lane  input        432.7      425     -7.7  lane_store_data[67]
   all          lane  output       416.0      415     -1.0  lane_load_data[315]
   all          bank  input        536.1      520    -16.1  bank_rsp_data[94]
   all          bank  output       511.0      510     -1.0  bank_req_addr[129]
   corner fast: top registers' mean 280.0 ps, ... slice registers' mean 302.3 ps
   all          lane  input        -52.9      -45     -7.9  lane_store_data[309]
   all          bank  input        -52.8      -45     -7.8  bank_rsp_data[298]

The top's whole sign-off on these layouts (run top-hold-branch-signoff,
``--record``, right after the slice's) took 37 minutes, 35 of them in DRC::

   OPEN  electrical   12 of 13 items passed, 100 s
           fail port_buffers: 2840 ports meet logic with no buffer or pad between: bank_req_addr[0], ... and 2835 more [open: tool: ...]
   OPEN  slack        34 of 36 items passed, 102 s
           fail hold/func/FF: -0.009037 ns (at least 0), bank_rsp_data[354] to u_slice_4/bank_rsp_data[66]; 197 of 22223 endpoints miss, by 0.5859 ns in all
   PASS  drc          3 of 3 items passed, 2098 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail vlsu_slice: build/signoff/vlsu_slice/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 1.5207e+05 (at most 1.17e+05)
   SIGNOFF OPEN pulpit_vlsu (not signed off): 25 passed; open: slack, electrical, levels, goals

Setup is +24.1 ps at SS (func) and hold +28.3 ps at SS. The hold misses at FF
lie at slice pins, timed through the slice's view::

   u_slice_2/bank_rsp_data   24 pins, worst -6.38 ps      u_slice_2/lane_store_data   2, -0.33 ps
   u_slice_3/bank_rsp_data   18 pins, worst -5.49 ps
   u_slice_4/bank_rsp_data   31 pins, worst -9.04 ps      u_slice_4/lane_store_data  17, -2.98 ps
   u_slice_5/bank_rsp_data   31 pins, worst -8.91 ps      u_slice_5/lane_store_data  16, -2.86 ps
   u_slice_6/bank_rsp_data   25 pins, worst -7.48 ps      u_slice_6/lane_store_data   7, -1.43 ps
   u_slice_7/bank_rsp_data   24 pins, worst -6.39 ps      u_slice_7/lane_store_data   2, -0.34 ps

(one timer session at FF on the sign-off's database, parasitics and SDC,
grouping the failing endpoints). The top's ports stand on these pins, and the
top offers the inputs 7.8 ps earlier than the slices' budget at FF, so the
slice's own margin at these inputs (its check terms at -2.7 ps, others
between 0 and 8 ps) shows as a miss; slices 0 and 1, whose clock pins arrive
earliest, meet. IR drop is 1.25% (VDD) and 1.10% (VSS) of the 1.5% at the
top; LVS, routing, power, clocks, the constraint audit, bench, coverage,
mutants and equivalence pass.

.. image:: images/pulpit_vlsu_hold_branch_routed.png
   :alt: routed top of run top-hold-branch

Own checks
----------

The project's own scripts ran on the outputs of the two whole sign-off runs
(run own-checks-hold-branch): ``make targets``, ``make flat-timing``,
``make budget-check``, ``make xcheck`` and ``make scan-shift``. The four flat
sessions were started side by side; the func session at SS was killed for
memory with CI running beside them and ran again alone.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slice utilization
     - 48.4% against 48% within 3: pass
   * - channels between slices
     - 3.960 to 4.008 um against 10 um: pass
   * - SLVT share
     - 20.3% of the block's cells against 32%: pass
   * - hold buffers
     - slice 8.61%, top 4.08%, block 8.44% of cell area against 10%: pass
   * - flat insertion delay and skew on ``clk``
     - 505.2 and 70.8 ps at SS, 330.0 and 83.3 ps at FF, against 600 and
       100 ps: pass
   * - slice clock pins
     - within 13.8 ps at SS and 12.3 ps at FF (window 15 ps): pass; latency
       207.2 to 221.0 ps at SS and 149.7 to 162.0 ps at FF against 180 to 220
       and 110 to 150 ps: fail
   * - ring-stop registers against their slice registers
     - outside the 40 ps window on five of eight legs at SS (-31.0 to
       +25.6 ps) and six at FF (down to -35.4 ps): fail
   * - static IR drop at the slice pins
     - 1.25% of VDD at slice 6 against 1.2%: fail (one node a slice pin)
   * - four-state reset check
     - pass (6 operations, 125 load and 1,108 store elements)
   * - scan shift through every chain of the block
     - pass, 205 chains and 86,475 flops, on the final netlists of both
       levels
   * - flat timing
     - pass: func setup +19.99 ps and hold +20.39 ps at SS, hold +6.09 ps at
       FF; shift setup +227.94 ps; every ring hop met, hold at FF +41.30 ps
       or more
   * - slice pin budgets in all eight placements
     - fail: at FF lane and bank inputs of six slices up to 8.9 ps early and
       outputs up to 6.3 ps late; at SS ``rst_n`` up to 116.8 ps late in
       three slices, the inward ring outputs of slices 3 and 4 up to 54.1 ps
       early into the spine's stops; ``scan_in`` in shift mode up to 20.4 ps

The flat hold at FF is met over the whole block (+6.09 ps, at the register
port), so the slices' check-term registers and the 197 slice pins that the
top's view-based timing fails meet hold when both levels are timed
together; the misses at the budgets are those of the split between the
levels.

Open
----

* Hold at FF into the check-term registers is not closed. The early inputs
  that are left keep under 45 ps of setup slack at SS, so a delay cell there
  costs setup that routing then takes, and the data pins keep 14 to 22 ps.
  The remaining fixes lie in the tree (these registers are clocked after the
  mean at FF) or in the RTL (a balanced tree for each term, or the terms
  formed after the register, which would cost the cycle that the response
  buffer's due count relies on).
* The global route keeps one edge one track over; the gate before detailed
  routing stays at two tracks.
