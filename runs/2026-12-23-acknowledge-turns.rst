Acknowledge turns: a case for the store acknowledges of two ids
================================================================

A one-line fault in the slice's status unit passed every run of the bench on
commit ``de8b0f0``: in ``rtl/slice/vlsu_slice_status.sv`` the turn register
takes the next id when no acknowledge is sent (``if (!(ack))`` in place of
``if (ack)``). The turn then stays on id 1 once the slice has been idle, and
the slice reports the ids with unreported acknowledges in the fixed order 1,
2, 3, 0 instead of in turn. The RTL was not changed; the bench has a new case
in the backpressure run.

Runs
----

All on commit ``de8b0f0``'s RTL, with the bench built by Verilator as
``make sim`` builds it, at 0.937 ns, ``+verilator+seed+1``.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - bench
     - result
   * - ack-turns-before
     - the fault in every slice
     - ``de8b0f0``
     - all twelve sign-off runs pass
   * - ack-turns-probe
     - unchanged and with the fault, each with a printing copy of the status
       unit
     - ``de8b0f0`` and sweeps of the new case
     - see Cause
   * - ack-turns-fault
     - the fault in every slice; the fault in slice 0 alone
     - this commit
     - backpressure fails in both
   * - ack-turns-premise
     - unchanged
     - this commit, with the case's ``wait_limit`` left at its reset value
     - backpressure fails on the case's own check
   * - ack-turns-bench
     - unchanged
     - this commit
     - all twelve sign-off runs pass

The fault and the planted copies were built outside the repository from a
copy of the RTL and are not committed.

Cause
-----

The interface bounds a store's ``seq_done`` pulse to at most 8 cycles after
the last bank transfer of its elements (Interface, Completion and counts),
and the bench checks that bound for every store. On the unchanged RTL the
pulse came exactly 6 cycles after the last bank write in every store of the
probe's first sweeps, so an acknowledge held back 3 cycles behind its bank
write breaks the bound. A slice can hold back an id's acknowledge only while
another id also has unreported acknowledges, and that needs two store words
written into one bank queue in one cycle, of which at least one is late
(Specification, Equal path length: on-time elements never meet). The
printing copy of the status unit counted, over all twelve sign-off runs and
the five review runs, no cycle in which a slice had unreported acknowledges
of two ids, and two cycles with two store words written at once, both of one
id (random runs, seeds 1 and 2). The order of the ids was therefore never
decided by the turn.

Three patterns were tried in ack-turns-probe:

* a store of one group at stride 64 (all eight elements for bank 0)
  followed by one of 32 such groups under the next id: such elements reach
  the bank one a cycle, and no two ids were ever owed at once;
* 512 triples of unit-stride stores, one group, one group and 1,024
  elements, at every combination of word offsets, under ids 3, 0 and 1: no
  two ids owed at once;
* review case R2's load at word offset 1 with every bank held for 12 cycles,
  a store of 32 groups at offset 7 behind it under id 0, and a store of 128
  groups at offsets 0 to 7 under id 1, with the hold 12, 24 and 36 cycles
  after the load's handshake. With ``wait_limit`` at its reset value of 8 no
  two ids were owed at once: the pause lets the late words catch up before
  the first store ends. With ``wait_limit`` 0 (the pause off) the first
  store's words stay late to its end and land beside the second store's
  words. The hold at 36 cycles gave two ids owed at once at offsets 0 to 6
  of the second store (12 double writes at offset 0, in slices 0, 1, 4, 5, 6
  and 7); at 12 and 24 cycles only offset 0 did (2 double writes). With the
  fault, the bench failed the round at offset 0 for each of the three hold
  cycles: no pulse within 8 cycles of the first store's last bank write,
  which came 123 or 124 cycles after that report (the second store writes
  each bank queue for 128 cycles). At offsets 1 to 6 the fault moved no pulse
  past the bound. Unchanged, the first store's pulse came at most 7 cycles
  after its last bank write.

The new case takes the last pattern with the hold at 36 cycles and the second
store at offset 0. The hold cycle and the offset were chosen by this sweep on
this RTL; the case's checks need no figure from it.

New case
--------

.. list-table::
   :header-rows: 1

   * - case
     - rule (document, section)
     - run
     - planted fault, result
   * - with ``wait_limit`` 0: a load at word offset 1 of 32 groups, every
       bank held for 12 cycles from 36 cycles after its handshake; a store
       of 32 groups at offset 7 under id ``k``; a store of 128 groups at
       offset 0 under id ``k + 1``; four rounds, ``k`` = 0 to 3
     - a slice reports one acknowledge a cycle, taking the ids in turn
       (Specification, Lane slice, Bank port); a store's ``seq_done`` comes
       at most 8 cycles after its last bank transfer (Interface, Completion
       and counts); ``wait_limit`` 0 turns the pause off (Interface,
       Registers)
     - backpressure
     - the fault in every slice, and in slice 0 alone: ``no seq_done[0]
       within 8 cycles of the last transfer of operation 92 (store, id 0,
       base 07a00038, stride 00000008, 256 elements)``, then a pulse with no
       operation of id 0 in flight and 103 operations against 102 pulses

Under any fixed order of the four ids, some round has the second store's id
first. Each round also checks that it made what it tests: some bank must take
a word of the first store after the second store's first word, or the round
fails. On the unchanged RTL four banks did so in each round (ack-turns-bench).
With ``wait_limit`` left at 8 (ack-turns-premise) no bank did, and each of the
four rounds failed with ``no bank took a word of the first store after one of
the second``.

Bench time
----------

The case adds 1,078 cycles to the backpressure run (8,382 to 9,460) and to
the sign-off's runs (77,770 to 78,848). The twelve runs took 29.2 s together
before and 33.4 s after (sum of the runs' wall times on an idle machine, as
``tb/run_bench.sh`` reports them), under the sign-off's 40 s.

Sign-off function checks
------------------------

``make ci-function`` on the working tree of this commit (runs ack-turns-ci and
ack-turns-ci-top; the slice level ran before a comment-only edit of the test
program):

.. list-table::
   :header-rows: 1

   * - check
     - slice
     - top
   * - bench
     - 15 of 15
     - 16 of 16
   * - coverage
     - lines 602 of 602, branches 227 of 227
     - lines 970 of 972, branches 379 of 380
   * - mutants
     - 29 of 30, control 20 of 20 (survivor 10)
     - 29 of 30, control 18 of 20 (survivors 13, 92, 109)

These are the figures and survivors of runs exact-range-slice and
exact-range-top. The sign-off's draw does not hold the turn fault, so its
figures do not show the new case.
