Own checks 1: flat timing and the targets on the final first outline
====================================================================

The own scripts were run again on the layouts that the whole sign-off runs
judged, the slice of ``slice-signoff-3`` and the top of ``top-signoff-1``
(netlists, parasitics, DEFs and voltage files of those runs)::

   make targets flat-timing TARGETS_TOP_RUN=build/signoff/pulpit_vlsu_full \
     TARGETS_SLICE_RUN=build/signoff/vlsu_slice_full SCRIPTS_OUT=build/scripts_final

``make targets`` stopped on its two failures before the flat timing, which
was then run on its own with the same settings. The earlier flat run had
read a top netlist whose port buffers were shorted, so this is the first
flat timing of the final top.

Flat timing
-----------

Every net of both netlists was annotated at both corners. Both modes meet
setup at SS and hold at SS and FF, and every one of the 18 ring hops meets
with more than 46 ps to spare::

   func   SS     setup       13.92        0  u_slice_7/u_store_path.u_store_buffer.u_macro/wdata_in[24]
   func   FF     hold         2.86        0  u_slice_7/u_outward_stop.g_slot[6].payload[11]$_DFF_P_/SI
   shift  SS     setup      217.32        0  u_register_unit.g_counter[2].value[25]$_SDFF_PP0_/D
   PASS flat timing: worst setup 13.92 ps, worst hold 2.86 ps

The worst hold is a scan path inside slice 7, the same figure as the slice's
own sign-off (+2.9 ps at FF), so placing the slice in the top costs it no
hold margin here. The worst ring hop for hold is the spine's east stop into
slice 4 at FF (+46.5 ps).

Targets
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - verdict
   * - slice utilization
     - 54.0% (cells and SRAMs 6,045.4 um2 in a 90.450 x 123.660 um core)
     - fail, target 48%
   * - channels
     - 3.960 to 4.008 um, spine 45.384 um
     - pass
   * - SLVT share
     - 16.7% of 298,140 cells
     - pass
   * - hold buffers
     - top 6.72%, slice 8.37%, block 8.27% of cell area
     - pass
   * - insertion delay, flat
     - 405.0 ps at SS, 260.0 ps at FF
     - pass
   * - skew, flat
     - 70.4 ps at SS, 76.0 ps at FF
     - pass
   * - clock at the slice pins
     - 179.2 to 190.7 ps at SS, 124.7 to 134.8 ps at FF
     - fail on the window (see below)
   * - drop at the slice pins
     - 0.97% on VSS at slice 7, 0.80% on VDD at slice 0
     - pass

The clock script holds the eight slice clock pins and the spine's ring-stop
leaves to one window of 15 ps, because the architecture hangs the ring stops
on leaves that copy a slice leaf. The layout balances the ring stops to the
slices' registers instead (pin latency plus the slice's own tree), with
delay buffers behind the ring leaves, so the leaves read 154.0 and 159.4 ps
at their delay buffers and 197.8 and 211.1 ps behind them at SS::

   FAIL slice clock pins within 57.2 ps, window 15 ps at SS
   PASS slice clock pin latency 211.1 ps, budget 220 ps at SS
   FAIL slice clock pins within 35.6 ps, window 15 ps at FF

The slice pins alone lie within 11.5 ps at SS and 10.1 ps at FF. The check is
left as it stands and its failure is listed in the pending list.

Against the earlier runs
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 16:58 top layout
     - final top (``top-signoff-1``)
   * - flat setup, worst
     - not read in full
     - +13.92 ps
   * - flat hold, worst
     - not read in full
     - +2.86 ps
   * - insertion delay at SS
     - 452.8 ps
     - 405.0 ps
   * - skew at SS
     - 85.3 ps
     - 70.4 ps
   * - top hold buffers
     - 14.0%
     - 6.72%
   * - drop at the slice pins
     - not read
     - 0.97%

Not run: the scripts' fault runs (``make targets-faults``) were not repeated
here, since the scripts did not change.
