Rate trace: where the workload run loses its cycles
===================================================

The workload run misses the sustained rate (7.374 load and 7.894 store
elements per cycle against 8), and the review run of case C4 misses the load
latency (31 cycles against 26). This run traces the workload run cycle by
cycle to find the cause, and the specification's Equal path length section
was rewritten from it. No RTL was changed, and the new design is not built.

The bench was built unchanged but for monitors, in a private copy outside the
repository, with the simulator command of ``make sim``. The monitors print, in
every cycle and for every slice, the bank queue (count, head, hold, pop), the
address-ring request, the bank port (reads outstanding, response buffer,
response and its delivery), the command queue and store path, both data-ring
arrivals and slot masks, the landing buffer and the lane port, and for the
spine the issue control's pending, go, pause and credit flags. The run is the
workload run at seed 1 (``+test=workload +seed=1``), which gave the committed
figures again::

   FIGURE load_elements_per_cycle 7.374
   FIGURE store_elements_per_cycle 7.894
   FIGURE load_latency_cycles 24
   NOTE [workload] WAIT_EVENTS 94

Every load element was followed from its issue through the bank queue, the
bank port and the ring to its lane. An on-time remote element reaches its
lane's stop 19 cycles after issue (19,465 elements were measured with exactly
``hops(s, d)`` cycles on the ring), so every cycle that a lane lost was
charged to the element it waited for.

Cause
-----

The diagnosis in the specification is confirmed, and the trace adds a third
effect that it did not name.

1. The hold ahead of the bank queue's single read makes every request of a
   bank late once a change of rotation shortens that bank's hold, for as
   long as requests arrive every cycle. The lateness is constant over an
   operation and carries into the next one: with load offsets 0 to 7 and
   then 1, 0, 3, 2, 5, 4, 7, 6, the requests of bank 1 were 6 cycles late in
   the third operation and 14 in the tenth, and some banks in the last five
   operations were up to 39 cycles late. The command queue does the same to
   stores, up to 10 cycles late in the operations after a change.
2. Late elements meet on-time or differently late elements in their
   destination slot. The blocked word waits in the response buffer, the bank
   queue behind it fills, bank credits run out and the slice raises
   ``waiting``, so issue stops for the whole unit. From the twelfth load
   operation on, issue paused for 76 cycles and stopped on bank credits for
   25.
3. The local pair is not held, so its path is 8 to 11 cycles shorter than a
   remote pair's. A lane that changes from its own bank to a remote one
   waits for that difference. At the first change of the run (offset 0 to
   1) every lane lost about 10 cycles, 76 in all, and the same happens in the
   measured window at offset 0 to 3. Stores at offset 0 do the same to the
   banks.

Case C4 is effect 1 on an idle unit: the second load's request for lane 0
waits in bank 7's queue behind the first load's request for lane 6, which is
held 7 cycles.

First boundaries
----------------

The second load operation (offset 1) gives bank 1 to lane 0 with a hold of
8, the third (offset 2) gives it to lane 7 with a hold of 2. The monitor line of slice 1
reads ``bq`` count, valid, held, write, lane, tag and pop. Nine requests for
lane 0 stand in the queue, each held 8 cycles, and the first request of the
third operation, written in cycle 330, leaves in cycle 339 instead of 333::

   P 330 1 bq 9 1 0 0 0 55 1 rq 1 0 7 64 3 ...
   P 338 1 bq 9 1 0 0 0 63 1 rq 1 0 7 72 3 ...
   P 339 1 bq 9 1 0 0 7 64 1 rq 1 0 7 73 3 ...

.. list-table:: Lane 7 across the first change from bank 0 to bank 1
   :header-rows: 1

   * - lane element
     - bank
     - issue
     - written
     - popped
     - inserted
     - at the stop
     - to the lane
   * - 254
     - 0
     - 325
     - 329
     - 330
     - 336
     - 344
     - 346
   * - 255
     - 0
     - 326
     - 330
     - 331
     - 337
     - 345
     - 347
   * - 256
     - 1
     - 327
     - 330
     - 339
     - 345
     - 352
     - 354

Lane 7 takes nothing in cycles 348 to 353, six cycles, and every element of
the third operation from bank 1 stays 6 cycles late to its end.

