Slice hold by threshold swaps on the routed database
====================================================

Run slice-hold-branch-signoff left the slice 2.7 ps short of hold at FF on
five check-term registers of the bank response
(``u_bank_port.response_terms``), and the top built on it 9.0 ps short at
197 slice pins, timed through the slice's view. This record closes the
slice's miss by an ECO step on the routed database that changes no wire.

Cause
-----

The paths that miss already end in two or three hold cells that the ECO's
repair put in front of the register, and their data pins keep 15 to 23 ps
of setup slack at SS. One timer session a corner on the router's parasitics
of slice-hold-branch-f45 shows it for the worst of them::

   == u_bank_port.response_terms[32]$_DFF_P_/D -2.47 from bank_rsp_data[66]
     _49846_/Y      setup 23.06   hold -2.47   XOR2x2_ASAP7_75t_L
     hold15095/Y    setup 23.06   hold -2.47   HB1xp67_ASAP7_75t_SL
     hold19638/Y    setup 23.06   hold -2.47   HB1xp67_ASAP7_75t_SL
     hold22418/Y    setup 23.06   hold -2.47   HB1xp67_ASAP7_75t_R

The repair chose hold cells of the fastest threshold and then stopped
(it adds whole cells, and a further one costs more setup than the late bits
of the cone can give). A slower threshold of the same cell adds a few
picoseconds at FF and about twice that at SS, which the data pins can
afford, and has the same footprint and pins, so the routed wires stay as
they are.

Fix
---

``threshold_hold.tcl`` runs at the end of the ECO, after its detailed
routing and extraction. For each endpoint under the hold margin it walks the
path from the register back to the startpoint, never into the launching
clock tree, and gives each cell the next slower threshold (SLVT to LVT to
RVT) while the endpoint stays under its margin and every path through the
cell keeps the setup floor. A swap that breaks the floor is taken back.
Flip-flops, clock gates and latches are left alone. The margins are 5 ps,
and 10 ps on paths from the inputs, since the top offers the lane and bank
inputs up to 8 ps earlier than their budget at FF; the setup floor is
3 ps, which the sign-off reads about 4 ps better.

The first trial took the path's pins as the timer lists them, which
includes the launching clock tree of register-to-register paths. It swapped
703 cells, clock buffers among them, and moved the clock: setup at SS fell
to -23.9 ps at the store buffer's write data and hold to -4.8 ps. The step
now starts at the path's startpoint.

Trials on the routed database
-----------------------------

Each trial loaded the ECO's database of slice-hold-branch-f45 in one session
with both corners and the router's parasitics, ran the swaps and reported,
without writing anything.

.. list-table::
   :header-rows: 1

   * - margin, from the inputs, setup floor (ps)
     - swaps
     - setup at SS
     - hold at FF
   * - before
     - 0
     - +2.12 ps
     - -2.47 ps
   * - 4, 4, 8
     - 31
     - +2.12 ps
     - +2.64 ps
   * - 4, 10, 8
     - 77
     - +2.12 ps
     - +2.64 ps, 70 input pins under 10 ps
   * - 5, 5, 3
     - 45
     - +2.12 ps
     - +4.16 ps

The worst setup endpoint (``response_terms[27]``, +2.12 ps) stays as it was
in every trial.

Run slice-threshold-hold
------------------------

The committed flow with the step (margins 5 and 10 ps, floor 3 ps) restarted
at the ECO on the database of slice-hold-branch-f45, 4 threads. The ECO's
log::

   eco: after the ECO
   worst slack max -0.71
   worst slack min -0.54
   threshold swaps: round 1, 154 endpoints under the margin, 61 swaps
   threshold swaps: round 2, 133 endpoints under the margin, 11 swaps
   threshold swaps: round 3, 132 endpoints under the margin, 3 swaps
   eco: after the threshold swaps
   worst slack max -0.71
   worst slack min 5.43

No slew, capacitance or fanout limit is broken after the swaps. The
sign-off's slack group alone on this layout (``--only slack``) passes every
mode and corner::

   figures: period_ns=0.937 setup_slack_ns=0.003764 hold_slack_ns=0.002271

and fails only because the two pending rows of the slice's hold no longer
cover a miss, so they leave the list.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-hold-branch-f45
     - slice-threshold-hold
   * - hold at FF, router
     - -0.54 ps
     - +5.43 ps
   * - setup at SS, router
     - -0.71 ps
     - -0.71 ps
   * - hold at FF, sign-off
     - -2.73 ps, 5 endpoints (whole run)
     - +2.27 ps (slack group)
   * - setup at SS, sign-off
     - +3.8 ps (whole run)
     - +3.8 ps (slack group)
   * - cell area
     - 7,818.7 um2
     - 7,818.7 um2

The top's hold through the new FF view
--------------------------------------

One timer session at FF on the top of run top-hold-branch-signoff (its
database, parasitics and SDC), with the slice's FF view of this run in
place of the old one, groups the failing slice pins::

   u_slice_2/bank_rsp_data     2 worst -0.29 ps
   u_slice_4/bank_rsp_data    11 worst -2.95 ps
   u_slice_4/lane_store_data   4 worst -2.11 ps
   u_slice_5/bank_rsp_data    11 worst -2.82 ps
   u_slice_5/lane_store_data   3 worst -1.99 ps
   u_slice_6/bank_rsp_data     7 worst -1.39 ps
   u_slice_6/lane_store_data   1 worst -0.55 ps
   u_slice_7/bank_rsp_data     2 worst -0.30 ps

41 pins miss by up to 2.95 ps, against 197 pins and 9.04 ps with the old
view, on a top whose tree was balanced to the old slice.

Run top-threshold-hold
----------------------

The committed flow then built the top on this slice's views, from
placement through the ECO (4 threads, a build folder of its own). Global
routing left no overflow and detailed routing no violation. The router
reads setup +13.98 ps and hold +6.56 ps after the ECO. The spine's branches
took 3, 3 and 8 delay buffers (ring west, ring east, rest of the spine), and
the top's cells are 2,475.0 um2, 5.2% of them hold buffers. The sign-off's
slack group alone on this top (``--only slack``, the slice's views of this
run) passes every mode and corner::

   figures: period_ns=0.937 setup_slack_ns=0.033561 hold_slack_ns=0.00623

and fails only because the top's two hold rows no longer cover a miss, so
they leave the pending list. The top's budget report (report_budgets.tcl)
on this layout::

   corner slow: top registers' mean 467.6 ps, ... slice registers' mean 466.8 ps
   all          lane  input        432.5      425     -7.5  lane_store_data[451]
   all          lane  output       419.8      415     -4.8  lane_load_data[189]
   all          bank  input        535.9      520    -15.9  bank_rsp_data[526]
   all          bank  output       514.8      510     -4.8  bank_req_addr[59]
   corner fast: top registers' mean 278.8 ps, ... slice registers' mean 301.5 ps
   all          lane  input        -47.0      -45     -2.0  lane_store_data[181]
   all          bank  input        -46.8      -45     -1.8  bank_rsp_data[154]

The slices' inputs still arrive outside their budgets at both corners; the
slice now keeps enough hold margin at FF for what the top offers, and its
setup at SS is timed through the views in the top's own run.

Not checked
-----------

The whole sign-off of this layout and of a top built on it are those of
the release (run record of the release). No other sign-off group was run on
these two variants, and no flat timing or own script.
