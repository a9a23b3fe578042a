Release 1.0
===========

Release 1.0 is commit ``3c6d950``, tagged ``v1.0``. It was built from a clean
checkout into an empty build folder by one ``make signoff`` (run
release-1.0-signoff), its hand-off views were collected by ``make views``
(run release-1.0-views), and the sign-off command then judged both levels
with the release bars (``--release``, run release-1.0-release). The block is
not signed off: the top stays ``SIGNOFF OPEN`` on two listed items.

Sign-off from a clean checkout
------------------------------

``make signoff`` started at 22:58 UTC, 4 threads for the layout, with
trials of other builds running beside it. Two earlier starts, on commits
``9deb4f2`` and ``c80842f``, were stopped before their top stage, when the
slice's last hold fix landed and then when the top built on it met hold
(``3c6d950`` takes the top's two hold rows off the pending list, which would
otherwise have failed the top as rows under which nothing fails). Synthesis, layout and the slice's views took 3 minutes, the slice's
sign-off 53, the top's synthesis and layout 3, and the top's sign-off 30.
The slice and the top came out equal to those of runs slice-threshold-hold
and top-threshold-hold, DEF for DEF (same checksums), since the flow repeats
exactly at a fixed thread count::

   SIGNOFF PASS vlsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN pulpit_vlsu (not signed off): 28 passed; open: electrical, goals; not applicable: frozen, antenna, rebuilt, faults

The top's two open items are rows of ``signoff/pending``::

   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 2840 ports meet logic with no buffer or pad between: bank_req_addr[0], ... and 2835 more [open: tool: ...]
   OPEN  goals        4 of 5 items passed
           fail die_area_um2: 1.5207e+05 (at most 1.17e+05)

.. list-table:: Figures of release-1.0-signoff
   :header-rows: 1

   * - figure
     - vlsu_slice
     - pulpit_vlsu
   * - setup at SS
     - +3.8 ps
     - +33.6 ps
   * - hold at FF
     - +2.3 ps
     - +6.2 ps
   * - cells synthesized
     - 32,159
     - 13,013 (spine)
   * - cell area
     - 7,818.7 um2
     - 2,475.0 um2 (spine)
   * - die
     - 121.560 x 146.000 um
     - 1,039.554 x 146.288 um, 152,075 um2
   * - IR drop, VDD and VSS
     - 0.76% and 0.63% (limit 1.0%)
     - 1.25% and 1.10% (limit 1.5%)
   * - power at TT, workload
     - 23.68 mW
     - 193.5 mW
   * - coverage, lines and branches
     - 100% and 100%
     - 99.8% and 99.7%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 16 of 20
   * - routing and DRC
     - 0 violations
     - 0 violations

The own scripts ran last in the same target, and it failed on them::

   PASS flat timing: worst setup 19.99 ps, worst hold 6.23 ps
   PASS slice utilization 48.4%, target 48% within 3.0
   PASS channels between slices 3.960 to 4.008 um, limit 10 um
   PASS SLVT share 20.2% (83180 of 412687 cells, whole block), limit 32%
   PASS hold buffers block 8.49% (5517.8 of 65024.6 um2), limit 10%
   FAIL slice clock pin latency 152.5 to 157.9 ps, budget 110 to 150 ps at FF
   FAIL ring stop u_spine_west on leg u_slice_3 aring_inward_out from -24.2 to -13.5 ps of the mean of its slice registers, window 40 ps at FF
   FAIL static IR drop at the slice pins: 1.25% of 0.70 V on VDD at u_slice_6, limit 1.2%
   signoff: own-checks FAILED
   signoff: 2 passed, 1 failed

Flat timing across both levels meets every path in both modes: setup
+19.99 ps at SS, hold +20.39 ps at SS and +6.23 ps at FF, shift setup
+217.89 ps, and every ring hop (hold at FF +47.44 ps or more). The clock
script meets insertion delay (494.8 and 325.9 ps), skew (60.4 and 78.4 ps),
the slice pins' 15 ps window and, at SS, their latency budget and every
ring-stop leg; at FF the eight slice pins lie 2.5 to 7.9 ps above the budget
and five of the eight legs up to 24.2 ps early (run record
``2026-12-22-top-clock-trials``). The top grid's drop at the slice pins is
1.25% of VDD at slice 6 against the plan's 1.2%; every other slice lies at
1.13% or less on either rail.

