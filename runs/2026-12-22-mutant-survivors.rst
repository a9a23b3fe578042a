Mutant survivors: directed cases for the last draw
===================================================

The sign-off's mutant check passed at both levels on commit ``c80842f`` but
left survivors, which the project answers with better tests. The draw was not
changed. Runs mutant-survivors-base and mutant-survivors-base-top repeated the
function checks on that commit::

   signoff run signoff/vlsu_slice.toml --only bench,coverage,mutants --out .../slice_base -j 4
   signoff run signoff/pulpit_vlsu.toml --only bench,coverage,mutants --out .../top_base -j 2

and gave the survivors that the last whole sign-off runs had listed::

   note: survivor 10 (all): rtl/slice/vlsu_landing_buffer.sv:178: u_landing_buffer.count[3] stuck at 0 in 'count > COUNT_BITS'(1)', in the logic of u_landing_buffer.second_valid
   note: survivor 90 (control): rtl/slice/vlsu_load_return.sv:95: u_load_return.head_straight stuck at 0 in 'head_straight && second_valid', in the logic of u_load_return.second_parked
   note: survivor 13 (all): rtl/vlsu_clock_gate.sv:8: ... clk inverted at pin CLK of u_slice_6.u_bank_queue.g_write[13].u_gate.u_cell
   note: survivor 20 (all): rtl/slice/vlsu_address_stop.sv:73: bit 4 of the value after 'if (!reset_n) begin' stuck at 1, in the logic of u_slice_1.u_address_stop.outward_in
   note: survivor 92 (control): rtl/slice/vlsu_slice_fifo.sv:79: u_slice_4.u_store_path.u_commands.g_aged.age[51] stuck at 0
   note: survivor 104 (control): rtl/slice/vlsu_load_return.sv:172: 'second_valid && second_tag != following_tag' stuck at 1, in the logic of u_slice_0.u_load_return.park
   note: survivor 108 (control): rtl/slice/vlsu_due_buffer.sv:175: 'due[index] != '0' stuck at 1 as the condition of 'due[index] <= due[index] - 1'b1;', in the logic of u_slice_2.u_store_path.u_store_data.due
   note: survivor 109 (control): rtl/spine/vlsu_register_unit.sv:123: '!rst_n' stuck at 1 in '!rst_n || clear', in the logic of u_register_unit.g_counter[2].u_gate.enable

Survivor 109 is proved equal by ``make equiv-counter-gate`` and is not taken
up again.

Causes
------

Slice mutant 90 leaves an element that is not next in order in the landing
buffer for a cycle after the head has gone straight, while the group table
already marks it as parked. The bench had made that situation only where the
element was needed many cycles later. When it is the element after next, the
skew buffer is read one tag ahead before the word is written, so the lane
receives a stale word, and the element after it a cycle late.

Top mutant 104 marks a group-table entry of lane 0 as parked whenever the head
goes straight and the entry behind it, which goes straight in the next cycle,
has that entry's index. The mark stays, and 48 tags later the skew buffer is
read for an element that has not arrived. No case of the bench put two
elements in order into lane 0's landing buffer at the entry that the mutant
changes.

Top mutant 108 lets the due count of store-data entry 6 of slice 2 pass 0, so
a due word that misses its slot waits 15 cycles more and counts as not due.
The bench's waits were all made by load words.

Top mutant 20 raises bit 3 of ``wait_limit`` in the configuration register of
slice 1, which slice 0 takes from it. The bench's round with ``wait_limit`` 0
had no late word, so no word waited in any slice.

New cases
---------

Each case checks a rule of the documents and was seen to fail on a planted
fault: the sign-off's mutant on its mutated netlist, and for the two cases that
walk through table entries, a fault planted in a copy of the RTL for one entry
at a time, chosen at run time, in every slice or in one.

