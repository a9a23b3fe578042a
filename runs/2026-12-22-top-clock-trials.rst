Top clock: the slice pin latency and the ring-stop window
=========================================================

The clock script (``make clock-tree``) failed on the layouts of
top-hold-branch-signoff on two budgets: the slice clock pins arrived at up to
221.0 ps at SS and 162.0 ps at FF against 180 to 220 and 110 to 150 ps, and
the spine's ring-stop registers missed the 40 ps window of the slice
registers they exchange data with on five legs at SS and six at FF. This
record reads both on the top rebuilt on the slice of slice-threshold-hold and
on two trials of the trunk. Every top was built by the committed flow from
placement through the ECO (4 threads, a build folder each) on that slice's
views, its slack group was run alone (``--only slack``), and the clock
script then read the sign-off's parasitics of both levels. None of the
trials is committed.

Measured figures
----------------

.. list-table::
   :header-rows: 1

   * - run
     - trunk
     - slice pins, SS
     - slice pins, FF
     - ring-stop legs, SS
     - ring-stop legs, FF
     - hold, slack group
   * - top-threshold-hold
     - as committed (LVT, no repeater)
     - 210.9 to 215.9 ps, pass
     - 152.5 to 157.9 ps, fail
     - -12.7 to +13.7 ps, 8 of 8 pass
     - -24.2 to +0.1 ps, 3 of 8 pass
     - +6.2 ps
   * - top-trunk-repeater
     - a repeater (BUFx16f, LVT) in the channel of the near pair on each
       root wire
     - 212.4 to 222.0 ps, fail
     - 149.4 to 158.3 ps, fail
     - up to +24.4 ps, 5 of 8 pass
     - down to -24.9 ps, 6 of 8 pass
     - +9.0 ps
   * - top-trunk-slvt
     - every trunk buffer of the SLVT threshold
     - 182.2 to 193.5 ps, pass
     - 141.5 to 151.7 ps, fail
     - down to -33.9 ps, 1 of 8 pass
     - down to -38.2 ps, 0 of 8 pass
     - +0.8 ps

Insertion delay (at most 506.0 ps at SS) and skew (at most 79.7 ps at FF)
pass in all three, and the slice pins stay within 11.4 ps of each other.

Reading
-------

The root's wire to each first branch is 268.6 um long since the slices grew
to 121.56 um, against 191 um when the trunk was sized. Its delay is the
same at both corners, so the slice pins' latency falls less from SS to FF
(about 0.73) than the budget's range assumes (0.65). A repeater on that wire
read 6 ps earlier at FF in the flow's own extraction, but the clock script on
the sign-off's parasitics read the pins 1.5 to 6.1 ps later at SS, and about
as late at FF, and the spread of the slice pins grew from 5.0 to 9.6 ps at
SS, so it is not taken. A trunk of the SLVT
threshold meets the pin budget at SS and misses it at FF by 1.7 ps.

The flow balances the ring-stop branches against the mean of all the slice's
registers by its timing view (slice pin plus the view's insertion delay).
The clock script holds each ring-stop register to the registers of its leg
in the slice, which on these layouts arrive about 23 ps after that mean at SS
and 13 ps after it at FF. The flow's own report on top-threshold-hold puts the
ring stops +22.8 ps after the slices' mean at SS and +0.9 ps at FF, which the
script reads as legs centred at SS and up to 24.2 ps early at FF. The
ring-stop branches are delay cells and a tree of the spine, whose delay falls
more from SS to FF than the slice's wires and tree, so one balance cannot
centre the legs at both corners; a balance against the leg registers would
leave about 12 ps between the corners, which the legs' own spread of about
25 ps does not leave room for.

Both clock budgets stay open (row ``slice_clock_window``). A fix needs a
delay on the ring-stop and spine branches that scales between corners as
the slices' trunk wire does, and a balance target that the slice reports for
its leg registers.

Not checked
-----------

No whole sign-off, flat timing or other own script was run on these three
tops.
