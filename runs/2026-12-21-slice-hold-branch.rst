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
