Top sign-off 1: logic, timing, layout and LVS of the routed top
===============================================================

The routed top after its ECO stage, on the slice's routed views and GDS, was
run through the sign-off command's logic, timing, layout, LVS and project
checks (the function group and DRC were left for the whole run). Its first
attempts showed four faults of the layout scripts, each fixed and run
again.

Ports and their nets
--------------------

The netlist written from the routed top had 1,518 combinational loops and
2,852 nets with drivers that could fight, all through the port buffers::

   fail loop: 1518 combinational loops ... (_27214_, hold1710, hold3001)
   fail drivers: 2852 nets with drivers that can fight ... bank_req_addr[0]

The port buffer script had moved each port to a new net and left the cells
on the net that bore the port's name, which a netlist writer takes for the
port itself: an output port then drove its own buffer's input. Each port now
keeps the net of its own name and the cells move to a new net behind the
buffer. Equivalence with the synthesized netlist and with the RTL passed
afterwards.

Turns and parasitics
--------------------

The 1,520 drawn ring turns had no parasitics (``fail SS: 1520 of 36725 loaded
nets have no or partial parasitics``), since special wires are not
extracted. They stay special while the router runs and become plain wires
of the same shape before the final report.

Crossings and unread inputs
---------------------------

The configuration named the raw resets once more for the ``shift`` mode,
which the crossing search does not cover, so that entry matched nothing and
was removed. The 33 inputs that the interface ignores (``reg_wdata`` bits
1 to 3 and 8 to 31, bits 2:0 of ``seq_base`` and ``seq_stride``) are listed
as unread, with that reason.

Power and drop
--------------

Each slice counts with the power of its own run, 21.43 mW (14.76 mW of it in
its two SRAMs), so the analysed total was 176.80 mW: 5.37 mW of the spine's
own cells and 171.43 mW for the eight slices, which is 8 x 21.43 mW. The
drop on VDD was 2.08% (14.5 mV) at a port buffer in the row between the
south edge rows and slice 1, whose upper rail reached the grid through no
via stack; elsewhere it stayed under 1.0%:

.. list-table:: Worst static drop by region, VDD and VSS
   :header-rows: 1

   * - region
     - VDD
     - VSS
   * - slice M6 pins (limit 1.2%)
     - 0.80%
     - 0.97%
   * - south edge rows
     - 2.08%
     - 0.53%
   * - north edge rows
     - 0.49%
     - 0.41%
   * - spine
     - 0.28%
     - 0.31%

That row is no longer made. A later run on the same layout, made while the
slice's report was being written again, counted the slices at 0 W and read
0.40%: the top's drop is only judged with the slice's whole run in place.

.. list-table:: Checks, before and after the fixes
   :header-rows: 1

   * - check
     - first run
     - after
   * - structure
     - 1,518 loops, 46 unread inputs, 1,347 undriven pins, 2,852 fighting drivers
     - 33 unread inputs, then listed
   * - equiv, rtl
     - 1,390 outputs differ
     - pass
   * - parasitics
     - 1,520 nets without
     - pass
   * - crossings
     - shift entry matched nothing
     - pass
   * - power, ir
     - bench did not build
     - 176.80 mW, 2.08%, then the row removed
   * - slack (setup, hold)
     - pass
     - pass, +18.6 and +6.2 ps
   * - levels
     - the slice's whole run said FAIL
     - pass, once the slice's whole run passed on the same GDS

Whole run
---------

The whole run (``--record``), after the slice's own whole run had passed on
the GDS that the top merges, gave 27 checks passed, DRC failed and the
goals open::

   FAIL  drc   fail rule/V6.S.1-2-3: 30209 of 'Min. spacing between V6 : 45nm'
               at (401.39, 24.84) in pulpit_vlsu ... (in the grid's via arrays,
               give add_pdn_connect a wider -cut_pitch)
   PASS  levels
   OPEN  goals  bench_load_elements_per_cycle 7.374, bench_store_elements_per_cycle 7.894
   SIGNOFF FAIL pulpit_vlsu (not signed off): 27 passed; failed: drc; open: goals

The markers stand in the stacks from the rails up to the M7 straps, whose
V6 arrays kept the grid generator's own pitch (34 nm between cuts). The
stacks now take the same 80 nm cut pitch as the other connections to M7.
In that run every slice drew its own run's 21.43 mW, and the analysed total
was the spine's 5.45 mW plus eight times that, 176.88 mW. The worst drop
was 0.97% on VSS and 0.80% on VDD, both at slice pins (limit 1.5%, and 1.2%
at the slice pins); the edge rows stayed under 0.53%. Setup and hold slack
were +11.5 and +3.3 ps, the load latency 24 cycles and the credit return 6. The goals are the rate figures
of the bench's workload, which the project's pending list already carries.

With that pitch the whole run (``--record``, 25 minutes) gave::

   PASS  drc     3 of 3 items passed
   PASS  levels  1 of 1 items passed
   OPEN  goals   2 of 4 items passed
   SIGNOFF OPEN pulpit_vlsu (not signed off): 28 passed; open: goals

.. list-table:: Main figures of the whole run
   :header-rows: 1

   * - figure
     - value
   * - setup and hold slack, all modes and corners
     - +25.4 and +6.6 ps
   * - power, spine's cells and eight slices
     - 5.43 + 8 x 21.43 = 176.85 mW
   * - worst static drop, VSS and VDD
     - 0.97% and 0.80%, at slice pins
   * - cell area outside the slices
     - 2,811 um2, hold buffers 6.4% of it
   * - clock latency and skew over the top's registers
     - 367 and 57 ps at SS

The goals stay open on the rate figures, which are the project's pending
rows. The DRC deck ran on 211 of the die's 1,053 windows, as the command
draws them; a second draw (``--seed 2``) of another 211 windows passed too,
and the rest were not checked. The figures went to
``runs/signoff.csv``.