The target ran the scripts as one make command, which stopped at the first
that failed (the cell, clock and IR targets), so the slice pin budget check,
the four-state check and the scan shift did not run in it. That fault of the
Makefile is mended in commit ``1d21cfd``. The three scripts then ran on the
same build folder, right after (run release-1.0-own-rest). They took 50 minutes::

   FAIL func SS rst_n, late: 6 pins in 6 copies, worst -242.7 ps at u_slice_7/rst_n
   FAIL func SS dring_inward_out (near), early: 1504 pins in 2 copies, worst -47.8 ps at u_slice_3/dring_inward_out[686]
   FAIL func SS aring_inward_out (near), early: 38 pins in 2 copies, worst -21.4 ps at u_slice_3/aring_inward_out[11]
   FAIL func FF dring_inward_out (near), early: 371 pins in 2 copies, worst -7.1 ps at u_slice_4/dring_inward_out[574]
   FAIL shift SS scan_in, late: 28 pins in 8 copies, worst -10.5 ps at u_slice_6/scan_in[22]
   FAIL slice pin budgets: worst margin -242.7 ps
   XCHECK 6 operations sent, 6 completed, 125 load and 1108 store elements at the lanes
   XCHECK PASS
   SCAN 205 chains, 86475 flops
   SCAN PASS

Every lane and bank pin of the eight placements meets its budget at both
corners, by 7.6 ps or more (they missed by up to 8.9 ps at FF on the layouts
of own-checks-hold-branch). The reset, the near-edge inward ring outputs of
slices 3 and 4 into the spine's stops and the scan inputs miss, while flat
timing meets every one of those paths.

Views
-----

``make views`` would have taken about two and a half hours after the own
scripts, so it ran beside them, in a second checkout of commit ``3c6d950``
whose build folder was a copy of the release's, taken after its two sign-off
runs (run release-1.0-views, 153 minutes). Its provenance check ties every
layout file to the release's sign-off runs by checksum::

   pass build/flow/pulpit_vlsu/final.def: read by sign-off run pulpit_vlsu (OPEN)
   pass build/flow/vlsu_slice/final.def: read by sign-off run vlsu_slice (PASS)
   manifest: 34 files, 9 estimates, 0 not written, 0 of no known source
   views: FAILED, see build/views/MANIFEST.txt and build/views/checks

Every view was written: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF
for each corner and SDC by mode for both levels, and the flat timing,
clock-tree, budget and sustained-rate reports. The LEF and GDS checks pass
(3,043 block pins, eight slice placements). The target fails on three
checks::

   FAIL clock-tree: the target failed or is missing
   FAIL budget-check: the target failed or is missing
   FAIL SS bank_req_addr[13] hold: view 628.48 ps, layout 628.48 ps (+0.00), flat 616.23 ps (+12.25)

The first two fail on their own open items (above). The block's SS Liberty
reads hold at ``bank_req_addr[13]`` 12.25 ps more optimistic than flat
timing, against the 10 ps that the check allows; it gives the top's own
figure exactly, so the difference lies in the slice's SS view of its
clock-to-output at the bank pins (row ``views_liberty_flat``). The TT and FF
views keep within the check. The sustained-rate report repeats the bench:
8.000 load and store elements a cycle on the workload run, load latency 24
cycles for the farthest pair, credit return 6 cycles.

Release bars
------------

Both levels were then judged with the release bars, one whole run at a
time, on the same build folder (run release-1.0-release), beside the own
scripts and the views::

   SIGNOFF PASS vlsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2840 ports meet logic with no buffer or pad between: ... [open: tool: ...]
   FAIL  goals        4 of 5 items passed
           fail die_area_um2: 1.5207e+05 (at most 1.17e+05)
   SIGNOFF FAIL pulpit_vlsu (not signed off): 28 passed; failed: electrical, goals; not applicable: frozen, antenna, rebuilt, faults

Under the release bars an open item fails, so the top's two pending rows
turn its verdict from OPEN to FAIL; every other check gives the same result
as in release-1.0-signoff. A release run cannot record its figures, so
``runs/signoff.csv`` keeps those of the earlier recorded runs, which the
record check of all four runs found within its 2%.

.. image:: images/pulpit_vlsu_release_routed.png
   :alt: routed top of release 1.0

.. image:: images/vlsu_slice_release_routed.png
   :alt: routed slice of release 1.0

Open
----

* The top's port-buffer row (a fault of the check, which takes a hardened
  slice's pin for logic) and its die area (152,075 um2 against 117,000) keep
  the top from SIGNOFF PASS.
* The clock budgets at FF: the slice clock pins 2.5 to 7.9 ps late, and five
  ring-stop legs up to 4.2 ps outside their window (row
  ``slice_clock_window``).
* The IR drop at the slice pins, 1.25% of VDD at slice 6 against 1.2%.
* The slice pin budgets at ``rst_n``, the near-edge inward ring outputs of
  slices 3 and 4 and ``scan_in`` (row ``budget_check``), and the budgets
  not derived again for the wider slice (row ``pulpit_vlsu_slice_budgets``).
* The slice's global route leaves one edge one track over, with the gate at
  two tracks (row ``slice_route_overflow``).
* Not checked in this record: the release's GDS in any tool beyond the
  sign-off command, and the views beyond their own checks.
