Tests: mutant survivors, scan shift through every chain, rate report
====================================================================

The bench left three survivors of the sign-off's mutant draws, the scan
shift simulation covered the slice's chains only, and the rate figures came
as single numbers without showing where the streams lose their cycles. This
record covers the bench runs and proof that answer the survivors, the scan
shift through the whole block and the new sustained-rate report.

The slice RTL was being changed in the working tree for the response-buffer
scheme while these runs were made, so every bench, coverage and mutant run
below used a clean export of the committed design (commit ``d8abd1d``) with
the bench as committed here. The scan runs read the final netlists that
stand in ``build/flow/pulpit_vlsu`` and, after the slice's ECO, in
``build/flow/vlsu_slice``.

Mutants
-------

Both levels were run with::

   signoff run signoff/vlsu_slice.toml -j 4 --only bench,coverage,mutants --out build/tests_b/so_slice2
   signoff run signoff/pulpit_vlsu.toml -j 4 --only bench,coverage,mutants --out build/tests_b/so_top2

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - first run (``so_slice``, ``so_top``)
     - after (``so_slice2``, ``so_top2``)
   * - slice, all modules
     - 29 of 30, survivor 8
     - 29 of 30, survivor 8
     - 29 of 30, survivor 8
   * - slice, control logic
     - 19 of 20, survivor 108
     - 20 of 20
     - 20 of 20
   * - top, all modules
     - 30 of 30
     - 30 of 30
     - 30 of 30
   * - top, control logic
     - 19 of 20, survivor 99
     - 18 of 20, survivors 95 and 99
     - 19 of 20, survivor 99, proved equal below

The bench, coverage and mutant checks passed at both levels in every run
(15 and 16 bench items, 3 coverage items). The bars are 26 of 30 and 14 of 20.

**Slice mutant 108** (``u_store_path.u_commands.g_entry[22].load`` with
``capture`` stuck at 1). Entry 22 then loads the address ring's payload in
every cycle in which the write pointer stands at 22. That entry is free
unless the queue is full, and no run filled a command queue beyond 19
entries. The lane's commands only pile up while its head's data cannot take
its data-ring slot, and two limits stop that short of 24: a stream of load
responses that holds the slot lasts about 24 cycles after the banks that feed
it are let go, and the bank credits of the store's own bank stop issue at 24
outstanding elements, two of which sit in the store path's skid. The
back-pressure run now starts with a directed case: bank 3 holds 24 of lane 5's
load elements, a store of three groups sends lane 4's elements to bank 5, and
a store of 30 groups sends lane 4's next commands to bank 6. When bank 3 is
let go its stream takes slot 5 past slice 4, the first store's elements wait
for that slot, and the second store's commands fill lane 4's queue behind
them. Those are for another bank, so bank 5's credits do not cap the queue.
``wait_limit`` is 0, so issue does not pause. A store of 19 groups beforehand puts the pointers where the
queue fills at entry 22, and the mutant overwrites the head with the last
command's payload::

   BENCH ERROR [backpressure] cycle 372: bank 6 write at word 0128018 (byte 04a00630) with aeedddbb9593b9cf: no outstanding store writes that word

**Top mutant 99** (``u_register_unit.g_counter[2].u_gate.enable`` with
``!rst_n`` stuck at 1). The gate of the BOUNCES counter is then open in every
cycle, and the counter loads ``value + 0`` when no event came, which is its own
value, so nothing changes at any port. The sign-off's own proof did not decide
it within its minute. ``make equiv-counter-gate`` synthesizes a copy of the
register unit with that change and proves it equal to the unit's RTL with the
equivalence checker (``scan_en`` held at 0), in about a second. The checker
ends with exit 0, and a separate checker in Lean accepts the certificate of
its proof.

``make equiv-counter-gate-fault`` takes the reset out of the same enable
instead, which leaves the counter uncleared, and the checker finds it
unequal (exit 1). The proof covers the register unit at its ports, so the
top with the mutant equals the top without it.
The draw still counts the mutant as a survivor.

**Top mutant 95** (``u_slice_0.u_load_return.g_table_bank[0].bank_id``
written at every index). The new start of the back-pressure run moved the
random traffic after it, and the mutant, which that traffic had caught,
survived the first top run (``build/tests_b/so_top``). It writes the parked
element's id into all eight entries of the first table bank, which is seen
only while that bank holds parked elements of two operations. The ordering
run now ends with two rounds in which four loads of twelve elements a lane,
one under each id, fill every lane's group table while the lanes are held,
with a load of six elements a lane between the rounds so that every table
bank meets a boundary between two ids. A copy of the RTL with the mutant in
slice 0 alone fails there::

   BENCH ERROR [ordering] cycle 3549: no seq_done[1] within 8 cycles of the last transfer of operation 102 ( load, id 1, base 03d00400, stride 00000008, 96 elements)

