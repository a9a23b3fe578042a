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
