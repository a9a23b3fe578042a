Slice placement 2: ring registers along their input edges
=========================================================

The 925 registers of the outward legs (760 data-ring and 165 address-ring
bits) were given an inclusive region along the near edge, and the 812 of the
inward legs (760 and 52) one along the far edge. Each band is as wide as the
registers' area at half fill, 5.454 and 4.806 um. The netlist (sha256
``31385ea399ce...``) and every other setting are those of run 1, which was
rerun on it for this comparison.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - outward data-ring registers, median x (um)
     - 75.9
     - 3.1
   * - inward data-ring registers, median x (um)
     - 29.4
     - 80.8
   * - setup WNS (ps)
     - 0.00 (worst slack 24.44)
     - -1.26
   * - setup TNS (ps)
     - 0.00
     - -1.26
   * - hold WNS, before hold repair (ps)
     - -47.35
     - -47.35
   * - cells, taps left out
     - 26,670
     - 26,801
   * - cell area (um²)
     - 4,625.1
     - 4,628.5
   * - utilization, cells, taps and SRAMs over the core
     - 50.4%
     - 50.5%
   * - LVT and SLVT share of cells
     - 19.7% and 6.0%
     - 32.0% and 7.0%

One endpoint misses, by 1.3 ps, against a target of -47 ps at this stage::

   -1.26  aring_outward_in[1]  u_bank_queue.count[4]$_DFF_P_/D
    6.93  aring_outward_in[1]  u_bank_queue.g_entry[16].value[37]$_DFF_P_/D
   11.82  u_bank_port.response_code[12]$_DFF_P_/QN  u_outward_stop.g_slot[1].payload[81]$_DFF_P_/D

The forty worst paths all start at ``aring_outward_in[1]``, the kind bit of
the first address-ring slot, and end in the bank queue's count and entries.
The path spends 355 ps in the input budget and 411 ps in 14 gates (the choice
of the own slot, the push decision and the count's carry chain), against 50 ps
of wire where 20 ps would do. Its cause is RTL depth behind a ring input, now
that the register of that bit stands at the pin. Placement can win the 30 ps
of wire, and timing repair after the clock tree is expected to close it. The
next failure class would be SEC-DED correction into the outward ring register
(12 ps of slack).

The floorplan check passed (utilization 50.5%, 16 chains, longest 429 flops),
its fault run failed as it must, and the early sign-off run on the placed DEF
passed lock, placement (taps), exceptions, constrained and sdc (SIGNOFF
PARTIAL, the best that an early run gives). Not checked:
hold, clock tree, global routing and congestion, and timing into and out of
the SRAMs, whose view is typical only, so those figures are estimates.
