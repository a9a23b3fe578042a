Exact range bound: RTL, bench, top layout and sign-off
======================================================

The range stage bounded an operation by ``|stride| << k``, ``k`` the number
of bits of ``last_index``, and the hazard table compares ranges inclusively.
For 80 or 128 elements at stride 8 the range covered 129 words, and 1,025
words for 1,024 elements, so it reached into the next strip of a vector at
contiguous addresses. Each store strip then waited for the store before it
to be acknowledged, and each load strip for the store ahead of it. The
workload run's rate streams stood 16 KB apart and never met in the hazard
check, so its figures did not show it.

Fix
---

The operation queue forms the far end of the range, the word of the last
element, ``base + stride * last_index`` with a signed stride, in one 41-bit
sum from the offer register, and keeps it in each of its four entries in
place of the bound's exponent (commit ``a1f5a10``). The range stage selects
``low`` and ``high`` from the base and the far end by the sign of the
stride, and a far end outside the word address space still makes the range
the whole space. The sum lies between the offer register and the range
register on the bypass path, and between the offer register and the entries
otherwise; no stage was added.

.. list-table:: Synthesis of the top, slice as a black box
   :header-rows: 1

   * - RTL
     - cells
     - registers
     - area (um2)
     - layout estimate
   * - shift bound (commit ``4614047``)
     - 13,021
     - 3,643
     - 1,956.1
     - met, 1 ps to spare
   * - product after the queue head (trial)
     - 13,423
     - 3,627
     - 2,004.2
     - met, 1 ps to spare
   * - far end from the offer register (taken)
     - 13,544
     - 3,791
     - 2,054.9
     - missed by 0 ps

The trial formed the product in the range stage after the head's
multiplexer, where the head select's fan-out comes first; both versions have
the same latest path by synthesis's own timing (-32.0 and -33.5 ps before
layout, -28.7 ps for the shift bound). The taken version keeps the queued
entries' paths short and leaves only the bypass through the sum.

Bench
-----

The ordering run now ends with four streams of contiguous strips, every lane
and bank ready and the store buffers full: 24 stores of 80 elements, 12 of
128, 3 of 1,024, and ``y = a * x + y`` in 12 strips of 80. A stream fails on
any cycle without an issue between its first group and its last, on a rate
other than 8, or on a wait event (commit ``ec3f64e``). The workload run's
load and store figures are now the lowest over streams of their kind: the
streams 16 KB apart, and contiguous strips of 80 and 1,024 elements of loads
alone, stores alone and the strip loop, which counts in both figures.

.. list-table:: Rates, elements per cycle
   :header-rows: 1

   * - stream
     - shift bound (bench of ``ec3f64e``)
     - exact bound
   * - 24 contiguous stores of 80
     - 2.230, 621 idle cycles
     - 8.000, none
   * - 12 contiguous stores of 128
     - 3.141, 297 idle cycles
     - 8.000, none
   * - 3 contiguous stores of 1,024
     - 7.014, 54 idle cycles
     - 8.000, none
   * - strip loop, 12 strips of 80
     - 5.265, 187 idle cycles
     - 8.000, none
   * - workload figure, loads
     - 5.265
     - 8.000
   * - workload figure, stores
     - 2.302
     - 8.000

On the shift bound the ordering run fails with four errors::

   BENCH ERROR [ordering] cycle 10122: 24 contiguous stores of 80 elements: 2.230 elements per cycle, 621 cycles without an issue between the first group and the last, not 8 without a gap
   BENCH FAIL [ordering] 4 errors

The sign-off allows twelve bench runs and has twelve, so the strips are a
part of the ordering run rather than a run of their own. The workload run
grew from 5,053 to 9,108 cycles and the ordering run from 8,884 to 11,862.
In the strip loop each store's bank writes wait about 15 cycles in the bank
queues behind the next strip's reads; issue keeps eight elements a cycle.

Top layout
----------

The spine's cells grew by 63 um2 and the spine by 1.9 um, to 40.932 um at
40%, and the die to 1,041.444 x 146.288 um. Global routing of the top ended
with one gcell edge one track over capacity, beside the middle strap pair of
the spine, where the data-ring wires from slice 3 to the east spine stop
cross the hazard table on M4 and M6::

   violation type: Horizontal congestion
     srcs: net:_03274_ ... net:_05106_ ... net:clknet_0__17727_
     comment: capacity:23 usage:18 congestion:1
     bbox = (515.8500, 74.6700) - (516.4200, 75.2400) on Layer -

The stacks from the rails to a spine strap take M4 and M6 tracks at every
rail. Every trial below ran placement to global route at 4 threads.

