Budget check: the slice pin budgets in all eight placements
===========================================================

The slice is signed off alone against the budgets in its constraint files.
Whether the top keeps to them had been read only by the budget report of the
top's final stage, for the lane and bank pins, one worst figure per interface,
with the slice's registers seen through its timing view. ``make
budget-check`` now times the block flat across both levels and holds every
pin of every copy, mirrored ones included, to the slice's own constraint
files, in ``func`` and ``shift`` at SS and FF. A pin passes when its copy
keeps in the block at least the slack of its own sign-off (budgets chapter,
section Slice pin budgets).

Run ``budget-check-1`` read copies of the final netlists and SS and FF
parasitics of the two sign-off run folders ``build/signoff/pulpit_vlsu`` (the
top of ``top-outline-2-signoff-2``) and ``build/signoff/vlsu_slice`` (the
slice of ``slice-tall-signoff-1``), identical byte for byte, taken so that a
new top written there during the run could not change its inputs::

   make budget-check BUDGET_TOP_RUN=build/budget_check/inputs/pulpit_vlsu \
     BUDGET_SLICE_RUN=build/budget_check/inputs/vlsu_slice \
     SCRIPTS_OUT=build/budget_check/run2 SCRIPTS_STA="sta -no_init -no_splash -threads 2 -exit"

What it read
------------

Each of the four sessions linked the two final netlists, read the top's SPEF
and then the slice's once for each copy, and read the top's constraint file
of its mode after the tree, as the flat timing does. The check does not count
unannotated nets itself. The flat timing of the same files found every loaded
net annotated in both modes and at both corners. The slice's budgets came
from its constraint files as they stand now, with the lane and bank figures
of run ``top-full-height`` (inputs 425 and 520 ps with -45 ps, outputs 415
and 510 ps with -10 ps), written out by the timer as 3,762 input and 3,808
output delay lines in ``func`` and 3,794 and 3,840 in ``shift``. Each session
wrote one row for each of the 30,552 slice pins.

The top's constraints count their port delays from a slice register in the
flat design, and the script moves the lane, bank and scan pins to the top's
own reference register, which arrives 0.7 ps later (late) and 6.5 ps later
(early) at SS::

   constraints     409.2    348.9  u_slice_1/u_bank_queue.g_entry[12].value[57]$_DFF_P_/CLK
   top             409.9    355.4  u_hazard_table.g_entry[1].high[4]$_DFF_P_/CLK (mean 382.6)
   u_slice_4       412.6    350.1  u_slice_4/u_inward_stop.g_slot[7].payload[3]$_DFF_P_/CLK (mean 381.4)
   u_slice_4/clk   198.8    171.4

Result
------

The check fails, as the top of ``top-outline-2-signoff-2`` was built against
the earlier lane and bank figures (420 and 515 ps with -40 ps)::

   FAIL func SS bank_ inputs, late: 589 pins in 8 copies, worst -11.3 ps at u_slice_0/bank_rsp_data[15]
   FAIL func SS bank_ outputs, late: 800 pins in 8 copies, worst -20.2 ps at u_slice_4/bank_req_addr[8]
   FAIL func SS dring_inward_out (near), early: 512 pins in 2 copies, worst -29.9 ps at u_slice_4/dring_inward_out[445]
   FAIL func SS lane_ inputs, late: 527 pins in 8 copies, worst -11.6 ps at u_slice_0/lane_store_data[0]
   FAIL func SS lane_ outputs, late: 536 pins in 8 copies, worst -44.2 ps at u_slice_4/lane_load_error
   FAIL func SS rst_n, late: 6 pins in 6 copies, worst -150.1 ps at u_slice_5/rst_n
   FAIL shift SS scan_in, late: 128 pins in 8 copies, worst -41.7 ps at u_slice_2/scan_in[3]
   FAIL shift SS scan_out, late: 128 pins in 8 copies, worst -34.8 ps at u_slice_4/scan_out[2]
   FAIL slice pin budgets: worst margin -150.1 ps

At FF the lane outputs miss by up to 25.2 ps, the bank outputs by 5.7 ps,
``scan_out`` by 9.6 ps and the inward outputs of slice 4 by 2.3 ps at
``-min``. The ``shift`` sessions give the same figures as ``func`` for every
pin that both modes budget.

.. list-table:: Least margin over the eight copies, ps
   :header-rows: 1

   * - pins
     - budget report, final stage (before)
     - ``-max`` at SS
     - ``-max`` at FF
     - ``-min`` at SS
     - ``-min`` at FF
   * - ``lane_`` inputs
     - -1.4
     - -11.6
     - 29.6
     - 42.2
     - 20.2
   * - ``lane_`` outputs
     - -63.8
     - -44.2
     - -25.2
     - 40.5
     - 41.2
   * - ``bank_`` inputs
     - -0.9
     - -11.3
     - 29.9
     - 42.0
     - 20.0
   * - ``bank_`` outputs
     - -50.3
     - -20.2
     - -5.7
     - 40.1
     - 41.1
   * - ring inputs, every ``aring_`` and ``dring_`` leg
     - not read
     - 83.4
     - 210.7
     - 53.4
     - 11.9
   * - ring outputs, far edge
     - not read
     - 45.5
     - 265.9
     - 71.6
     - 41.2
   * - ring outputs, near edge
     - not read
     - 37.2
     - 277.8
     - -29.9
     - -2.3
   * - ``rst_n``
     - not read
     - -150.1
     - 126.7
     - 241.8
     - 112.7
   * - ``scan_in`` (``shift``)
     - not read
     - -41.7
     - 15.1
     - 37.2
     - 15.0
   * - ``scan_out`` (``shift``)
     - not read
     - -34.8
     - -9.6
     - 71.2
     - 71.4

