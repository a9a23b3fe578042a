Rate RTL: the response-buffer scheme built
==========================================

The slice RTL now follows the specification's Equal path length section as
the review of the response-buffer scheme left it (design review, fourth
table). Every hold is spent after the single read, in the response buffer
(15 entries) and the store-data buffer (10 entries), which release each word
at its due cycle, up to two a cycle for different destinations. The bank
port serves the oldest load request ahead of older store data unless that
data is for the same word, and a store element counts as taken when its data
is written into the bank queue, so a load that follows a store is no longer
late by 15 cycles in every bank (review case R1). The second word offered in
a cycle avoids the first word's destination (R2). Store data never leaves
ahead of a load request written before it, a rule that the message model
added (see Pipeline and message models).

One change of the RTL was carried back into the specification. A local word
goes through a register in the slice that counts as one hop, so the local
pair's hold is 7 instead of 8. The first build wrote the local store word
from the due buffers' choice straight into the bank queue, and that path
missed the clock by about 300 ps in the synthesis estimate.

Figures
-------

The bench was built from the committed RTL with the simulator command of
``make sim`` (``make sim TB_BUILD=build/rtl_a2/tb``). The workload run
passes and prints::

   FIGURE load_elements_per_cycle 8.000
   FIGURE store_elements_per_cycle 8.000
   FIGURE store_bank_elements_per_cycle 8.000
   FIGURE load_latency_cycles 24
   FIGURE credit_return_cycles 6
   FIGURE bounces 0
   NOTE [workload] WAIT_EVENTS 0

Slice synthesis (``make synth-slice``, the registers kept) of the last
commit gives 31,714 cells, 10,243 of them registers, in 6,150.3 um2, and by
its estimate of the layout misses the 937 ps clock by 228 ps.

The build before the last change of the bank port, with the same registers,
gave 31,982 cells and a miss of 112 ps. The estimate moves by about 100 ps
between nearly equal sources, since synthesis picks the cells' threshold
voltage anew.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - before
     - after
   * - load elements per cycle, workload run
     - 7.374
     - 8.000
   * - store elements per cycle, workload run
     - 7.894
     - 8.000
   * - load latency, farthest pair
     - 24
     - 24
   * - credit return, cycles
     - 6
     - 6
   * - bounces, workload run
     - 0
     - 0
   * - cells per slice (registers)
     - 22,707 (7,408)
     - 31,714 (10,243)
   * - slice cell area, um2
     - 4,537.4
     - 6,150.3
   * - synthesis estimate against 937 ps
     - met, 0 ps to spare
     - missed by 228 ps
   * - review_c2: issue stall cycles, WAIT_EVENTS
     - 12, 12
     - 0, 0
   * - review_c3: issue stall cycles, WAIT_EVENTS
     - 4, 0
     - 0, 0
   * - review_c4: second load's latency
     - 31
     - 24

The "before" cells come from the same synthesis on commit 49e23e1; the
record of the rate trace gave 22,705 for it. The review runs' lateness
figures measure a store element against the first element of its group to
reach a bank, which under the new rules arrive ``16 + rank`` cycles after
issue. Their maximum of 3 (768 elements in C2, 1,536 in C3) is that spread of
ranks, not a wait.

The review's mixes were run on a private copy of the bench, outside the
repository, that counts issued elements in the issue control. Each gives
8.000 elements per cycle: R1's store, load, store at rotations 3, 1, 3 (32
groups each), a store followed by three loads at rotations 0, 1, 7, 2, and
eight alternating stores and loads of 16 groups at changing rotation.
Twelve back-to-back loads of 8 groups give 7.245 and of 10 groups 8.000, as
the specification's minimum of 10 groups states (R4).

Bench checks that encode the old rules
--------------------------------------

``make sim`` passes workload, ordering, ecc and the three review runs. The
other runs fail on checks that the new specification changed:

.. list-table::
   :header-rows: 1

   * - check (runs)
     - rule now
   * - ``seq_done[i] for ... after only n of its elements`` and ``came n
       cycles after its last transfer (3 to 8)`` (strides, lengths,
       backpressure, core_reset, register_reset, random seeds 1 and 2)
     - a store is complete when its data is in the bank queues; its
       ``seq_done`` comes after its last lane handshake and at most 8 cycles
       after its last bank transfer, possibly before it (Interface,
       Completion and counts)
   * - ``bank n write ... no outstanding store writes that word`` (same runs)
     - follows from the check above, which drops the store at ``seq_done``
   * - ``remote load elements took 21 to 24 cycles, not the farthest pair's
       24``, ``not one common delay``, ``local store elements took up to 24
       cycles, more than a remote pair's 21`` (lengths)
     - a lane of rank ``rd`` receives from every bank ``21 + rd`` cycles
       after the handshake, and store data reaches bank ``b`` ``16 + rb``
       cycles after issue, the local pair included
   * - ``WAIT_EVENTS did not count behind the store stream`` (registers),
       ``WAIT_EVENTS did not count while the load waited for a ring slot``
       and ``took 24 cycles ... with 0 wait events`` (starvation)
     - on-time elements of either kind never meet in a slot, so a load
       behind a store stream is not delayed and ``waiting`` stays low
   * - ``the banks held no read when the core reset began`` (core_reset)
     - reads no longer wait behind store data, so the run's reset comes
       after the banks have answered; the stimulus needs an earlier reset
   * - ``memory word ... expected ...`` after the first reset (core_reset)
     - a core reset drops store data still queued for a bank, also of a
       store whose ``seq_done`` was given (Interface, Resets)