At the change from the eleventh operation (offset 3) to the twelfth (offset
2) the chain reaches the spine. Lane 6's element 1402 from bank 1, issued in
cycle 1473 and 11 cycles late from the bank queue, is due into the inward
leg in cycle 1498, while bank 0's elements for lane 6 of the twelfth
operation, themselves 6 cycles late, pass slice 1 in inward slot 6 in every
cycle. The word waits 27 cycles (``bp`` outstanding, waiting, valid, lane,
tag, delivered; ``im`` is the inward slot mask)::

   P 1497 1 bq 15 1 0 0 7 64 1 ... bp 7 1 1 6 57 1 ... im 20
   P 1498 1 bq 15 1 0 0 7 65 1 ... bp 7 1 1 6 58 0 ... im 40
   P 1506 1 bq 22 1 0 0 7 66 0 ... bp 8 8 1 6 58 0 ... w 1 ... im 40
   S 1509 go 00 pend 80 cand 80 pause 0 lo ff bo fd ...
   S 1511 go 00 pend 80 cand 80 pause 1 lo ff bo fd ...

Bank 1's queue fills and its credits run out in cycle 1509 (``bo fd``), the
slice raises ``waiting`` and issue pauses from cycle 1511.

Lost cycles
-----------

.. list-table:: Lane cycles lost in the load phase, by the element waited for
   :header-rows: 1

   * - cause
     - operations 2 to 8
     - operations 9 to 16 (rate window)
   * - local pair, shorter path
     - 76
     - 0 (hidden by the lateness below)
   * - late from the bank queue, behind a held request
     - 39
     - 122
   * - on time, through the skew buffer
     - 1
     - 0
   * - late from the bank queue, then blocked in its slot
     - 0
     - 218
   * - issued late: pause for a waiting slice, bank credits
     - 0
     - 443
   * - total
     - 116
     - 783

.. list-table:: Issue cycles lost
   :header-rows: 1

   * - phase
     - pause for a waiting slice
     - bank credits
     - command or data credits
   * - loads, operations 12 to 16
     - 76
     - 25
     - 0
   * - stores
     - 0
     - 15
     - 3

The store phase lost 135 bank-write cycles, summed over the eight banks, at
the changes of rotation, and its issue stopped for 18 cycles. The lanes
handed over their store data at 8.000 elements a cycle throughout.

Fix
---

The specification now spends every hold after the single read at the
source, never before it, and releases each word at its due cycle (Equal path
length, Lane slice, Pipeline and latency):

* A load request leaves the bank queue as soon as the bank port can take it.
  The checked word waits in the response buffer, now 15 entries in any order,
  until it is due.
* A store command reads the store buffer after a fixed 5 cycles, the same
  for every command, and the word waits in a new store-data buffer of 10
  entries until it is due. The fixed wait makes a store's path as long as a
  load's, which removes case C2.
* The local pair is held too, so every element reaches a destination of rank
  ``rd`` ``16 + rd`` cycles after issue, from every source. The common path
  is counted per destination, which keeps the longest hold at 8 cycles
  instead of 11 for one path for all.
* Each slice inserts up to two due words a cycle, for different
  destinations, through the two candidate inputs that each data-ring stop
  already has (today one response and one store element).

A timing model of the new rules (every element on time, issue one group a
cycle) was run on the workload's operation sequence and on the review cases.
It counts the words due at each slice in each cycle, the elements in each
ring slot at each stop and the words waiting in each buffer. It is a model of
the specification, not a simulation of any RTL.

.. list-table:: Timing model of the new rules
   :header-rows: 1

   * - sequence
     - most words due at a slice in a cycle
     - slot collisions
     - most words waiting
     - most reads counted
   * - workload loads (16 x 1024)
     - 2 (in 116 slice cycles)
     - 0
     - 8
     - 14
   * - workload stores (12 x 1024)
     - 2 (in 112 slice cycles)
     - 0
     - 8
     - none
   * - C2, load then store
     - 1
     - 0
     - 8
     - 8
   * - C3, store then store
     - 2
     - 0
     - 8
     - none
   * - one-group loads, random offsets
     - 4
     - 0
     - 8
     - 14

With every element on time each lane and each bank receive one element in
every cycle, so both rates should reach 8.000. Operations of one group with
a new rotation in every cycle can make three or four words due at once at a
slice, and the third leaves a cycle late.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - measured now
     - expected with the change
   * - load elements per cycle
     - 7.374
     - 8.000
   * - store elements per cycle
     - 7.894
     - 8.000
   * - issue cycles paused in the load phase
     - 76
     - 0
   * - load latency, farthest pair, idle unit
     - 24
     - 24 (21 for lanes 3 and 4, from every bank)
   * - review_c4, second load
     - 31
     - 24
   * - slice cells
     - 22,705
     - about 26,600