.. list-table:: Global route of the top
   :header-rows: 1

   * - trial
     - edges over
     - tightest area
     - setup, hold at global route
   * - density 0.60, as committed before
     - 1, at x = 515.9 um
     - 99%
     - +24.6, +7.4 ps
   * - density 0.55
     - 1, at x = 515.3 um
     - 103%
     - +25.4, +6.3 ps
   * - density 0.50
     - none
     - 91%
     - -5.1, -2.2 ps
   * - product after the queue head, 0.60
     - 1 after the first route, at x = 515.3 um
     - 98%
     - +26.2, +5.3 ps
   * - rail stacks one cut wide
     - 1, at x = 515.9 um
     - 101%
     - +36.6, +5.9 ps
   * - no cells under the spine straps, 0.3 um clearance (taken)
     - none
     - 93%
     - +28.9, +6.2 ps

The trials are the rows top-exact-range-d60, -d55, -d50, -v1 and -c1 of
the run table. A partial blockage of 30% under the straps stopped detailed placement,
which takes the fixed taps under it for a fault. The taken fix is a soft
placement blockage over each spine strap pair and 0.3 um on either side
(``TOP_SPINE_STRAP_CLEARANCE``), which keeps global placement's cells out
from under the straps (commit ``f867cd8``). The supply sources regenerated
from the wider die's DEF (``make top-bumps``) give 126 bumps, 230 VDD and
236 VSS points (123, 230 and 224 before).

The routed top after its ECO (run top-exact-range), by the router's
extraction::

   eco: worst slack max 20.87
   eco: worst slack min -0.10

and by the sign-off's slack group alone (``--only slack``): setup +31.7 ps,
hold +4.0 ps. The slice is unchanged: its layout, rebuilt from the committed
flow on a new machine, repeats slice-threshold-hold (75 threshold swaps,
router setup -0.71 ps and hold +5.43 ps).

.. image:: images/pulpit_vlsu_exact_range_routed.png
   :alt: Routed top of run top-exact-range: slices 0 to 3, the spine, slices 4 to 7

Sign-off
--------

