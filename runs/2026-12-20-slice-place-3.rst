Slice placement 3: ring pins spread wider over the SRAMs
========================================================

A trial global route of the placed slice of run 2, with the layer adjustment
of 0.25 that routing will use, overflowed on the horizontal layers::

   M4   253871   176625   69.57%   2 /  0 /  299
   M6   174048   130658   75.07%   2 /  0 /  986
   Total          1241010  633820   51.07%   6 /  3 / 1519

The tightest area, from (34.2, 118.6) to (36.5, 120.8) um, asked for 110% of
the capacity that detailed routing can use, and 2.7% of the die was above
100%.

Of the 1,519 tracks of overflow, 1,298 lay north of y = 80 um and most of them
between x = 20 and 60 um, over and between the SRAMs. The SRAMs cover M1 to M4,
so over them M6 is the only horizontal layer, and it carried the ring pins of
that band at the same spacing as below it, together with the slice's own nets
that cross the SRAMs.

Three changes were tried on the same netlist (sha256 ``31385ea399ce...``), one
at a time, and judged by the trial route:

.. list-table::
   :header-rows: 1

   * - change
     - overflow (tracks)
     - die above 100%
     - setup WNS (ps)
   * - none (run 2)
     - 1,519
     - 2.7%
     - -1.26
   * - ring pin spacing 1.5 times wider over the SRAMs
     - 1,148
     - 2.2%
     -
   * - ring pin spacing 2 times wider over the SRAMs
     - 1,073
     - 1.0%
     -
   * - placement density 0.55 instead of 0.62
     - 1,404
     - 2.7%
     - -3.01
   * - SRAMs against the side edges instead of the centre line
     - 2,510
     - 4.8%
     -

The spacing over the SRAMs is now twice that below them
(``SLICE_SRAM_BAND_PIN_SPACING``). The ring pins then sit 0.192 um apart below
the SRAMs, three M6 tracks, which is the least that keeps a free track between
a data-ring pair and the next group, so the factor can grow no further. The
other two changes made things worse and were dropped.

The netlist changed again before the record run (sha256 ``c477e632db98...``,
20,997 cells). On it the slice is 85.848 x 125.000 um, placement meets setup
(worst slack 28.07 ps, no failing endpoint) and the trial route overflows by
1,449 tracks, 942 of them on M6. The overflow moves by some hundreds of tracks
from one netlist to the next, so it stays the main risk for detailed routing,
as the floorplan chapter foresees. Every overflowing edge still has free raw
tracks. Hold, the clock tree and detailed routing were not run.
