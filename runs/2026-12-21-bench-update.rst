Bench update: checks of the response-buffer scheme
==================================================

The testbench was written for the rules before the response-buffer scheme,
and the sign-off's bench check passed 6 of 15 items at the slice and 7 of 16
at the top on the new RTL (run rate-rtl). Every failing check was brought to
the specification and the interface as they stand now, the design review's
findings R1, R2, R4 and R5 and the message model's counterexample got their
own cases, and the survivors of a first mutant draw got directed cases. All
figures below come from commit ``f954ff4`` unless a run names another.

Checks brought to the documents
-------------------------------

.. list-table::
   :header-rows: 1

   * - check before
     - rule (document, section)
     - check now
   * - a store's ``seq_done`` 3 to 8 cycles after its last bank write, and
       only after all of them
     - complete once queued for the banks, after its last lane handshake,
       at most 8 cycles after its last bank write, possibly before it
       (Interface, Completion and counts)
     - each store element is matched to its lane handshake; the pulse must
       follow the last one, and the store stays tracked until its last bank
       write, which must come no more than 8 cycles before the pulse
   * - bank writes must belong to an outstanding store
     - as above
     - unchanged, with complete stores kept until their last write
   * - remote loads 24 cycles, one common store delay, local pairs faster
     - ``21 + rd`` to every lane, ``16 + rb`` to every bank, local pair
       included (Specification, Equal path length)
     - isolated groups: every load element ``21 + rank(lane)`` after the
       handshake, every store element one common delay plus ``rank(bank)``
       (21 on this RTL)
   * - ``WAIT_EVENTS`` counts behind a store stream, load behind it late
     - on-time elements never meet in a slot (Equal path length)
     - the load ahead of six store streams is on time with no wait event;
       waiting is made by banks that answer 12 cycles late, and
       ``WAIT_EVENTS`` must equal the slot wait less 7 (Waiting flag)
   * - reads at the banks when the first core reset begins
     - unchanged
     - the stimulus stalls lanes 3 and 5 one ``reg_clk`` cycle before the
       reset, while the banks still answer
   * - memory image after a core reset
     - queued data of a complete store is dropped (Interface, Resets)
     - the model takes the dropped words back to their old values as
       candidates; a directed case holds bank 2, lets the store complete and
       requires the old values afterwards

The documents and the table handed over agree. The slot wait is counted from
the cycle after the response is checked to the insertion, less
``LATE_ANSWER - hold(bank, lane)``, which the hold absorbs; a word left in
each of ``W`` cycles raises ``waiting`` in ``W - 7`` of them with
``wait_limit`` 8, whichever way the window of the last ``wait_limit`` cycles
is read.

New cases
---------

Each new check was seen to fail on a planted fault in a copy of the RTL
(``build/bench_b2/fault_*``), or on a changed stimulus.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - seen to fail on
   * - message model: a load's request waits at a slow bank while a store to
       its word arrives; the load returns the old value
     - ordering
     - store data let past an older request (``!read_oldest`` removed);
       the bench before this update passed that copy
   * - the same with other data queued ahead of the request, leaving while
       a request in between waits, at every bank
     - ordering
     - older-write counts that never fall, in every entry
   * - a load of a store's last groups while their data waits behind
       another load's requests
     - ordering
     - slice mutant 109 of the first draw
   * - R2: load at rotation 1, store at rotation 7, 32 groups each, every
       bank busy 12 cycles (96 load elements fall due with store words)
     - backpressure
     - the store buffer offering its first word as second regardless of the
       load's destination: the slice's ``distinct_destinations`` assertion,
       and without assertions an element lost and a stall
   * - R5: core resets in a load stream, banks answering 8 to 10 cycles
       late and taking reads until ``bank_req_valid`` falls; ``rst_n`` rises
       after the last answer (27 to 34 reads taken after it fell, low 16
       cycles), a load in the first cycle after it
     - core_reset
     - releasing ``rst_n`` after 4 cycles instead: the new load takes the
       old answers
   * - R1: store, load, store at rotations 3, 1, 3, and mixes of stores and
       loads, 8.000 elements a cycle with no wait event
     - review_r1
     - with ``wait_limit`` 1, see below
   * - R4: twelve loads of 10 groups at 8.000, of 8 groups below (7.245)
     - review_r4
     - none needed; the figures match run rate-rtl
   * - stores and loads of 10 groups through all 56 changes of word offset,
       every element in its group's cycle
     - lengths
     - slice mutant 28
   * - every bank keeps its first request 4 cycles: each element exactly
       ``max(0, 4 - hold)`` late; loads whose elements meet on one bank
       never early
     - lengths
     - top mutant 102; due counts cut in every bank-queue entry
   * - a full group table drained at 10% lane readiness while the next
       load's elements park into the entries that it frees
     - ordering
     - not seen to fail on a fault; added for slice mutant 99, which
       survives
   * - response buffer filled behind a store stream with ``wait_limit`` 0,
       a bank at 40% under loads at changing offsets, lane 1 bounced on the
       inward leg, error words in the group-table rounds
     - backpressure, ordering
     - slice mutants 25 and 104, top mutant 96