The cell estimate adds about 1,800 flops (response buffer 7 entries of 77
bits, store-data buffer 8 entries of 95 bits, bank queue 4 entries of 93
bits, due counts of 4 bits) and about 2,500 cells of logic (two reads from
each buffer, the bank queue's write ports, the due counts and the choice of
two words), less about 330 for a command queue of 18 instead of 24 entries.
At the flops' share of the area this is about 20% more cell area, which
the slice's 5:1 outline at 47.8% utilization does not hold.

RTL that the change touches
---------------------------

.. list-table::
   :header-rows: 1

   * - module
     - registers and logic
   * - ``vlsu_pkg``
     - ``BANK_QUEUE_DEPTH`` 28, ``COMMAND_QUEUE_DEPTH`` 18,
       ``RESPONSE_BUFFER_DEPTH`` 15, new ``READ_QUEUE_DEPTH`` 8 and
       ``STORE_DATA_DEPTH`` 10
   * - ``vlsu_slice``
     - ``hold``: ``8 + rank(d) - rank(s) - hops``, 8 for the own slot
       instead of 0, ``LONGEST_PATH`` goes; the response and store outputs
       become a first and a second candidate, each with its destination,
       leg and local flag, wired to both data stops, the landing buffer's
       local port and the bank queue's local store port; per-candidate
       inserted flags replace ``response_delivered`` and
       ``store_delivered``; the status unit gets a due word left behind
   * - ``vlsu_bank_queue``
     - ``head_held`` and the hold compare go, ``head_valid`` is
       ``count != 0``; ``fresh`` and ``age`` become a due count per entry,
       ``6 + hold`` in the cycle after the write and counting down to 0, read
       out with the head
   * - ``vlsu_bank_port``
     - ``head_pop`` also needs fewer than ``READ_QUEUE_DEPTH`` reads at the
       bank; ``u_reads`` holds ``READ_QUEUE_DEPTH`` reads with their due
       counts, which count down in the queue; ``response_read`` carries the
       count; ``u_waiting`` becomes the response buffer (valid, due count,
       lane, tag, id, error and data per entry, written into any free entry)
       with two reads for different lanes; ``outstanding`` falls by up to two
       a cycle; the ``read_accounting`` assertion follows
   * - ``vlsu_store_path``
     - ``head_held`` compares the entry's ``age`` with the fixed 5 instead of
       ``hold[head_bank]``; the due count of the command is formed at the
       read from ``age`` and ``hold[head_bank]`` and kept with
       ``pending_target``; ``u_skid`` becomes the store-data buffer of
       ``STORE_DATA_DEPTH`` entries with a due count each and two reads for
       different banks; ``read`` counts the buffer and ``pending`` against
       ``STORE_DATA_DEPTH``
   * - ``vlsu_data_stop``
     - inputs ``response`` and ``store`` become the first and second
       candidate of either kind, the first taking priority for a slot,
       ``response_inserted`` and ``store_inserted`` become per-candidate
       flags
   * - ``vlsu_slice_status``
     - ``response_blocked`` and ``store_blocked`` become one input, a due word
       left in a buffer in this cycle, counted against ``wait_limit``
   * - ``vlsu_issue_control``
     - no logic change; its credit counters follow the package's depths

``vlsu_landing_buffer``, ``vlsu_load_return``, ``vlsu_address_stop`` and the
SEC-DED modules do not change.

Not checked
-----------

The new design is neither built nor simulated, and the expected figures come
from the timing model above, which assumes every element on time and checks
no credit counter cycle by cycle. The pipeline model (Models) still models the
hold ahead of the bank queue and has not been rerun. Several bench checks
follow the old rules and will fail on the new design: the isolated-groups
check of the ordering run expects 24 cycles for every remote pair and one
common store delay for all banks, where the new rules give ``21 + rd`` for a
lane and ``16 + rb`` from issue for a bank, the local pair included. The cost
estimate is not a synthesis. Mixed streams were traced only as far as the
workload run's unmeasured tail, and their behaviour in the specification (a
load within 15 cycles of a store loses up to 14 cycles in every lane) is
derived, not measured. The third table of the design review records the
previous review's confirmations of the held scheme, which no longer apply.
