Top outline 2: the top on the slice's second outline, to global route
=====================================================================

The top of run top-signoff-1 stands on a slice of 91.320 x 125.000 um, which
misses its 48% utilization (54.0%), and the block comes to 6.2:1 against
about 5:1. The slice's second outline is 89.208 x 146.000 um, sized for 48%
of its final cell area. This run builds the top on it as a flow variant
(``make -f flow/top.mk place-top cts-top grt-top TOP_OUTLINE=tall``), in a
work folder of its own, and judges it at the floorplan, the placement and
global route. No detailed routing was run.

What changed
------------

The floorplan, slice placement, pin, port buffer, grid, trunk, turn and tap
scripts already took the die, the spine and the channels from the slice's
LEF and the flow's settings, and needed no change. The bump rows were the
one fixed count: they now follow the die's height at about 50 um apart,
which keeps today's three rows and the same sources. The floorplan check
also measures the slices' M6 corridor and prints the aspect ratio, a
global-route target stops the flow before the detailed router, and a timing
report loads one corner at a time (``report-top-endpoints``). The default
build is unchanged: ``make -n`` gives the same commands for every top target
as before.

Two trials were made. The first read the slice's placement abstract with
today's slice Liberty (the same pins) as a stand-in, since the new outline
had no timing views yet. The second read the views that the new outline's
routed slice wrote: the LEF (the same as the abstract) and its own Liberty
at SS, TT and FF. The figures below are from the second trial unless
marked.

Floorplan
---------

The project's own scripts report::

   spine cell area 2217.6 um2, width 38.988 um at 40% utilization
   slice 89.208 x 146.000 um at y 1.920 um, die 780.678 x 149.850 um, aspect 5.21
   gaps west to east (um): 2.016 4.008 3.960 4.008 39.000 4.008 4.008 4.008 1.998
   M6 corridor 2.000 um high along the slices' north edge, 31 tracks
   spine 39.000 um wide, rows 5566 um2, cells 2312 um2, utilization 41.5%
   floorplan check passed

The spine narrows from 45.384 to 39.000 um, since the same cell area at the
same planned utilization spreads over a taller spine. The die is 23 um
shorter, not the 41 um that an 87 um slice would have given, because the
slice came out 89.208 um wide. The ring hops shorten with it: slice to slice
from 95.3 to 93.2 um, and from slice 3 or 4 to the middle of the spine from
118.0 to 112.7 um.

Placement and congestion
------------------------

.. figure:: images/pulpit_vlsu_tall_placed.png

   Placed top on the second outline: slices 0 to 3 (mirrored), the spine,
   slices 4 to 7.

The spine's cells gather at the height of the ring pins, most of which lie
in the lower 90 um of the slice, since only M6 carries them through the
SRAMs' band. The upper third of the spine is sparsely filled. Global routing
left 4 gcell edges one track over the adjusted capacity, every one with free
tracks left, all in the lower spine (x = 383 to 396 um, y = 2 to 31 um, on
M2 and M3). The fullest area reached 99% of what detailed routing can fill.
The same flow on today's outline leaves 39 such edges and its fullest area
at 112%, and it routes with no violation. Placement densities of 0.50 and
0.45 in place of 0.60 gave 1 and 4 edges, so the remainder does not follow
the density and the setting stays.

The clock trunk's guides run on M6 and M7 in the band from y = 147.1 um to
the die's north edge, over the corridor and the north edge rows.

Timing
------