Whole runs of both levels, one at a time, with ``--record``, on the
layouts above and the RTL and bench of commit ``ec3f64e`` (runs
exact-range-slice, 17:44 to 18:41, and exact-range-top, 18:42 to 19:06).
They renewed ``runs/signoff.csv`` (commit ``2a8174c``): the slice's power on
the new workload is 22.66 mW against 23.68, and the bench takes 9,108
cycles against 5,053, figures that moved by more than the record's 2%::

   SIGNOFF PASS vlsu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN pulpit_vlsu (not signed off): 27 passed; open: electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 2840 ports meet logic with no buffer or pad between [open: tool: ...]
   OPEN  goals        4 of 5 items passed
           fail die_area_um2: 1.5235e+05 (at most 1.17e+05)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - exact range
   * - top setup at SS, hold at FF
     - +33.6, +6.2 ps
     - +31.7, +4.0 ps
   * - top IR drop, VDD and VSS
     - 1.25%, 1.10%
     - 1.12%, 1.04%
   * - top power (each slice at its own run's)
     - 193.5 mW
     - 185.2 mW
   * - slice power, IR drop VDD and VSS
     - 23.68 mW, 0.76%, 0.63%
     - 22.66 mW, 0.75%, 0.61%
   * - top synthesized cells (sign-off count)
     - 13,013
     - 13,536
   * - die
     - 152,075 um2
     - 152,350 um2
   * - mutants, top (all, control)
     - 28 of 30, 16 of 20
     - 29 of 30, 18 of 20
   * - coverage, top (lines, branches)
     - 99.8%, 99.7%
     - 99.8%, 99.7%

The top's rtl check notes that 187 of 28,019 compare points, in the queue
entries that hold the far end, rest on 20,000 random cycles and not on a
proof. ``make equiv-operation-queue`` proves a synthesis of the operation
queue alone equal to its RTL (EQUIVALENT, exit 0), and finds a copy whose
far end is a difference unequal, as it must (commit ``5b7fae8``).

One ``make signoff`` of commit ``2a8174c`` from a clean clone into an empty
build folder (run exact-range-signoff, 19:10 to 21:06 for its layouts and
two sign-off runs) made the same DEF files as the runs above, checksum for
checksum (slice ``b39b2d457977ca5b``, top ``437e38ef7bc9f36c``; the GDS files
differ only in their dates), and gave::

   SIGNOFF PASS vlsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN pulpit_vlsu (not signed off): 28 passed; open: electrical, goals; not applicable: frozen, antenna, rebuilt, faults

with the record check passing at both levels. Its own scripts were stopped
after they had started, since the same scripts were already running on the
same layouts (run exact-range-own) and the two together would not have
ended within the session.

Own scripts
-----------

``make own-checks`` on the sign-off runs above (run exact-range-own)::

   PASS flat timing: worst setup 19.99 ps, worst hold 6.29 ps
   FAIL slice clock pin latency 148.7 to 156.5 ps, budget 110 to 150 ps at FF
   FAIL ring stop u_spine_east on leg u_slice_4 dring_outward_in from -35.4 to -1.3 ps of the mean of its slice registers, window 40 ps at SS
   FAIL ring stop u_spine_east on leg u_slice_3 dring_inward_out from -40.9 to -2.2 ps of the mean of its slice registers, window 40 ps at FF
   PASS static IR drop at the slice pins: 1.12% of 0.70 V on VDD at u_slice_7, limit 1.2%
   budget check, four-state check and scan shift: no result kept; the session ended during the budget check (results below, run exact-range-rebuild)

Flat timing meets every path and ring hop in both modes (shift setup
+252.0 ps, hold at FF +6.29 ps). The IR drop at the slice pins now meets the
plan's 1.2% (1.25% in release 1.0): the slices draw 22.66 mW each on the new
workload, and the wider die has three more supply bumps. The clock script
finds the ring-stop legs further from their window than in release 1.0:
five of eight legs at SS and all eight at FF, by up to 15.4 and 20.9 ps
(release 1.0: none at SS, five by up to 4.2 ps at FF), and the slice clock
pins at FF 148.7 to 156.5 ps (152.5 to 157.9). The spine is 1.9 um wider and
its cells keep out from under the straps; the legs' balance was not tried
again on it.

Rebuild on another machine
--------------------------

Run exact-range-rebuild: one ``make signoff`` of commit ``55d1436`` from an
empty build folder on a new machine, 4 threads (21:55 to 01:21 UTC; layouts
and the slice's sign-off by 22:53, the top's by 23:22, then the own
scripts). Its DEF files are the same as those of the runs above, checksum
for checksum (slice ``b39b2d457977ca5b``, top ``437e38ef7bc9f36c``), and its
verdicts and figures are the same::

   SIGNOFF PASS vlsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN pulpit_vlsu (not signed off): 28 passed; open: electrical, goals; not applicable: frozen, antenna, rebuilt, faults

Its own scripts ended with ``own-checks: 3 passed, 2 failed`` (the targets
script and the budget check), and ``make signoff`` therefore with an error.
The port-buffer check, whose row is marked as a fault of the check, was
tried again with the same command and failed on the same 2,840 ports.
Flat timing (setup +19.99 ps, hold +6.29 ps), the targets script (the same
clock-tree failures, 13 ring-stop lines) and the IR drop at the slice pins
(1.12%) repeat the figures of run exact-range-own. The rest::

   XCHECK 6 operations sent, 6 completed, 125 load and 1108 store elements at the lanes
   XCHECK PASS
   SCAN 205 chains, 86623 flops
   SCAN PASS
   FAIL func SS rst_n, late: 3 pins in 3 copies, worst -152.9 ps at u_slice_7/rst_n
   FAIL func SS dring_inward_out (near), early: 1493 pins in 2 copies, worst -36.4 ps at u_slice_3/dring_inward_out[35]
   FAIL func SS aring_inward_out (near), early: 4 pins in 1 copies, worst -5.0 ps at u_slice_3/aring_inward_out[48]
   FAIL func FF dring_inward_out (near), early: 4 pins in 1 copies, worst -1.8 ps at u_slice_3/dring_inward_out[693]
   FAIL func FF lane_ inputs, early: 53 pins in 1 copies, worst -1.0 ps at u_slice_3/lane_store_data[53]
   FAIL func FF bank_ inputs, early: 43 pins in 1 copies, worst -0.8 ps at u_slice_3/bank_rsp_data[10]
   FAIL shift SS scan_in, late: 29 pins in 8 copies, worst -12.5 ps at u_slice_1/scan_in[22]
   FAIL shift FF scan_in, early: 83 pins in 6 copies, worst -6.1 ps at u_slice_3/scan_in[5]
   FAIL slice pin budgets: worst margin -152.9 ps

(shift mode repeats the func misses; ``make budget-check``). Against release
1.0 (run release-1.0-own-rest), ``rst_n`` misses at three slices instead of
six and by 152.9 ps instead of 242.7, and the near ring edges by 36.4 and
5.0 ps instead of 47.8 and 21.4; ``scan_in`` misses by 12.5 ps (10.5). New
are the lane and bank inputs of slice 3 at FF, up to 1.0 ps early, where
release 1.0 met every lane and bank pin by 7.6 ps or more. Slice 3's clock
pin arrives latest at FF (164.3 ps, against 156.1 to 162.9 ps at the
others), which would explain why its inputs alone arrive early; this was not
traced further. Flat timing meets every path of the block. These misses stand in ``signoff/pending`` (budget_check).

Not run
-------

* ``make views`` and the release bars (``--release``) on these layouts.
* The own scripts of run exact-range-signoff (stopped, see above).
* A proof of the top's flat netlist for the far end; the queue's proof
  covers a synthesis of the unit alone.
* A rebalance of the spine's ring-stop branches on the wider spine.