Review runs C2 and C3 now require every store element at ``16 + rb`` and no
stall or wait (0, 0, 0 in both), and C4 requires 24 cycles for both farthest
pairs (24 and 24). ``make rate-report`` adds the review mixes to the
workload's rates.

The waiting count
-----------------

The starvation run failed on ``f954ff4``, and ``review_r1`` with it::

   BENCH ERROR [starvation] cycle 3783: lane 0's element from bank 4 waited 25 cycles for a slot, but WAIT_EVENTS is 19, not 18
   FIGURE r1_alternating_limit_1_elements_per_cycle 7.474
   FIGURE r1_alternating_limit_1_wait_events 15

Banks 1 to 3 gave ``W - 7`` on that RTL and banks 4 to 6 one more. Commits
``8a84142`` and ``c308d49`` give ``W - 7`` everywhere, and ``4e45934``
brought the extra cycle. The due buffer's ``due_left`` counted the store-data
buffer's first word as left behind when a load word was offered first and
the same store word left as the second word, so ``waiting`` counted a cycle
in which no due word stayed behind. With ``wait_limit`` 1 this raised
``waiting`` in on-time traffic: alternating stores and loads ran at 7.474
elements a cycle with 15 wait events, against 8.000 and none.

The RTL now also requires ``!(second_taken && first_select == second_select)``
in the first-word term. With it every bench run passes at both levels
(run function-due-left, below), ``review_r1`` included.

Sign-off function checks
------------------------

::

   signoff run signoff/vlsu_slice.toml --only lock,design,bench,coverage,mutants --out build/fn/slice -j 4
   signoff run signoff/pulpit_vlsu.toml --only lock,design,bench,coverage,mutants --out build/fn/top -j 4

Run function-due-left, on the working tree of the commit that brings the
``due_left`` change and this record.

.. list-table::
   :header-rows: 1

   * - check
     - before (run rate-rtl)
     - ``f954ff4``
     - function-due-left
   * - bench, slice
     - 6 of 15
     - 14 of 15, starvation run open
     - 15 of 15
   * - bench, top
     - 7 of 16
     - 15 of 16, starvation run open
     - 16 of 16
   * - coverage, slice
     - not judged
     - not judged
     - lines 602 of 602, branches 227 of 227
   * - coverage, top
     - not judged
     - not judged
     - lines 975 of 977, branches 381 of 382 (``vlsu_register_unit.sv``
       lines 131 and 132 not reached)
   * - mutants, slice
     - not judged
     - not judged
     - 29 of 30, control 18 of 20: pass
   * - mutants, top
     - not judged
     - not judged
     - 28 of 30, control 12 of 20: fail (at least 14)
   * - rate goals, top (``--only bench,goals``)
     - load 7.374, store 7.894
     - 8 and 8, latency 24, credit return 6: pass
     - bench figures unchanged (8, 8, 24, 6)