The flow's own timing report reads the two corners in one session, and
there the port reference (the mean clock arrival at the top's registers)
comes 51 ps later than in a session with the slow corner alone, which is
how sign-off reads it. At global route the flow reported a setup WNS of
-26.8 ps (TNS -4,611 ps), worst at ``lane_store_data`` into slice 7, and
hold met (+5.1 ps). Read one corner at a time, as sign-off does:

.. list-table:: Timing at global route, one corner a session (ps)
   :header-rows: 1

   * - check
     - today's outline
     - second outline
   * - setup WNS, SS
     - -9.7 (``lane_store_data`` into slices 0 and 1)
     - +1.5 (``seq_`` outputs)
   * - setup TNS, SS
     - -242.3
     - 0
   * - hold WNS, SS
     - +19.1
     - +2.8
   * - hold WNS, FF
     - +6.8
     - -43.4 (52 endpoints)

Every FF hold miss of the second outline starts at an input port: 11 at
``scan_in`` into the first flop of a spine chain (-43.4 ps at the ring-stop
flops of ``u_spine_east`` and ``u_spine_west``, -9.4 ps and less elsewhere),
11 at ``scan_en`` on SE pins (-27.9 ps), 23 at ``lane_store_data`` into
slices 0 to 3 (-3.6 ps), 5 at ``seq_base`` and ``seq_stride`` and 2 at
``bank_req_ready``. The flow repaired hold against its two-corner reading,
which saw none of them. At FF the worst ring-stop flop is clocked 99 ps
after the port reference and takes ``scan_in`` through one port buffer and
one hold buffer. ``scan_en`` is held in both of sign-off's modes, so its
misses count in neither, and the ``scan_in`` misses count in the shift
mode. The slice's
own lane inputs ask more than today's slice's: its view's setup at the
``lane_store_data`` pins is up to 254 ps against 238 ps, and at
``bank_rsp_data`` 153 ps against 103 ps.

Clock at the slice pins
-----------------------

After the tree, with global-route wires (own trunk report, slow corner, then
fast)::

   slice clock pins   8 pins  mean 214.3  earliest 207.5  latest 219.8  spread 12.3 ps
   slice clock pins   8 pins  mean 145.1  earliest 138.9  latest 150.5  spread 11.7 ps
   ring stops against slice registers: +50.7 ps; other spine registers: +5.0 ps
   ring stops against slice registers: +23.6 ps; other spine registers: -32.2 ps

The slice pins stay within the budget (220 ps, all within 15 ps) at both
corners, where today's outline at the same stage spreads them over 17.2 ps
at SS (211.0 to 228.2 ps). The ring stops come 50.7 ps after the slices'
registers at SS, against 35.1 ps for today's outline.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-1
     - second outline
   * - slice (um)
     - 91.320 x 125.000
     - 89.208 x 146.000
   * - die (um)
     - 803.952 x 128.790
     - 780.678 x 149.850
   * - aspect ratio
     - 6.24
     - 5.21
   * - channels (um)
     - 4.008 (3.960 between slices 1 and 2)
     - the same
   * - end channels (um)
     - 2.016 and 1.992
     - 2.016 and 1.998
   * - spine width (um)
     - 45.384
     - 39.000
   * - spine utilization at placement
     - 41.8%
     - 41.5%
   * - global-route overflow (edges)
     - 39
     - 4
   * - cells outside the slices (um2)
     - 2,811.0, hold buffers 6.4% (2,796.9 and 5.9% at global route)
     - 2,719.7, hold buffers 5.1% at global route
   * - last stage
     - whole sign-off after the ECO
     - global route
   * - setup WNS and TNS (ps)
     - +25.4, 0
     - +1.5, 0 at SS
   * - hold WNS (ps)
     - +6.6
     - -43.4 at FF

The first trial, on today's slice Liberty, gave a setup WNS of -19.5 ps at
placement and 4 edges of overflow at global route (7 after the repairs
there), with the slice clock pins at 208.5 to 214.9 ps at SS. Its timing
does not describe the new slice.

Power sources
-------------

The sign-off configuration lists the sources of today's die. For this die
the bump script places 93 bumps (31 columns, three rows 50 um apart), which
meet their nets' straps at these points. The middle row's VDD bumps meet a
single M8 strap each, so VDD has 143 points against 172 for VSS::

   sources.VDD = [  # 143 points
     ["M9", 14.960, 23.600], ["M9", 14.960, 32.240], ["M9", 58.160, 23.600], ["M9", 58.160, 32.240],
     ["M9", 66.800, 23.600], ["M9", 66.800, 32.240], ["M9", 110.000, 23.600], ["M9", 110.000, 32.240],
     ["M9", 118.640, 23.600], ["M9", 118.640, 32.240], ["M9", 161.840, 23.600], ["M9", 161.840, 32.240],
     ["M9", 170.480, 23.600], ["M9", 170.480, 32.240], ["M9", 213.680, 23.600], ["M9", 213.680, 32.240],
     ["M9", 222.320, 23.600], ["M9", 222.320, 32.240], ["M9", 265.520, 23.600], ["M9", 265.520, 32.240],
     ["M9", 308.720, 23.600], ["M9", 308.720, 32.240], ["M9", 317.360, 23.600], ["M9", 317.360, 32.240],
     ["M9", 360.560, 23.600], ["M9", 360.560, 32.240], ["M9", 369.200, 23.600], ["M9", 369.200, 32.240],
     ["M9", 412.400, 23.600], ["M9", 412.400, 32.240], ["M9", 421.040, 23.600], ["M9", 421.040, 32.240],
     ["M9", 464.240, 23.600], ["M9", 464.240, 32.240], ["M9", 472.880, 23.600], ["M9", 472.880, 32.240],
     ["M9", 507.440, 23.600], ["M9", 507.440, 32.240], ["M9", 516.080, 23.600], ["M9", 516.080, 32.240],
     ["M9", 559.280, 23.600], ["M9", 559.280, 32.240], ["M9", 567.920, 23.600], ["M9", 567.920, 32.240],
     ["M9", 611.120, 23.600], ["M9", 611.120, 32.240], ["M9", 619.760, 23.600], ["M9", 619.760, 32.240],
     ["M9", 662.960, 23.600], ["M9", 662.960, 32.240], ["M9", 671.600, 23.600], ["M9", 671.600, 32.240],
     ["M9", 714.800, 23.600], ["M9", 714.800, 32.240], ["M9", 758.000, 23.600], ["M9", 758.000, 32.240],
     ["M9", 766.640, 23.600], ["M9", 766.640, 32.240], ["M9", 40.880, 75.440], ["M9", 84.080, 75.440],
     ["M9", 92.720, 75.440], ["M9", 135.920, 75.440], ["M9", 144.560, 75.440], ["M9", 187.760, 75.440],
     ["M9", 196.400, 75.440], ["M9", 239.600, 75.440], ["M9", 248.240, 75.440], ["M9", 282.800, 75.440],
     ["M9", 291.440, 75.440], ["M9", 334.640, 75.440], ["M9", 343.280, 75.440], ["M9", 386.480, 75.440],
     ["M9", 395.120, 75.440], ["M9", 438.320, 75.440], ["M9", 446.960, 75.440], ["M9", 490.160, 75.440],
     ["M9", 533.360, 75.440], ["M9", 542.000, 75.440], ["M9", 585.200, 75.440], ["M9", 593.840, 75.440],
     ["M9", 637.040, 75.440], ["M9", 645.680, 75.440], ["M9", 688.880, 75.440], ["M9", 697.520, 75.440],
     ["M9", 740.720, 75.440], ["M9", 14.960, 118.640], ["M9", 14.960, 127.280], ["M9", 58.160, 118.640],
     ["M9", 58.160, 127.280], ["M9", 66.800, 118.640], ["M9", 66.800, 127.280], ["M9", 110.000, 118.640],
     ["M9", 110.000, 127.280], ["M9", 118.640, 118.640], ["M9", 118.640, 127.280], ["M9", 161.840, 118.640],
     ["M9", 161.840, 127.280], ["M9", 170.480, 118.640], ["M9", 170.480, 127.280], ["M9", 213.680, 118.640],
     ["M9", 213.680, 127.280], ["M9", 222.320, 118.640], ["M9", 222.320, 127.280], ["M9", 265.520, 118.640],
     ["M9", 265.520, 127.280], ["M9", 308.720, 118.640], ["M9", 308.720, 127.280], ["M9", 317.360, 118.640],
     ["M9", 317.360, 127.280], ["M9", 360.560, 118.640], ["M9", 360.560, 127.280], ["M9", 369.200, 118.640],
     ["M9", 369.200, 127.280], ["M9", 412.400, 118.640], ["M9", 412.400, 127.280], ["M9", 421.040, 118.640],
     ["M9", 421.040, 127.280], ["M9", 464.240, 118.640], ["M9", 464.240, 127.280], ["M9", 472.880, 118.640],
     ["M9", 472.880, 127.280], ["M9", 507.440, 118.640], ["M9", 507.440, 127.280], ["M9", 516.080, 118.640],
     ["M9", 516.080, 127.280], ["M9", 559.280, 118.640], ["M9", 559.280, 127.280], ["M9", 567.920, 118.640],
     ["M9", 567.920, 127.280], ["M9", 611.120, 118.640], ["M9", 611.120, 127.280], ["M9", 619.760, 118.640],
     ["M9", 619.760, 127.280], ["M9", 662.960, 118.640], ["M9", 662.960, 127.280], ["M9", 671.600, 118.640],
     ["M9", 671.600, 127.280], ["M9", 714.800, 118.640], ["M9", 714.800, 127.280], ["M9", 758.000, 118.640],
     ["M9", 758.000, 127.280], ["M9", 766.640, 118.640], ["M9", 766.640, 127.280]
   ]
   sources.VSS = [  # 172 points
     ["M9", 36.560, 19.280], ["M9", 36.560, 27.920], ["M9", 45.200, 19.280], ["M9", 45.200, 27.920],
     ["M9", 88.400, 19.280], ["M9", 88.400, 27.920], ["M9", 97.040, 19.280], ["M9", 97.040, 27.920],
     ["M9", 140.240, 19.280], ["M9", 140.240, 27.920], ["M9", 183.440, 19.280], ["M9", 183.440, 27.920],
     ["M9", 192.080, 19.280], ["M9", 192.080, 27.920], ["M9", 235.280, 19.280], ["M9", 235.280, 27.920],
     ["M9", 243.920, 19.280], ["M9", 243.920, 27.920], ["M9", 287.120, 19.280], ["M9", 287.120, 27.920],
     ["M9", 295.760, 19.280], ["M9", 295.760, 27.920], ["M9", 338.960, 19.280], ["M9", 338.960, 27.920],
     ["M9", 347.600, 19.280], ["M9", 347.600, 27.920], ["M9", 390.800, 19.280], ["M9", 390.800, 27.920],
     ["M9", 434.000, 19.280], ["M9", 434.000, 27.920], ["M9", 442.640, 19.280], ["M9", 442.640, 27.920],
     ["M9", 485.840, 19.280], ["M9", 485.840, 27.920], ["M9", 494.480, 19.280], ["M9", 494.480, 27.920],
     ["M9", 537.680, 19.280], ["M9", 537.680, 27.920], ["M9", 546.320, 19.280], ["M9", 546.320, 27.920],
     ["M9", 589.520, 19.280], ["M9", 589.520, 27.920], ["M9", 598.160, 19.280], ["M9", 598.160, 27.920],
     ["M9", 632.720, 19.280], ["M9", 632.720, 27.920], ["M9", 641.360, 19.280], ["M9", 641.360, 27.920],
     ["M9", 684.560, 19.280], ["M9", 684.560, 27.920], ["M9", 693.200, 19.280], ["M9", 693.200, 27.920],
     ["M9", 736.400, 19.280], ["M9", 736.400, 27.920], ["M9", 745.040, 19.280], ["M9", 745.040, 27.920],
     ["M9", 10.640, 71.120], ["M9", 10.640, 79.760], ["M9", 19.280, 71.120], ["M9", 19.280, 79.760],
     ["M9", 62.480, 71.120], ["M9", 62.480, 79.760], ["M9", 71.120, 71.120], ["M9", 71.120, 79.760],
     ["M9", 114.320, 71.120], ["M9", 114.320, 79.760], ["M9", 122.960, 71.120], ["M9", 122.960, 79.760],
     ["M9", 157.520, 71.120], ["M9", 157.520, 79.760], ["M9", 166.160, 71.120], ["M9", 166.160, 79.760],
     ["M9", 209.360, 71.120], ["M9", 209.360, 79.760], ["M9", 218.000, 71.120], ["M9", 218.000, 79.760],
     ["M9", 261.200, 71.120], ["M9", 261.200, 79.760], ["M9", 269.840, 71.120], ["M9", 269.840, 79.760],
     ["M9", 313.040, 71.120], ["M9", 313.040, 79.760], ["M9", 321.680, 71.120], ["M9", 321.680, 79.760],
     ["M9", 364.880, 71.120], ["M9", 364.880, 79.760], ["M9", 408.080, 71.120], ["M9", 408.080, 79.760],
     ["M9", 416.720, 71.120], ["M9", 416.720, 79.760], ["M9", 459.920, 71.120], ["M9", 459.920, 79.760],
     ["M9", 468.560, 71.120], ["M9", 468.560, 79.760], ["M9", 511.760, 71.120], ["M9", 511.760, 79.760],
     ["M9", 520.400, 71.120], ["M9", 520.400, 79.760], ["M9", 563.600, 71.120], ["M9", 563.600, 79.760],
     ["M9", 572.240, 71.120], ["M9", 572.240, 79.760], ["M9", 615.440, 71.120], ["M9", 615.440, 79.760],
     ["M9", 658.640, 71.120], ["M9", 658.640, 79.760], ["M9", 667.280, 71.120], ["M9", 667.280, 79.760],
     ["M9", 710.480, 71.120], ["M9", 710.480, 79.760], ["M9", 719.120, 71.120], ["M9", 719.120, 79.760],
     ["M9", 762.320, 71.120], ["M9", 762.320, 79.760], ["M9", 770.960, 71.120], ["M9", 770.960, 79.760],
     ["M9", 36.560, 122.960], ["M9", 36.560, 131.600], ["M9", 45.200, 122.960], ["M9", 45.200, 131.600],
     ["M9", 88.400, 122.960], ["M9", 88.400, 131.600], ["M9", 97.040, 122.960], ["M9", 97.040, 131.600],
     ["M9", 140.240, 122.960], ["M9", 140.240, 131.600], ["M9", 183.440, 122.960], ["M9", 183.440, 131.600],
     ["M9", 192.080, 122.960], ["M9", 192.080, 131.600], ["M9", 235.280, 122.960], ["M9", 235.280, 131.600],
     ["M9", 243.920, 122.960], ["M9", 243.920, 131.600], ["M9", 287.120, 122.960], ["M9", 287.120, 131.600],
     ["M9", 295.760, 122.960], ["M9", 295.760, 131.600], ["M9", 338.960, 122.960], ["M9", 338.960, 131.600],
     ["M9", 347.600, 122.960], ["M9", 347.600, 131.600], ["M9", 390.800, 122.960], ["M9", 390.800, 131.600],
     ["M9", 434.000, 122.960], ["M9", 434.000, 131.600], ["M9", 442.640, 122.960], ["M9", 442.640, 131.600],
     ["M9", 485.840, 122.960], ["M9", 485.840, 131.600], ["M9", 494.480, 122.960], ["M9", 494.480, 131.600],
     ["M9", 537.680, 122.960], ["M9", 537.680, 131.600], ["M9", 546.320, 122.960], ["M9", 546.320, 131.600],
     ["M9", 589.520, 122.960], ["M9", 589.520, 131.600], ["M9", 598.160, 122.960], ["M9", 598.160, 131.600],
     ["M9", 632.720, 122.960], ["M9", 632.720, 131.600], ["M9", 641.360, 122.960], ["M9", 641.360, 131.600],
     ["M9", 684.560, 122.960], ["M9", 684.560, 131.600], ["M9", 693.200, 122.960], ["M9", 693.200, 131.600],
     ["M9", 736.400, 122.960], ["M9", 736.400, 131.600], ["M9", 745.040, 122.960], ["M9", 745.040, 131.600]
   ]

What failed or was not checked
------------------------------

* Global route is not free of overflow (4 edges), and FF hold misses by
  43.4 ps at the chain heads and by 3.6 ps at functional ports, so detailed
  routing, extraction, the ECO, DRC and LVS were not run.
* No IR drop analysis was run on the new die, and the sign-off configuration
  was not changed.
* Shift-mode timing was not run. The ``scan_in`` hold misses are read from
  the flow's constraints, in which the scan inputs are free.
* The second outline's slice views were read as its routed layout wrote
  them, while that slice's own sign-off was still running, so they can
  still change.
* Flat timing across both levels and the clock skew over the whole block
  were not measured.
