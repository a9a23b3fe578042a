Slice sign-off 1: the routed slice through the whole sign-off
=============================================================

The first whole run took the routed slice of the record flow (22,707 cells
synthesized, 34,818 placed, two SRAMs, 91.320 x 125.000 um). Of the layout's
own checks only timing failed, and only hold in shift mode::

   FAIL  slack  33 of 36 items passed
     fail hold/shift/SS: -0.080326 ns (at least 0), scan_in[5] to
     u_store_path.u_commands.g_entry[4].value[18]$_DFF_P_/SI; 16 of 15074 endpoints miss

The 16 misses were the paths from each ``scan_in`` port to the first flop of
its chain. The flow times the functional constraints with the test inputs
left free, and there ``scan_in`` has no delay at all, so no repair saw these
paths, while the shift constraints give the ports an earliest change of
-40 ps at the mean clock arrival. The flow's constraints now add that earliest
change to the scan ports, and hold repair gives each of the 16 paths its
delay. The next run's timing passed at every corner in both modes.

The same run failed coverage, mutants, power and IR drop because the
workload run of the bench failed its rate, and the gate simulation because an
assertion of the spine fired from random start states. Neither lay in the
layout. Between the runs the bench came to report its rates as notes for the
sign-off's goals, and the assertions came to wait until the reset has been
low for four cycles, so the second run found nothing under the pending rows
written for these checks, and the rows were removed. The record check had no
row yet, and the second run was made with ``--record``.

.. list-table:: Whole runs
   :header-rows: 1

   * - figure
     - run 1
     - run 2
     - run 3
   * - setup slack, worst of all modes and corners (ps)
     - 12.4
     - 29.8
     - 29.8
   * - hold slack, worst (ps)
     - -80.3 (shift, from ``scan_in``)
     - 2.9
     - 2.9
   * - mean clock arrival at the registers, SS, TT and FF (ps)
     - 229.3, 164.5, 129.5
     -
     - 223.3, 160.3, 126.1
   * - clock skew (ps), largest clock-pin slew at TT (ps)
     - 24.3, 42.8
     -
     - 23.5, 48.6
   * - cell area (um²), utilization
     - 5,409.2, 53.9%
     - 5,426.8
     - 5,426.8, 54.0%
   * - power on the workload, typical corner (mW)
     - not run (workload failed)
     - 21.4
     - 21.4, of which the SRAMs 14.8
   * - worst static drop, VDD and VSS, at that power
     - not run (workload failed)
     - 0.35% and 0.62%
     - 0.62% (4.3 mV)
   * - DRC, LVS, routing
     - pass, pass, pass (no violation)
     - pass, pass, pass
     - pass, pass, pass
   * - verdict
     - FAIL
     - FAIL, only on the five pending rows that nothing failed under
     - PASS

Run 3 ran on the layout of run 2 with the pending rows removed, and gave
SIGNOFF PASS with 28 checks passed and frozen, antenna, rebuilt, levels, goals
and faults not applicable. The worst hold slack of 2.9 ps is thin, and the
SRAM paths in it rest on the SRAM's typical view with a 10% derate, so they
are estimates.

A whole run takes 50 to 55 minutes, most of it in the timing checks of the
slow corner, which run on one thread. Between layouts, ``--only slack,electrical``
took 2.6 minutes and passed both.