.. list-table::
   :header-rows: 1

   * - case
     - rule (document, section)
     - run
     - planted fault, result
     - catches
   * - bank 7 answers 2 cycles late to lane 0, which has no hold from it,
       while a load of 2 groups at word offset 7 is followed by one at
       offset 0; the own bank's first element lands beside the first late
       one. The same for lane 7 with bank 0 at offset 1. No lane may miss a
       cycle
     - the skew buffer is read one tag ahead in the same cycle as a straight
       element, so switching between the paths leaves no gap (Specification,
       Landing buffer); each lane receives its elements in element order
       (Interface, Operations)
     - ordering
     - slice mutant 90: lane 0 receives a stale word for element 0 of the
       second load and misses a cycle, lane 7 the same
     - slice 90
   * - 48 pairs of one-group loads, at word offset 7 from bank 7 answering a
       cycle late and at offset 0 from lane 0's own bank, so that two
       elements in order arrive together at lane 0 and the first goes
       straight; a two-group load halfway moves the pairs by one tag, so the
       second element of a pair meets all 48 group-table entries, and the
       loads after them meet each entry again
     - a load returns the word last written to each element's address, in
       element order (Interface, Operations); the next expected tag is read
       from the skew buffer once its arrival bit is set (Specification,
       Skew buffer and group table)
     - ordering
     - the park condition forced for one entry: 48 of 48 entries fail, with
       the fault in every slice and in slice 0 alone
     - top 104
   * - lane 2's store word for bank 4 falls due while lane 4's late words
       from bank 0, let go after a hold, pass slice 2's inward stop in slot
       4; a store of 0 to 8 groups from lane 2 to bank 0 ahead of it puts the
       word into store-data entries 0 to 8 in turn. Each word waits 15
       cycles, and ``WAIT_EVENTS`` must equal the sum of the waits less 7
       each
     - a word that is not inserted stays in its buffer and is offered again
       in the next cycle (Specification, Equal path length, Insertion);
       ``waiting`` is raised while a due word has been left in each of the
       last ``wait_limit`` cycles (Specification, Waiting flag);
       ``WAIT_EVENTS`` (Interface, Registers)
     - starvation
     - a due count that passes 0 in one entry: each of entries 0 to 8 fails
       its round (wait 16, ``WAIT_EVENTS`` 72 against 81), in every slice and
       in slice 2 alone; top mutant 108 the same
     - top 108
   * - the round with ``wait_limit`` 0 now has lane 0's element from bank 1
       answered 12 cycles late behind two store streams; it waits 255 cycles
       for a slot, and ``WAIT_EVENTS`` must stay 0
     - ``wait_limit`` 0 turns the pause off (Interface, Registers)
     - starvation
     - top mutant 20: ``WAIT_EVENTS`` counted 24
     - top 20

The release cycle of bank 0 in the store-word case was chosen by a sweep on
this RTL (20 cycles after the load's handshake gave waits of 11 with 4 events,
24 gave 15 with 8, 28 no wait); the check itself needs no figure from the RTL
but the wait of at least 8, which it requires. The tenth store-data entry
takes a word only while one stays past its due cycle beside nine that wait out
their hold. This case does not make that, so a fault in entry 9 is not
reached by it.

Bench time
----------

The new cases add 1,516 cycles to the 69,221 of the sign-off's runs. The wall
time of the runs follows the machine's load, which other runs shared; the sum
of the simulator's own wall times in the sign-off's bench logs is given.

.. list-table:: Bench cycles by run
   :header-rows: 1

   * - run
     - mutant-survivors-base-top
     - mutant-survivors-top
   * - ordering
     - 8,062
     - 8,884
   * - starvation
     - 5,447
     - 6,141
   * - other ten runs
     - 55,712
     - 55,712
   * - all
     - 69,221
     - 70,737
   * - wall time, sum of runs (top)
     - 21.5 s
     - 22.3 s
   * - wall time, sum of runs (slice)
     - 21.9 s
     - 26.0 s

Sign-off function checks
------------------------

Runs mutant-survivors (slice) and mutant-survivors-top, on commit ``9613b19``,
with ``--only bench,coverage,mutants -j 4``.

