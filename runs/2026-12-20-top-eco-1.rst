Top ECO 1: the last setup and hold misses on the routed top
===========================================================

The routed top on the slice's routed views passed the electrical check and
missed slack by little (sign-off's ``--only slack,electrical``)::

   fail setup/func/SS: -0.020235 ns, u_issue_control.store$_SDFF_PP0_/QN to
        u_spine_east.g_aring[0].payload[35]$_DFF_P_/D; 8 of 22227 endpoints miss
   fail hold/func/SS: -0.000698 ns, u_spine_east.g_aring[0].payload[12]$_DFF_P_/QN to
        u_issue_control.bank_count[4][1]$_SDFF_PP0_/SI; 1 of 22223 endpoints miss
   fail hold/shift/SS: -0.00778 ns, scan_in[134] to u_hazard_table.g_entry[2].low[20]$_DFF_P_/SI
   fail hold/shift/TT: -0.001632 ns, scan_in[134] to the same pin

The setup misses are the issue control's slot payload into the address-ring
registers of the spine stops, the logic-deep paths that placement already
showed with 31 ps to spare, now behind a clock tree and extracted wires.
The hold misses are shift paths into SI pins, at SS.

The ECO stage (``eco-top``) reads the routed database that the final stage
keeps, extracts it, and repairs setup with 5 ps and hold with 3 ps in hand,
sizing only, with no pin swaps, copies or changes of the clock tree. The
cells that stood keep their places; the new and resized ones are placed
around them, and only the nets that they touch are routed again.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS, all modes and corners (ps)
     - -20.2 (8 endpoints)
     - +7.7
   * - hold WNS, all modes and corners (ps)
     - -7.8 (4 endpoints)
     - +6.8
   * - cells resized, hold buffers added
     -
     - 52, 408
   * - nets routed again, routing violations
     -
     - 97, 0
   * - hold buffers, share of the top's cell area
     - 2,629, 6.6%
     - 3,037, 7.4%

The repair took its own extraction as worst at -40.1 ps for setup, against
sign-off's -20.2 ps, so it did more than sign-off asks. The GDS was merged
again after the ECO, with the slice's GDS.
