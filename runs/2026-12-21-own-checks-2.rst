Own checks 2: flat timing and the targets on the 5:1 outline
=============================================================

The own scripts were run on the layouts of the 5:1 outline that the whole
sign-off runs judged: the slice of ``slice-tall-signoff-1`` and the rebuilt
top of ``top-outline-2-signoff-2`` (netlists, parasitics, DEFs and voltage files of
those runs, copied out of the sign-off folders before the runs ended)::

   make -k targets flat-timing TARGETS_TOP_RUN=build/signoff_copy/pulpit_vlsu_tall \
     TARGETS_SLICE_RUN=build/signoff_copy/vlsu_slice_tall SCRIPTS_OUT=build/scripts_tall

Targets
-------

.. list-table::
   :header-rows: 1

   * - check
     - first outline (``own-checks-1``)
     - 5:1 outline
     - verdict
   * - slice utilization
     - 54.0%
     - 47.8% (cells and SRAMs 6,115.5 um2 in an 88.344 x 144.720 um core)
     - pass
   * - channels
     - 3.960 to 4.008 um, spine 45.384 um
     - 3.960 to 4.008 um, spine 39.000 um
     - pass
   * - SLVT share
     - 16.7%
     - 14.3% of 303,664 cells
     - pass
   * - hold buffers, top, slice, block
     - 6.72%, 8.37%, 8.27%
     - 4.84%, 9.05%, 8.80%
     - pass
   * - insertion delay, flat, SS and FF
     - 405.0 ps, 260.0 ps
     - 423.4 ps, 262.0 ps
     - pass
   * - skew, flat, SS and FF
     - 70.4 ps, 76.0 ps
     - 76.4 ps, 53.9 ps
     - pass
   * - slice clock pins, SS
     - 179.2 to 190.7 ps
     - 183.9 to 189.3 ps
     - fail on the window with the ring-stop leaves
   * - slice clock pins, FF
     - 124.7 to 134.8 ps
     - 128.8 to 134.4 ps
     - fail on the window with the ring-stop leaves
   * - drop at the slice pins
     - 0.97% (VSS, slice 7)
     - 0.90% (VDD, slice 7)
     - pass

The clock script fails as it did on the first outline. It holds the slice
pins and the spine's ring-stop leaves to one 15 ps window, and the layout
balances the ring stops to the slices' registers with a delay buffer behind
each ring leaf, so the leaves read 151.3 and 149.0 ps at their delay buffers
and 206.5 and 202.9 ps behind them at SS::

   FAIL slice clock pins within 57.5 ps, window 15 ps at SS
   PASS slice clock pin latency 206.5 ps, budget 220 ps at SS
   FAIL slice clock pins within 36.2 ps, window 15 ps at FF

The eight slice pins alone lie within 5.4 ps at SS and 5.6 ps at FF.

Flat timing
-----------

Every net of both netlists was annotated at both corners. Both modes meet
setup at SS and hold at SS and FF, and every one of the 18 ring hops meets
with at least 39 ps to spare (the spine's east stop into slice 4, hold at
FF)::

   func   SS     setup        7.92        0  u_slice_7/u_bank_port.u_reads.read_pointer[1]$_DFFE_PP_/D
   func   SS     hold        21.09        0  u_slice_7/u_outward_stop.g_slot[2].payload[85]$_DFF_P_/SI
   func   FF     hold         6.81        0  u_slice_7/u_outward_stop.g_slot[3].payload[34]$_DFF_P_/SI
   shift  SS     setup      249.62        0  u_register_unit.g_counter[1].value[25]$_SDFF_PP0_/D
   PASS flat timing: worst setup 7.92 ps, worst hold 6.81 ps

The worst setup and hold paths lie inside slice 7 and equal the slice's own
sign-off figures (+7.6 ps setup at SS from ``bank_rsp_valid``, +6.8 ps hold
at FF), so the slice keeps its margins in the top. The first outline's flat
figures were +13.92 ps and +2.86 ps.

The top's layout, rebuilt by make from the netlist that synthesis writes
with the slice as a black box:

.. figure:: images/pulpit_vlsu_tall_rebuild_routed.png

   Routed top on the 5:1 outline, the layout of ``top-outline-2-signoff-2``.

Not run: the scripts' fault runs (``make targets-faults``), since the
scripts did not change.
