Views 1: hand-off views of both levels
======================================

``make views`` was run once on the layouts that the last whole sign-off runs
judged: the top of ``top-outline-2-signoff-2`` (``build/flow/pulpit_vlsu``,
sign-off folder ``build/signoff/pulpit_vlsu``, named ``pulpit_vlsu_tall`` in
its report) and the slice of ``slice-tall-signoff-1``
(``build/flow/vlsu_slice``, ``build/signoff/vlsu_slice``, named
``vlsu_slice_tall``). The run took 92 minutes, of which the views and their
checks took about eight and the report targets the rest. The target failed,
on one figure of its own timing check and on two report targets that fail on
their own open items.

The earlier target copied the slice's views, the GDS files, netlists,
parasitics and the checked-out constraints, and wrote no view of the block
(design review, finding P9). The new target writes the block's Liberty at
SS, TT and FF, each in a session of its own, and its LEF abstract, and checks
every view against the layout that it describes.

Files written
-------------

.. list-table::
   :header-rows: 1

   * - files
     - source
   * - ``pulpit_vlsu.gds``
     - the top's final GDS, with the slice's GDS merged by the layout flow
   * - ``pulpit_vlsu.lef``, ``pulpit_vlsu_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - written from the top's DEF, the sign-off parasitics of the corner and
       the slice's view of the corner
   * - ``vlsu_slice.gds``, ``vlsu_slice.lef``, ``vlsu_slice_SS.lib``,
       ``_TT.lib``, ``_FF.lib``
     - the slice's final GDS and the views that its flow wrote
   * - ``pulpit_vlsu.v``, ``vlsu_slice.v``, ``*_SS.spef``, ``*_TT.spef``,
       ``*_FF.spef``
     - the two sign-off runs
   * - ``pulpit_vlsu_func.sdc``, ``pulpit_vlsu_shift.sdc``,
       ``vlsu_slice_func.sdc``, ``vlsu_slice_shift.sdc``
     - the committed versions that the sign-off runs read (commits b7f2881,
       f6acd1f, b7f2881 and d5c1116)
   * - ``reports/flat_timing.txt``, ``clock_tree.txt``, ``budget_check.txt``,
       ``rate_report.txt``
     - ``make flat-timing``, ``clock-tree``, ``budget-check``, ``rate-report``
   * - ``checks/``, ``MANIFEST.txt``
     - the checks below and the manifest (34 files, 9 marked estimate)

The slice's constraints had changed after its sign-off run (the budgets
re-derived for the full-height top). A first run of the target copied the
checked-out files, which would have handed on budgets that the slice's layout
was never built against. It was stopped, and the target now takes each
constraint file from the commit whose version the sign-off run read, by its
checksum.

Timing view
-----------

The first reading of the block's view gave every input figure exactly, but
every output 28 to 36 ps optimistic for setup and 27 to 30 ps for hold at SS.
The view's clock-to-output arcs carry no derate, while its setup and hold arcs
carry the block's 5%. That is the convention under which the top already reads
the slice's view, so the check now applies the block's derate to the view as
the chip would, and every figure then lies within 1 ps of the top's own
timing:

.. list-table:: Output figures at SS, view against the top's own timing (ps)
   :header-rows: 1

   * - port and check
     - top's own
     - view without derate
     - view with the chip's derate
   * - ``lane_load_data[2]`` setup
     - 251.96
     - 282.47
     - 251.14
   * - ``lane_load_data[2]`` hold
     - 548.56
     - 577.93
     - 548.53
   * - ``bank_req_valid[4]`` setup
     - 193.01
     - 226.32
     - 192.18
   * - ``seq_ready`` setup
     - 184.28
     - 217.86
     - 183.30

Against flat timing of both netlists the view is pessimistic for setup at the
slice outputs (up to 17.0 ps at ``lane_load_valid[4]`` at SS) and optimistic
for their hold, by up to 10.2 ps at SS, 5.9 ps at TT and 3.6 ps at FF. The
view reproduces the top's own hold figures at those ports within 0.03 ps, so
the difference lies in the slice's clock-to-output view, which the top's own
timing and its sign-off read as well. One figure exceeds the 10 ps that the
check allows::

   FAIL SS bank_req_write[1] hold: view 524.73 ps, layout 524.76 ps (-0.03), flat 514.50 ps (+10.23)
   SS: 24 figures, 1 outside 2 ps of the layout or over 10 ps more optimistic than flat timing
   TT: 24 figures, 0 outside 2 ps of the layout or over 10 ps more optimistic than flat timing
   FF: 24 figures, 0 outside 2 ps of the layout or over 10 ps more optimistic than flat timing

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - provenance
     - pass: both DEF and GDS files and the slice's views are files that the
       whole sign-off runs read, and the slice's views are newer than its
       final database
   * - block LEF against the top's DEF
     - pass: 780.678 x 149.850 um, 2,915 pins (2,913 on M5, VDD and VSS on
       M1, M2, M8 and M9), every pin shape equal
   * - slice LEF against the slice's DEF
     - pass: 89.208 x 146.000 um, 3,821 pins on M4, M5 and M6, every shape
       equal
   * - block GDS
     - pass: eight slice placements, and all 252 cells below the slice with
       the geometry of the slice's GDS
   * - block Liberty
     - SS 23 of 24 figures, TT 24 of 24, FF 24 of 24
   * - report targets
     - ``flat-timing`` pass (worst setup 7.92 ps, hold 6.81 ps);
       ``rate-report`` pass; ``clock-tree`` fails on the ring-stop windows
       (for example ``u_spine_east`` to ``u_slice_4``, -33.5 to -12.1 ps
       at SS); ``budget-check`` fails (worst margin -150.1 ps)

``make views-faults`` ran after the views. Every check failed on its broken
input: the block's LEF without ``bank_req_write[1]``, the FF view read as the
SS one, the top's GDS with the slice's cell emptied, the slice's DEF offered
as the top's, and a netlist that the sign-off run read but that was never
committed.

Failed or unchecked
-------------------

* The block's SS view is 10.2 ps more optimistic than flat timing for hold at
  ``bank_req_write[1]``, which is listed as an open item. The slice's SS view
  is the cause, and it was not rewritten here.
* ``clock-tree`` and ``budget-check`` fail, so ``make views`` fails. The
  budget check reads the checked-out slice budgets, re-derived for a top that
  has not been built, against the layout of this run. The rate report comes
  from the bench on the checked-out RTL, which is newer than both layouts.
* The timing check compares the worst port of six groups at each corner, not
  every arc. The register and scan ports are not compared.
* The abstract was checked against the DEF only. No chip floorplan or router
  has read it.
* In the block's GDS, 242 standard cells hold each shape twice (the top's copy
  and the slice's), with the same geometry. The register files are empty
  cells in both GDS files.
* The three SPEF files of each level are equal, since the extraction has one
  RC corner.
* The slice's FF view was written with both versions of the kit's FF
  ``SIMPLE`` RVT library loaded, because its library list takes every file of
  the corner. The block's views read the 211120 version alone, as flat timing
  does.
* The report targets ran with their own four threads, one at a time.