The bench runs took 44 s at the top, against the 40 s that keeps gate-level
and mutant runs short (sign-off's note). The first version of this update
took 34.5 s, and the bench before it 22.7 s (run tests).

Survivors
---------

The new cases catch slice mutants 25, 28, 104 and 109 and top mutants 96
and 102 of a first draw on the diagnostic copy. Left in run
function-due-left:

* Slice 10, landing-buffer count bit 3 in the second drain: delays a lane's
  element while the landing buffer is full, which the specification does
  not bound.
* Slice 90, ``head_straight`` stuck at 0 in ``second_parked``: an element
  not next in order stays a cycle longer in the landing buffer, with no
  effect at the ports unless the buffer fills.
* Slice 99, ``second_tag != following_tag`` stuck at 0 in ``park``.
* Top 13 (a clock gate's clock inverted) and 20 (a reset value of the
  ring's address field): no effect at the ports seen.
* Top control survivors 91 and 107 (older-write counts of slices 7 and 3),
  92 (an age bit of slice 4's command queue), 101 (a group-table error bit
  of slice 5), 103 (a due count of slice 0), 104 (a park condition of slice
  0), 108 (the store-data due count of slice 2 decremented at zero) and 109
  (a register counter's clock-gate enable during reset). The cases reach
  the same faults in other entries or slices, but not these with the
  timing that they need. The top's control share stays under its bar and
  is a listed miss.

Not checked
-----------

No gate-level run, no layout and no equivalence check was made in this
record. The R2 count of load elements
falling due with store words is read from the lane ports, not from the
slices; the planted fault shows that the collision happens. The stimulus
changes were not run through the team's four-state simulator.

Top survivors
-------------

In run function-due-left-top the top's mutant check failed on its control
share, 12 of 20 caught against at least 14. Seven of the eight control
survivors change a single entry of one slice: an older-write count of the
bank queue in slices 7 and 3 (91, 107), a bank-queue due count in slice 0
(103), the error and id bits of a group-table entry in slice 5 (101), a park
condition of the group table in slice 0 (104), an age bit of the store-command
queue in slice 4 (92) and a store-data due count in slice 2 (108). The bench
reached the same logic, but which entry a case used was left to the traffic
before it, and no case used these entries with the timing that they need.

The new cases put their requests or elements through every entry, and each
checks a rule of the documents. Each was seen to fail on planted faults in a
copy of the RTL, where a fault is chosen at run time for one entry, in every
slice or in one; the table gives the entries whose fault fails the run.

.. list-table::
   :header-rows: 1

   * - case
     - rule (document, section)
     - run
     - planted fault, entries that fail the run
     - catches
   * - loads of 56 elements that meet on one bank, at every bank, whose
       first request waits one cycle less than a hold (5, 3 and 1 at the far
       banks, ``5 - 2 * rank`` at the others); each element
       ``max(0, pause - hold)`` to 3 cycles more late, never early
     - the due count falls by one in every cycle wherever the element is
       kept (Specification, Equal path length)
     - lengths
     - a due count that loses 4 in one step: 28 of 28 entries with the
       fault in every slice, 27 of 28 in slice 0 alone
     - top 103
   * - every bank held while a store of 12 groups and a load of its words
       fill the queue; the load returns the stored values
     - a load returns the last earlier store's word (Interface, Operations);
       a request waits for older data of its word (Specification, Bank port)
     - ordering
     - an older-write count that loses 3 in one step: 28 of 28, also in
       slice 3 alone
     - top 107
   * - every bank held while a store of 10 groups, a load of its last
       group, a load of 9 groups and a store to those words fill the queue;
       the second load returns the old values
     - a store is never seen by an earlier load (Interface, Operations);
       store data never leaves ahead of a request written before it
       (Specification, Bank port)
     - ordering
     - an older-write count that never falls: 28 of 28, also in slice 7
       alone
     - top 91
   * - two rounds of a full group table of uncorrectable words (id 0),
       drained by all lanes together in every sixth cycle while a load of
       clean words (id 1) parks into the freed entries
     - ``lane_load_error`` of an uncorrectable word (Interface, SEC-DED
       code); ``seq_done`` per id (Interface, Completion and counts)
     - ordering
     - an entry whose error and id bits take every park of its table bank:
       43 of 48 in every slice, 31 of 48 in slice 5 alone
     - top 101
   * - bank 7 keeps its requests waiting 8 cycles, so lane 0's elements
       from it arrive beside the own bank's on-time elements of the next
       load, in six rounds that reach every group-table entry
     - the next element goes straight and another into the skew buffer
       (Specification, Landing buffer); each lane receives its elements in
       element order (Interface, Operations)
     - backpressure
     - the park of the second element lost in one entry: 48 of 48 in
       slice 0
     - slice 99, and slice 104 (see below)

The held-queue rounds come in pairs that take 22 requests into every bank
queue, so over five pairs the waiting requests of both kinds pass through
every entry. In the first kind a count that reaches 0 early lets a request
past the older data of its own word, and in the second a count that stays up
lets the newer store's data past the request.

The new rounds add about 2,500 cycles at the top, so the random traffic of four
runs and the store streams of the starvation run were shortened: 40 to 20
random operations in the back-pressure run, 20 to 12 a phase in the random
runs, 12 to 6 on each side of the second core reset, 20 to 10 around the
register reset, and the starvation run's streams from six, four and four
stores of 1,024 elements to two each. Every drawn mutant of both levels was
run against every bench run on the sign-off's mutated netlists, before and
after: each one that some run caught before is still caught. Slice mutant
104, which the bank at 40% in the back-pressure run had caught, is now caught
by the new landing-buffer case, because that bank's random readiness falls
on other cycles in the shorter run. Top mutant 3 is now caught by the
ordering run alone.

.. list-table:: Bench cycles by run
   :header-rows: 1

   * - run
     - function-due-left-top
     - function-survivors-top
   * - workload
     - 5,053
     - 5,053
   * - strides
     - 7,080
     - 7,080
   * - lengths
     - 6,920
     - 7,646
   * - ordering
     - 6,664
     - 8,062
   * - backpressure
     - 16,301
     - 8,382
   * - ecc
     - 2,651
     - 2,651
   * - core_reset
     - 9,652
     - 6,141
   * - register_reset
     - 4,775
     - 3,014
   * - registers
     - 5,789
     - 5,789
   * - random, seed 1
     - 6,675
     - 6,205
   * - random, seed 2
     - 8,372
     - 3,751
   * - starvation
     - 7,753
     - 5,447
   * - all
     - 87,705
     - 69,221

Runs function-survivors (slice) and function-survivors-top ran the function
checks of both levels on commit ``38babae``, which carries the bench of this
section. The top's lines::

   PASS  bench        16 of 16 items passed, 154 s
   PASS  coverage     3 of 3 items passed, 177 s
   FAIL  mutants      2 of 3 items passed, 974 s
           fail pending/*: nothing fails under the pending row pulpit_vlsu:mutants: remove the row

.. list-table::
   :header-rows: 1

   * - check
     - function-due-left
     - function-survivors
   * - bench, slice
     - 15 of 15
     - 15 of 15, runs 33.4 s together
   * - bench, top
     - 16 of 16, runs 44 s together
     - 16 of 16, runs 29.3 s together
   * - coverage, slice
     - lines 602 of 602, branches 227 of 227
     - unchanged
   * - coverage, top
     - lines 975 of 977, branches 381 of 382
     - unchanged
   * - mutants, slice
     - 29 of 30, control 18 of 20: pass
     - 29 of 30, control 19 of 20: pass
   * - mutants, top
     - 28 of 30, control 12 of 20: fail
     - 28 of 30, control 16 of 20: bars met; the check fails only on its
       pending row, which now covers nothing
   * - bench figures
     - load and store 8, latency 24, credit return 6
     - unchanged

The run times are sums of the runs' wall times, which follow the machine's
load: a repeat of function-due-left-top on ``2a19345`` took 36.8 s. The
cycle counts do not vary.

Left at the top:

* 92, bit 3 of an age in slice 4's command queue: it matters only for a
  command that waits at the head 8 cycles or more past its fixed wait, and
  then delays its read by up to 5 cycles and its word's due cycle. The word
  still reaches its bank, and the documents give no time by which a late
  command's word must arrive.
* 104, the park condition of one group-table entry in slice 0 forced for the
  entry behind a straight element: it needs lane 0 to take two consecutive
  elements at that entry in one cycle and to wait there later with nothing
  due. A case that meets every entry so would take about 1,500 cycles by
  estimate, which the 40 s budget did not leave.
* 108, a store-data due count in slice 2 that passes 0: a due word left
  behind in that entry waits 16 cycles more. Store words of slice 2 wait
  behind late load words in the review case R2, but the documents bound
  neither the store words' lateness nor the wait events there.
* 109, the BOUNCES counter's clock gate open during reset: no effect at any
  port. ``make equiv-counter-gate`` proves it equal on this RTL (exit 0),
  which the draw does not count.
* 13 and 20 of the whole draw, and slice mutants 10 and 90, as listed above.

The row ``pulpit_vlsu:mutants`` in ``signoff/pending`` must go, so that the
top's mutant check passes. No gate-level run, no four-state simulation of the
new stimulus and no layout was made. The review runs C2, C3, C4, R1 and R4
pass on the new bench in Verilator.