With the first check relaxed in a private copy of the bench, strides,
backpressure, register_reset and random seeds 1 to 5 pass, and only the
checks of lengths, registers, starvation and core_reset in the table fail.

The sign-off's function checks (``--only lock,design,bench,coverage,mutants``)
pass lock and design at both levels. Bench fails at both levels on the
checks above (6 of 15 items pass for the slice, 7 of 16 at the top), and
coverage and mutants stop because their runs with no mutant fail the same
checks, so neither was judged::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 25 s
   FAIL  bench        7 of 16 items passed, 142 s
   ERROR coverage     1 of 2 items passed, 158 s
   ERROR mutants      0 of 1 items passed, 257 s

Pipeline and message models
---------------------------

Both models were brought to the new rules (Models chapter). With store data
free to leave the bank queue at any step, the message model found a load of
word 0 followed by a store to it whose data reached bank 0 after the load's
request and left first, so the load returned the new value. The
specification, both models and the RTL now let store data leave only while
no load request written before it is queued. ``make model`` then passes
(message model 6,457,235 states in 208 s, pipeline model 77,126 states in
102 s). The pipeline model no longer shows the pause fault (S3) and never
reaches two due words for one destination, since on-time words never meet
and its four stall cycles make no word late enough.

Not checked
-----------

The synthesis estimate misses the clock by 112 to 228 ps. The latest paths
run from the response register through the SEC-DED check and the choice of
two due words into the data stops' slot registers, and from the due counts of
the response and store-data buffers through that choice and the slot check
to the buffers' valid bits, the local register and the landing buffer's
count. The old design offered one word per buffer from a two-way choice in
the same cycle. Offering the words from registers chosen a cycle ahead would
take the choice off the ring's cycle, and has not been made. The cell area grew by 36%, from the split bank
queue, the two due buffers and their choice, so the slice no longer fits its
5:1 outline at 48% utilization. The four-state simulation from power-up (``make xcheck``) passes: 6
operations sent and completed, no control output unknown after reset.
Neither the layout, equivalence nor the scan shift simulation was run on the
new RTL.

Slice timing
------------

The estimate's latest paths ran from the response register through the
SEC-DED check and the choice of due words into the slot registers of both
data stops and the local register (-261.7 ps at ``u_inward_stop.g_slot[1]``
in ``paths.rpt``, of which the check took about 740 ps), from ``slice_id``
through the own-slot decode to the landing buffer's count, and from the
ring inputs through the taken flags to the count and the waiting counter.
Three changes were made, none of which moves a cycle:

* The place on the rings (own slot, outward reach) and the due starts are
  decoded from ``slice_id`` into registers. The syndrome and parity terms of
  each group of 16 data bits are formed from the bank input and registered
  with the response, so three XOR levels leave the ring's cycle
  (Specification, Lane slice). The bank input path to these registers keeps
  67.9 ps at SS before wires, against 359.7 ps before.
* The landing buffer compares its room with one, two and three entries
  before the arrivals come in, and adds the written entries to the drained
  count.
* ``due_left`` is formed from the due words not offered and the two offered
  words, so the taken flags pass only its last gates.

Synthesis (``make synth-slice``) after each change estimates these misses:

.. list-table:: Synthesis after each change
   :header-rows: 1

   * - commit
     - cells
     - registers
     - area, um2
     - 937 ps clock missed by
   * - 8a84142
     - 31,823
     - 10,323
     - 6,188.0
     - 167 ps
   * - c308d49
     - 32,171
     - 10,323
     - 6,215.9
     - 111 ps
   * - 4e45934
     - 31,677
     - 10,323
     - 6,197.1
     - 59 ps

.. list-table:: Slice timing, before and after
   :header-rows: 1

   * - figure
     - 3d3dde6
     - 4e45934
   * - synthesis estimate against 937 ps
     - missed by 228 ps
     - missed by 59 ps
   * - cells (registers)
     - 31,714 (10,243)
     - 31,677 (10,323)
   * - cell area, um2
     - 6,150.3
     - 6,197.1
   * - load and store elements per cycle, workload run
     - 8.000, 8.000
     - 8.000, 8.000
   * - load latency, farthest pair; credit return
     - 24; 6
     - 24; 6