.. list-table::
   :header-rows: 1

   * - check
     - mutant-survivors-base
     - mutant-survivors
   * - bench, slice
     - 15 of 15
     - 15 of 15
   * - coverage, slice
     - lines 602 of 602, branches 227 of 227
     - unchanged
   * - mutants, slice
     - 29 of 30, control 19 of 20
     - 29 of 30, control 20 of 20
   * - bench, top
     - 16 of 16
     - 16 of 16
   * - coverage, top
     - lines 975 of 977, branches 381 of 382
     - unchanged
   * - mutants, top
     - 28 of 30, control 16 of 20
     - 29 of 30, control 18 of 20

Every mutant that a run caught before is still caught. At the top the check
names the same run for each of them. At the slice it names another run for 32
of them (register_reset for ecc, lengths for starvation), with the same
verdict. The sums of wall times differ by more than the 1,516 cycles explain,
because the machine's load changed between the runs; the cycle counts do not
vary.

The top's lines::

   PASS  bench        16 of 16 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 176 s
   PASS  mutants      2 of 2 items passed, 668 s
           note: survivor 13 (all): rtl/vlsu_clock_gate.sv:8: ... clk inverted at pin CLK of u_slice_6.u_bank_queue.g_write[13].u_gate.u_cell
           note: survivor 92 (control): rtl/slice/vlsu_slice_fifo.sv:79: u_slice_4.u_store_path.u_commands.g_aged.age[51] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 4)
           note: survivor 109 (control): rtl/spine/vlsu_register_unit.sv:123: '!rst_n' stuck at 1 in '!rst_n || clear', in the logic of u_register_unit.g_counter[2].u_gate.enable

Survivors left
--------------

* Slice 10, bit 3 of the landing buffer's count lost in ``second_valid``: it
  acts only while the landing buffer holds all eight entries and its second
  entry would leave with the head: as the next element with the path to the
  lane free, or into the skew buffer behind a head that goes straight. That element then reaches the lane a cycle later and the
  buffer keeps one entry more, which may send one more element round the
  ring. A copy of the RTL that prints this state found it in none of the
  twelve runs, with the first new case in the ordering run. The documents give neither the cycle in which an element that
  waited in a full landing buffer reaches the lane nor the number of bounces,
  and the ring's arrivals at a slice cannot be seen from the ports, so no case
  was written.
* Top 92, bit 3 of the age of entry 12 in slice 4's command queue held at 0:
  the age then wraps at 8 instead of stopping at 15. A command waits at the
  head that long only while ten words are between the store-buffer read and
  leaving the slice, and its read then waits up to 5 cycles more and its word
  takes a due count of up to 8 instead of 0. The words ahead of it keep the
  lane's stream to the bank at one a cycle, so this word only arrives later
  and out of order, and the order in which waiting due words of one buffer
  are offered is free (Specification, Equal path length, Insertion). This is
  an analysis of the RTL, not checked in simulation.
* Top 13, the clock of store-data entry 13's gate in slice 6's bank queue
  inverted: the entry takes its word at the falling edge of the cycle in
  which it is written. A proof of the slice with that change against its RTL,
  made as ``make equiv-counter-gate`` makes its own, was tried and not kept,
  since it fails, and the cause is in the RTL: the
  request register takes ``bank_req_data`` from the oldest store-data entry
  at every pop, a read's included, so a read that pops while a store word is
  written into that entry, free and oldest, carries the new word instead of
  the old one. The checker's verdicts were NOT-EQUIVALENT in each mode tried
  (replace, reset, twoway, settled), the last at ``bank_req_data[17]``. The
  interface gives ``bank_req_data`` for writes alone, so no check of the
  bench applies, and the proof cannot stand in either. The checker's traces
  were not replayed in simulation.

Not checked
-----------

No gate-level run, four-state simulation, layout or equivalence check of the
design was made. The per-entry faults were run on the RTL in Verilator, not on
the sign-off's mutated netlists. The review runs C2, C3, C4, R1 and R4 pass on
the new bench in Verilator, on a copy of the RTL whose planted faults were
off.
