Slice route 1: overflow over the SRAMs
======================================

The trial global route of placement run 3 overflowed by 1,449 tracks, 942 of
them on M6. The netlist changed before this work (22,707 cells, 7,408
registers, the command queue 24 deep and the hold on remote elements), and on
it the same floorplan overflowed by 1,324 tracks, all of them judged by the
trial route with the layer adjustment of 0.25 that routing used::

   M4   275547   192379   69.82%   2 /  0 / 225
   M6   188256   139654   74.18%   2 /  0 / 370

The tightest area, from (37.6, 122.0) to (39.9, 124.3) um, asked for 109% of
the capacity that detailed routing can use.

Binned by 10 um, the overflow stood in two columns over the SRAMs, from
y = 80 um to the north edge, 100 to 180 tracks a bin over the skew buffer and
60 to 180 over the store buffer, and nowhere else. Over an SRAM only M5 and M6
are left, so every wire that crosses it horizontally takes M6. The route
guides across the skew buffer's column (x = 32 to 34 um, y = 89 to 122 um)
held 336 nets on M6, 287 of them ring bits whose pins lie beside the SRAMs.
Most of the rest belonged to logic placed behind the SRAM, away from its pins:
the gap of 10.8 um between the two SRAMs could not hold the logic that writes
and reads both, so the landing buffer and the skew buffer's write data spread
to the west of the skew buffer (median neighbour x = 30.3 um against pins at
40.3 um), and every one of those nets crossed the SRAM to reach its pins.

Three changes followed from this, each judged by the same trial route:

* Ring pins are spaced in tracks of their own layer, so that M4, with its
  finer pitch, takes a third more pins per micron than M6, and the spacing
  over the SRAMs is three times that below them. Fewer ring bits then cross
  the SRAMs.
* The SRAMs stand 21.6 um apart, so that the logic at their pins fits
  between them.
* A partial placement blockage (at most 30% full) covers each SRAM's back,
  between the SRAM and the ring band, in the height of the SRAMs. It guides
  global placement only and is taken out before detailed placement, since
  DEF cannot hold a soft partial blockage and the taps lie under it.

A full blockage behind the SRAMs was worse (784 tracks), since the logic it
pushes out crowds the rest. Moving the stop logic of each ring bit into the
ring band with its register was worse too (749 tracks). A lower fill of the
ring bands (0.4 and 0.35 against 0.5) gave 210 and 354 tracks and was
dropped.

The overflow that remained after the clock tree sat at the inner edge of the
west ring band, a track or two over the adjusted capacity at 34 gcell edges.
The router's global route ends once every edge over the adjusted capacity
still has free raw tracks, so these do not fall further by more iterations.
M4 and M6 carry the ring bits as straight wires without bends or vias, so
those two layers keep 0.20 of their capacity back instead of 0.25. The flow
stops at global routing on any edge short of raw tracks, on more than 150
tracks over the adjusted capacity, or on a setup miss of more than 10 ps.

.. list-table:: Trial global route, the same netlist
   :header-rows: 1

   * - floorplan
     - overflow at placement, adjustment 0.25 (tracks)
     - with 0.20 on M4 and M6
     - after the clock tree and repair, in the flow
   * - placement run 3 (pins as there, SRAMs 10.8 um apart)
     - 1,324
     - 237
     -
   * - pins counted in tracks, three times as sparse over the SRAMs
     - 984
     - 83
     -
   * - and SRAMs 21.6 um apart
     - 784
     - 47
     - 282
   * - and the partial blockage behind the SRAMs
     -
     -
     - 146
   * - and hold cells instead of buffers (run cts-1)
     -
     -
     - 58
   * - record run, with the pin columns kept free of M5 (run route-2)
     -
     -
     - 76

The overflow moves by 50 to 150 tracks between runs that differ only in
small ways (the spacing factor 2, 2.5 and 3 over the SRAMs gave 41, 163 and
58 tracks after the clock tree), so no figure below 150 tracks says more than
that the SRAMs are clear. Detailed routing of the record run ended with no
violation, which is the test that counts.

Not done here: a second placement seed for any of these figures, and
density fill of the metal layers, which the flow does not add.