The budget report's figures were taken against the earlier lane and bank
budgets, with the slice's registers read through its clock pins and timing
view. Against the earlier budgets this check gives -39.2 ps for the lane
outputs, -15.2 ps for the bank outputs and -16.6 and -16.3 ps for the lane
and bank inputs, so the two readings differ by 15 to 35 ps.

A first version of the check counted both levels from the mean of their
registers, midway between early and late. Against the earlier figures it
passed the lane and bank inputs with 7.9 and 8.3 ps and the inward ring
outputs with 1.4 ps at SS. The 5% derate puts the late and early arrivals of
a reference register about 60 ps apart at SS, and the slice's own sign-off
captures on one and launches against the other, so the check now counts from
the reference registers as the constraints do.

Causes
------

The lane and bank pins of this top reach their ports through a port buffer
in the edge rows, which the earlier figures did not allow for.

The top's lane and bank outputs need the slices' output buffers to switch
by 862.4 ps at SS for ``lane_load_error`` of slice 4, which leaves its
register on ``QN`` through an inverter and the buffer, where the slice's
figure lets it switch until 906.6 ps.

``rst_n`` is the spine's synchronized reset. Its last synchronizer stage is
clocked at 431.8 ps at SS and switches 94.7 ps later, and an inverter and
five buffers carry it to slice 5, where it arrives at 933.6 ps, 150.1 ps
after the 400 ps that the slice assumes (783.5 ps). The slice registers the
reset at its pin, so the flat path still meets with 178 ps. The figure of
400 ps was set without a report of this path on a final layout (budgets
chapter, section Other inputs).

The inward data-ring outputs of slices 3 and 4 feed the spine's stop
registers directly. The spine's stops take their clock behind a delay buffer
that matches them to the slices' registers, and at SS the stop's hold
requirement falls 29.9 ps after the earliest change that slice 4 promises
against its early reference. The flat hold of that hop is met (44.2 ps at FF
and 88.2 ps at SS, ``4 -> spine_west``), so the miss costs no flat slack, but
the ring's ``-min`` figure of -20 ps does not cover the spine's stops at SS.

``scan_in`` reaches slice 2 up to 41.7 ps after its figure at SS, and
``scan_out`` of slice 4 is needed 34.8 ps earlier than its figure allows. The
top's scan paths were not examined further on this layout.

Pins without a timed path
-------------------------

They are listed, not failed. In each mode they are the address-ring inputs
tied at slices 0 and 7 (104 pins) and ``slice_id`` (24 pins), each carrying
its constant, ``scan_en`` held at 0 in ``func`` and 1 in ``shift`` and
``scan_in`` at 0 in ``func``, the open address-ring outputs of slices 0 and 7
(330 pins), and ``clk`` and ``scan_out`` in ``func``, which have no port
delay. In each mode 234 outward address-ring inputs and as many outputs have
no launching path and 78 inward address-ring outputs are never sampled. They
are the 39 payload bits of the slot that a slice owns and the 13 bits of its
status field, between each pair of neighbours. The tied ``slice_id`` holds
the slot's clock gate shut in its owner, and the owner replaces the field
with its own status.

Fault run
---------

``make fault-budget-check`` made the capacitance of the top's wire into
``u_slice_2/dring_outward_in[100]`` two hundred times as large and timed
``func`` at SS alone. The check failed on that pin, and on the output of
slice 3 that drives it (-315.6 ps)::

   FAIL func SS dring_outward_in (near), late: 1 pins in 1 copies, worst -460.6 ps at u_slice_2/dring_outward_in[100]
   fault-budget-check: failed as it must

Flat timing report
------------------

``make flat-timing`` now writes ``build/scripts/reports/flat_timing.txt``,
which ``make views`` copies. It was run on the sign-off run folders of the
same two layouts and gives the figures of ``own-checks-2``: setup +7.92 ps at
SS and hold +6.81 ps at FF, every one of the 18 ring hops with 39.1 ps or
more.

The top of run top-full-height
------------------------------

Run ``budget-check-2`` read the final netlist and the sign-off extraction of
the top of ``top-full-height`` (copied from its scratch sign-off folder,
whose run read ``build/flow/pulpit_vlsu_d/final.def``), with the same slice.
Its lane and bank ports are wired straight to the slice pins::

   FAIL func FF dring_inward_out (near), early: 19 pins in 1 copies, worst -3.9 ps at u_slice_4/dring_inward_out[641]
   FAIL func FF lane_ outputs, late: 2 pins in 2 copies, worst -0.2 ps at u_slice_5/lane_load_error
   FAIL func SS dring_inward_out (near), early: 673 pins in 2 copies, worst -34.6 ps at u_slice_4/dring_inward_out[637]
   FAIL func SS rst_n, late: 1 pins in 1 copies, worst -64.2 ps at u_slice_2/rst_n
   FAIL slice pin budgets: worst margin -64.2 ps

The ``shift`` sessions repeat these. Every other pin meets, the lane and bank
pins with 7.0 ps or more at SS and 11.1 ps or more at FF, and the scan pins
with 3.4 ps or more. ``lane_load_error`` misses by 0.07 ps in slice 2 and
0.24 ps in slice 5 and meets by 0.43 ps in slice 4. ``rst_n`` misses in one
copy instead of six, and the ring outputs into the spine's stops still miss.

Not checked
-----------

* The TT corner, and the transition and load at the pins that the budgets'
  drivers and loads assume.
* The clock pins, which the clock-tree script holds to their latency.
* Credit for the root of the clock tree that the two ends of a path share,
  which the check does not take.
* The flat timing of the top of ``top-full-height``, which was not run.
* The fault run of the flat timing, which did not change in what it checks.