The bench in the tree was built from 4e45934 (``make sim-build``, 4
threads). Workload, ordering, ecc, strides, backpressure, register_reset,
random seed 1 and the three review runs pass, with the figures above, 0
bounces, and C2 and C3 with no stall or wait event. ``make xcheck`` passes (6
operations sent and completed). The other bench runs were not run on this
RTL, and neither were the layout, equivalence or the scan shift simulation.

The clock is still missed. The latest paths of 4e45934 run from the
store-data buffer's due counts through the choice of both buffers and the
slot check to the response buffer's valid bits (-58.6 ps), and from the data
ring's inward input to a landing buffer entry's clock gate (-55.0 ps). Behind
them, by a timing of the netlist without wires, come the path from the
address ring input to the bank queue's counts of older store data and the
path from the read index through the same-word check to the read queue's
ages. A flag of a due count at 0, set a cycle ahead in the due buffers, took
the first of these off the list but gave a miss of 83 ps, led by the read
queue's ages, and was left out. Choosing the offered words a cycle ahead and
taking the same-word check off the read pop are the next steps.

A second pass made three more changes, none of which moves a cycle:

* The due buffers learn that a word left from the valid bits of the ring
  inputs (or the local register's room), looked up by the word's own
  destination, instead of from the data stops' slot check on the word that
  the load and store choice put forward. The store-data buffer's choice is
  then off the path to the response buffer's valid bits. The two offered
  words never share a destination, so they never compete for one slot; an
  assertion in the slice (``distinct_destinations``) holds this. The landing
  buffer opens the gates of every free entry that an arrival could fill, so
  its gate enables no longer wait for the taken flags. An entry that opens
  but is not written is free and takes a cleared value.
* The load return decodes the group-table entry of the landing head and of
  the entry behind it before the straight decision, which then picks one.
  The landing buffer forms its next count for each number of writes ahead of
  the taken flags.
* Each request in the bank queue counts down the cycles to its due cycle
  from ``6 + hold``, as the specification's Due cycle section describes,
  instead of counting its age. The oldest request's address and older-write
  count are held in registers that take those of the entry behind it on a
  pop, so the same-word check, the read pop and the read queue's due counts
  no longer wait for the selection by the read index.

Synthesis (``make synth-slice``) after each change of the second pass
estimates these misses:

.. list-table:: Synthesis after each change, second pass
   :header-rows: 1

   * - commit
     - cells
     - registers
     - area, um2
     - 937 ps clock missed by
   * - 793d4fe
     - 32,312
     - 10,323
     - 6,223.9
     - 54 ps
   * - c5af1fb
     - 32,353
     - 10,323
     - 6,227.6
     - 36 ps
   * - 2c3b4fd
     - 32,087
     - 10,354
     - 6,234.9
     - 6 ps

.. list-table:: Slice timing, second pass
   :header-rows: 1

   * - figure
     - 4e45934
     - 2c3b4fd
   * - synthesis estimate against 937 ps
     - missed by 59 ps
     - missed by 6 ps
   * - cells (registers)
     - 31,677 (10,323)
     - 32,087 (10,354)
   * - cell area, um2
     - 6,197.1
     - 6,234.9
   * - load and store elements per cycle, workload run
     - 8.000, 8.000
     - 8.000, 8.000
   * - load latency, farthest pair; credit return
     - 24; 6
     - 24; 6

Every landed step was run on a private build of the bench as it stood in
the tree (the simulator command of ``make sim``, 4 threads, outside the
repository, since the bench was being changed). Workload, ordering, ecc,
strides, backpressure, register_reset, random seed 1 and the three review
runs pass on each, with the figures above, 0 bounces in the workload run
and no stall or wait event in C2 and C3. ``make xcheck`` passes on 2c3b4fd
(6 operations sent and completed). Lengths, core_reset, registers,
starvation and random seed 2 were not run, nor were the layout, equivalence
or the scan shift simulation. The ring ports are unchanged.

Two further changes were tried and left out. Looking up the room of every
candidate beside the due buffers' choice gave a miss of 58 ps on c5af1fb and
of 30 ps with the bank queue change, against 6 ps without it, for 415 more
cells. Decoding the landing buffer's write places from the taken flags gave
a miss of 77 ps, with paths that it does not touch among the latest. Both
fall within the estimate's spread between nearly equal sources, which was
again about 50 ps.

The clock is still missed by 6 ps, short of the 40 ps of margin that the
spread calls for. With four paths of each kind, the latest run from the
data ring inputs through the landing buffer's taken flags to its entries'
data (-5.8 ps) and through the due words' taken flags to the waiting
counter (-5.7 ps), then from the store command queue's read pointer to its
count (+5.6 ps) and from the landing read pointer to the group table's
clock gates (+6.8 ps). Registering the offered words' choice a cycle ahead
has not been made.
