Clock checks: the budget at the slice clock pin and the ring-stop registers
===========================================================================

The clock script held the eight slice clock pins and the spine's ring-stop
leaves to one 15 ps window and failed there (57.5 ps at SS and 36.2 ps at FF
in ``own-checks-2``). That window was the plan's error. A ring-stop register
exchanges data with registers of slice 3 or 4, which lie a slice tree behind
the slice clock pin, so it belongs in the 40 ps window that the ring budgets
assume for those registers, not in the window of the pins. The layout already
balances the ring stops to the slices' registers.

The script now checks three things besides the flat insertion delay and skew.
The eight slice clock pins must lie within the new budget of 180 to 220 ps at
SS and 110 to 150 ps at FF and within 15 ps of each other. Each ring-stop
register must lie within 20 ps of the mean flat arrival of its partners, the
slice registers at the other end of its hops, which the script finds bit by
bit in the timing graph through the near-edge pins of slices 3 and 4. With
both corners the clock-tree target also writes the hand-off report of skew and
insertion delay by slice and spine (``build/scripts/reports/clock_tree.txt``).

The script was run on the layouts that the whole sign-off runs judged, the top
of ``top-outline-2-signoff-2`` and the slice of ``slice-tall-signoff-1``, from
their netlists and parasitics under ``build/signoff/pulpit_vlsu`` and
``build/signoff/vlsu_slice``, with two threads::

   make clock-tree SCRIPTS_OUT=build/clock_checks/final/run \
     SCRIPTS_STA="sta -no_init -no_splash -threads 2 -exit"

Results
-------

The slice clock pins meet the budget, and the ring-stop registers miss their
window on the early side at both corners::

   PASS slice clock pins within 5.4 ps, window 15 ps at SS
   PASS slice clock pin latency 183.9 to 189.3 ps, budget 180 to 220 ps at SS
   FAIL ring stop u_spine_east on leg u_slice_4 dring_outward_in from -33.5 to -12.1 ps of the mean of its slice registers, window 40 ps at SS
   PASS slice clock pins within 5.6 ps, window 15 ps at FF
   PASS slice clock pin latency 128.8 to 134.4 ps, budget 110 to 150 ps at FF
   FAIL ring stop u_spine_west on leg u_slice_4 dring_inward_out from -26.9 to -5.2 ps of the mean of its slice registers, window 40 ps at FF

.. list-table::
   :header-rows: 1

   * - check
     - ``own-checks-2``
     - ``clock-checks``
   * - slice clock pins, SS
     - 183.9 to 189.3 ps, window with the ring-stop leaves 57.5 ps, fail
     - 183.9 to 189.3 ps (5.4 ps), in 180 to 220 ps, pass
   * - slice clock pins, FF
     - 128.8 to 134.4 ps, window with the ring-stop leaves 36.2 ps, fail
     - 128.8 to 134.4 ps (5.6 ps), in 110 to 150 ps, pass
   * - ring-stop registers against their partners, SS
     - not checked
     - -33.5 to +3.3 ps, five of eight legs fail
   * - ring-stop registers against their partners, FF
     - not checked
     - -26.9 to -2.7 ps, all eight legs fail
   * - insertion delay, flat, SS and FF
     - 423.4 ps, 262.0 ps
     - 423.4 ps, 262.0 ps
   * - skew, flat, SS and FF
     - 76.4 ps, 53.9 ps
     - 76.4 ps, 53.9 ps

All 1,954 ring-stop registers lie on at least one leg. They arrive at 364.5 to
389.6 ps at SS and 227.9 to 241.9 ps at FF, against a mean of 391.3 ps and
249.6 ps over the registers of slices 3 and 4, while the means of their
partners lie within 6.4 ps of those figures. The flow balances the ring-stop
branches on its own extraction, by which they arrived 8.5 ps after the slices'
registers at SS and 2.5 ps before them at FF. The difference between the two
readings was not traced to its cause. The spread within each stop is at most
23.3 ps, so it fits the window. Delaying the west ring-stop branch by about
14 ps and the east one by about 17 ps at SS would bring every leg inside it at
both corners. That is a change to the top's layout, which this run did not
make, so the miss stays listed under ``slice_clock_window`` in
``signoff/pending`` with the new figures. Flat timing meets every hop
(``own-checks-2``).

The report gives the block's insertion delay at its ``clk`` pin, at SS and
then at FF::

   partition  clock pin   sinks  earliest    mean  latest    skew   held
   block              -   62578     346.9   389.9   423.4    76.4    312
   block              -   62578     208.1   247.0   262.0    53.9    312

The earliest figure is an early arrival and the mean and latest are late
arrivals. With the derates taken off they still differ by the libraries'
ranges of pin capacitance, by 17.6 ps at the earliest sink at SS
(``u_spine_west.status[0]``, 346.9 and 364.5 ps). The ring-stop check compares
late arrivals on both sides. In every slice, 39 payload registers of the
address stop sit behind clock gates that constants hold shut in ``func``. They
receive no clock edge there and are counted in the report, not checked.

Fault runs
----------

Each check was seen to fail on a copy of the top's SS parasitics with one net
made heavier, timed at SS alone:

.. list-table::
   :header-rows: 1

   * - target
     - broken net
     - line printed
   * - ``fault-clock-tree``
     - leaf wire to slices 4 and 5, 50 times the capacitance
     - ``FAIL slice clock pins within 332.2 ps, window 15 ps at SS``
   * - ``fault-clock-latency``
     - the root's wire, 3 times the capacitance
     - ``FAIL slice clock pin latency 272.7 to 281.1 ps, budget 180 to 220 ps at SS``
   * - ``fault-ring-stops``
     - leaf wire of ``u_spine_east.status[0]``, 50 times the capacitance
     - ``FAIL ring stop u_spine_east on leg u_slice_4 aring_inward_out from -19.4 to +63.5 ps ...``

With the root's wire broken the pins stay within 8.3 ps of each other, so the
range alone fails among the pin checks. The leg of the last fault passes on
the unbroken layout (-19.4 to -13.5 ps), so its failure comes from the broken
wire alone. The three fault runs were made with the same command and output
folder as the run above.

Not run or not checked
----------------------

TT was not checked, and the ring-stop partners were found in ``func`` only.
The other fault runs of ``make targets-faults`` were not repeated, since their
scripts did not change. The rows of the run table are for layout runs, and
this run changed no layout.
