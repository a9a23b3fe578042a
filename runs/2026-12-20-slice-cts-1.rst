Slice clock tree 1: latency, SRAM clock pins and hold cells
===========================================================

The slice's tree must reach every flop and SRAM clock pin about 230 ps after
the slice clock pin, within 40 ps, with at most 60 ps of clock-pin slew at the
typical corner. The tree was built on the same placement with three buffer
sets, clock wires estimated on M5, skew bounded at 30 ps and 60 ps of slew at
the slow corner:

.. list-table:: Tree at the slow corner, placement parasitics
   :header-rows: 1

   * - buffers
     - latency (ps)
     - skew (ps)
     - tree cells
   * - RVT
     - 293.9 to 316.4
     - 22.6
     - 687
   * - LVT
     - 242.1 to 259.9
     - 17.8
     - 804
   * - SLVT
     - 189.7 to 210.0
     - 20.4
     - 392

The LVT set is nearest the budget and is used. The SRAM clock pins are taken
off the clock net before the tree is built, since the tree builder would give
them a tree of their own, and are then hung on the register tree: each pin
gets a buffer beside it, fed by the net that feeds the nearest leaf buffer or
by the one a level above, whichever brings the pin nearest to 10 ps ahead of
the registers' mean. Fed from the leaf level alone, even the largest buffer
left the pins 16.5 to 26.5 ps late; with the level above as a choice they
land within 4 ps of the aim.

Hold repair at SS and FF first took 5,127 buffers (BUFx2 and BUFx4,
420 um², 7.0% of the cell area). Their loads, by the start of each path:

* shift paths from a flop's QN to the next flop's SI, 1,490;
* inputs with a budget of -40 ps or 0 ps at the mean clock arrival:
  ``lane_store_data`` 512, ``bank_rsp_data`` 458, ``aring_outward_in`` 422;
* SRAM data and address inputs, which ask 50 ps of hold, about 1,000.

These are paths that need a fixed delay, not drive, so the kit's hold cells
(HB1 to HB4), which the platform bars with all cells of fractional drive, are
freed for the slice. The same repair then took 3,227 cells and 208 um² (3.9%).

.. list-table:: Record run, extracted parasitics, one corner a session
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - latency from the slice clock pin (ps)
     - 232.5 to 258.5, mean 245.3
     - 166.1 to 187.4, mean 175.1
     - 128.7 to 148.6, mean 136.9
   * - window, flops and SRAM pins (ps)
     - 25.9
     - 21.3
     - 19.9
   * - SRAM clock pins (ps)
     - 231.4 to 240.0
     - 166.9 to 174.5
     - 131.9 to 138.7
   * - largest clock-pin slew (ps)
     - 66.1
     - 48.9
     - 43.5
   * - worst hold slack (ps)
     - 13.95
     - 6.71
     - 2.91

These figures come from the router's own extraction. The sign-off command,
with its own, puts the mean arrival on the same layout at 223.3 ps at SS,
160.3 ps at TT and 126.1 ps at FF, the skew at 23.5 ps and the largest
clock-pin slew at 48.6 ps at TT, so the tree meets the budget of 230 ps by
that measure and lies 15 ps over it by the router's. Taller buffers of SLVT at the upper levels of the tree brought the
router's mean to 226 ps, but opened the window at SS to 39.9 ps, and a
tighter skew limit at the build (20 ps) gave no smaller window after routing
(31.6 ps), so neither was kept. Hold cells end at 4,626 (293.5 um², 5.4% of
5,426.8 um² of cells), after global routing and the ECO stage added theirs.

Not checked here: the tree's latency against the top's trunk, which only the
flat timing of both levels shows.