**Slice mutant 8** (``u_landing_buffer.count[3]`` stuck at 0 in
``second_valid``) survives. It only matters when the landing buffer holds
all eight entries: ``second_valid`` then reads 0, so the entry behind the head
does not drain in that cycle, either straight to the lane when it is the next
in order and the path is free, or into the skew buffer behind a straight
head. Data and order at the ports stay the same. Monitors in a private copy
of the bench (not committed) found the state in no run of the bench and in
none of 38 further seeds of the random run. It was reached by a lane fed on
both ring legs and from its own bank at once, after a stall or while the lane
was ready 70 to 85% of the cycles, and there the mutant hands the lane's
elements over one to two cycles later. The specification bounds no such
delivery time, so a check that fails on it would have to fix the design's
exact cycle timing, and none was written.

Scan shift through every chain
------------------------------

``make scan-shift`` simulates the top's final netlist with the eight slices
as the slice's final netlist and the kit's cell models, without timing, at
10 ns with ``clk`` and ``reg_clk`` in phase. A random pattern of 1,100 bits is
shifted into all 141 chains while the functional inputs change at random, and
each chain must return it after as many shifts as the stitch logs give it
flops, inverted where the count is odd. ``scan_out`` must read 0 once
``scan_en`` falls. ``own-checks`` now runs this target instead of
``scan-shift-slice``, which still runs the slice's placed netlist alone.

.. list-table::
   :header-rows: 1

   * - chains
     - scan inputs
     - flops each
     - bits compared each
     - result
   * - 16 in each of the eight slices
     - ``scan_in[16s]`` to ``scan_in[16s+15]``
     - 463
     - 638
     - shifted through, inverted
   * - 12 of the spine on ``clk``
     - ``scan_in[128]`` to ``scan_in[139]``
     - 299 or 300
     - 802 or 801
     - shifted through
   * - 1 of the spine on ``reg_clk``
     - ``scan_in[140]``
     - 49
     - 1,052
     - shifted through, inverted

In all 141 chains and 62,907 flops were flushed, every chain within the
specification's 500 flops, and the run took 3 s::

   SCAN 141 chains, 62907 flops
   SCAN PASS

``make scan-shift-fault`` ties the 1,000th scan input of the top netlist to
0, which cuts spine chain 138, and fails as it must::

   SCAN chain 138: 423 of 802 bits differ after 299 flops; it follows scan_in at no delay up to the limit

The slice's targets behave as before (``SCAN 16 chains, 7408 flops``, and the
cut chain 13 in its fault run).

Sustained-rate report
---------------------

The workload run now prints, for each boundary between its back-to-back
operations, the cycles in which fewer than eight elements moved and the
element slots lost (loads at the lane ports, stores as bank writes). A
cycle belongs to the boundary whose two operations' middle cycles enclose it.
``make rate-report`` runs the workload under Verilator and writes
``build/verif/rate_report.txt``. It fails when the run fails or its log lacks
a figure or a table, which was seen on logs with the boundary lines or the
credit figure taken out. On the committed design:

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - target
   * - load rate, operations 9 to 15 of 16
     - 7.374 elements per cycle
     - 8
   * - store rate, operations 5 to 11 of 12
     - 7.894 (8.000 at the lane ports)
     - 8
   * - load latency, farthest pair, idle unit
     - 24 cycles
     - at most 26
   * - credit return
     - 6 cycles
     - within 6
   * - load boundaries, all 15
     - 248 short cycles, 905 slots lost
     -
   * - store boundaries, all 11
     - 47 short cycles, 123 slots lost
     -

The losses sit where the rate trace put them: 76 slots at the first change
from the own bank (offset 0 to 1), and 41 to 205 slots at each of the last
five load boundaries, where late banks block slots::

  boundary  operations  word offsets  short cycles  slots lost
  11        11 to 12    3 to 2                  48         171
  13        13 to 14    5 to 4                  49         205

Open and unchecked
------------------

* Slice mutant 8 survives, as above.
* The directed cases for mutants 108 and 95 fit the committed design: the
  first needs the 24-entry command queue and the present hold lengths, and
  both will be checked again on the response-buffer scheme, whose draw will
  differ.
* The scan shift runs without timing, on the layouts in ``build/flow``, and
  takes its chain lengths from the stitch logs of the top's and the slice's
  placement.
* The rate report was run on the committed design only. Its rate windows
  follow the workload's operation counts.
* ``make sim``: the twelve sign-off runs pass (34.3 s together on a loaded
  machine, 22.7 s by the sign-off's ``rtl_simulation_s``) and the review run
  of case C4 fails as listed.
