Models
======

The ordering and delivery rules of the Specification (sections Ordering,
Spine and Lane slice) are checked by two Murphi models in ``model/``, run by
the model checker Rumur. ``make model`` translates each model to C, compiles
it with ``-O2 -mcx16`` and explores every reachable state with four threads.
A model passes when no assertion fails, no state is stuck and every operation
can still complete from every reachable state. The models run outside CI.

Message model
-------------

``vlsu_messages.m`` describes the unit as messages between the spine, the
slices, the lanes and the L2. Every step moves one message, in any order that
the queues and rings allow, so it covers every timing of the paths. It holds
the operation queue with its wait for a busy id, the hazard stage and table,
group issue with per-lane tags and all four credits, the bank queue and the
L2 with its read responses, the data ring by destination with bounce, the
landing buffer and group table, the store buffer and command queue, the
status fields with their operation ids, and a core reset.

A load request is placed in its bank queue in the step that issues it. The
Ordering section lets no later store reach the bank first, and the pipeline
model checks that timing. Every other path takes any number of steps. The
bank takes the oldest load request when no older store data in its queue is
for the same word, and the oldest store data at any step. Store data counts
as taken, with its acknowledge, when it is written into the bank queue.

Every message that a state does not expect stops the run: an event for an id
that has no operation, an acknowledge of one operation counted against
another, a response with no read outstanding, a store command with no data,
a queue written beyond its credit and a tag whose group-table entry is live.

Pipeline model
--------------

``vlsu_pipeline.m`` is a cycle model of the spine pipeline and three slices.
One rule is one clock edge. Its stages are the operation queue head, the
range and hazard registers, group issue, the address ring by destination,
the status fields with their return time, and the data ring as a loop of
eight stops: both spine stops, one west slice of rank 0 and two east slices
of rank 0 and 1. Each slice has its bank queue, whose port takes the oldest
load request unless older store data is for its word or the response buffer
is full, and otherwise the oldest store data; the L2 at 4 cycles; the
response buffer and the store-data buffer, which keep every word until its
due count runs out; the insertion of at most two due words a cycle, load
words first and the second for another destination; the local register; the
landing buffer with bounce and its priorities; the group table, the lane
port, the store buffer, the command queue with its fixed wait and the
two-cycle store-buffer read; the acknowledges counted per id at the bank
queue and reported one a cycle; and the waiting flag. Issue pauses while a
slice reports ``waiting``. The environment may stall one bank, one lane's
load port or one lane's store data in up to four cycles of a run.

The holds follow ``hold(s, d) = C + rank(d) - rank(s) - hops(s, d)`` of
section Equal path length with the model's own loop: ``C`` is 4, a hop into
the next stop's slot or the local register counts 1, and the other half is
``rank(s) + 2 + rank(d)`` hops away. A request or command starts with a due
count of ``5 + hold`` and a command reads the store buffer two cycles after
it is written, so that both kinds reach a destination in the same number of
cycles, as in the unit.

Checks
------

Both models check the following at every state:

* a load element carries the value of the last earlier store to its word, or
  the word's initial value, never an older one (read after write) nor a later
  one (write after read);
* a bank never takes a write over a later store's value (write after write);
* each lane receives its load elements in sequence order;
* every completion event belongs to the operation that its id stands for;
* each store command reads the data of its own element;
* no credit is returned twice and no queue is written beyond its credit, so
  no credit goes negative;
* no lane tag lands on a live group-table entry;
* every operation can complete from every reachable state.

The pipeline model also checks that a due word blocked from its data-ring
slot gets it within 14 cycles: the wait limit of 2, four cycles until issue
pauses and eight cycles of store data that had already issued towards the
stop, and that no two words are inserted into one slot in one cycle.

Sizes and programs
------------------

Requests collide at these sizes: two elements meet on one bank, a store and
a load meet on one word, an id is reused, a landing buffer overflows and a
ring slot is busy.

.. list-table::
   :header-rows: 1

   * - size
     - message model
     - pipeline model
   * - slices, lanes and banks
     - 2
     - 3
   * - words
     - 3
     - 6
   * - operation ids
     - 2
     - 3
   * - operations per run, elements each
     - 3, up to 2
     - 3, up to 60
   * - skew-buffer credits, tags
     - 2, 4
     - 4, 8
   * - bank, command credits
     - 2, 1
     - 16, 10
   * - store buffer, landing buffer, response buffer, store-data buffer
     - 2, 1, 1, none
     - 12, 2, 4, 4

The credits of the pipeline model cover its own credit loops, so that a
store stream runs at one element per lane and cycle.

The message model starts from every pair of one-group operations (load or
store, one or two elements, any words) and from six programs of three
operations. The pipeline model runs six programs.

.. list-table::
   :header-rows: 1

   * - program
     - message model
     - pipeline model
   * - load, dependent store, load of the stored words
     - yes
     - yes, the store's data waits for the first load
   * - disjoint stores on a long and a local path, load of the first
     - yes
     - yes
   * - load whose elements meet on one bank, store on its last word
     - yes
     - yes
   * - id reused while a store of that id is still acknowledged
     - yes
     - yes
   * - core reset while the L2 owes reads, load after the reset
     - yes
     - no
   * - store, load of its words, store over them
     - yes
     - no
   * - read data for a lane meets a unit-stride store stream of 60 elements
     - no
     - yes
   * - back-to-back unit-stride loads at changing alignment
     - no
     - yes

Results
-------

One ``make model`` run with four threads on the project machine gave:

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - check time
     - result
   * - message
     - 6,457,235
     - 24,030,666
     - 208 s
     - no error
   * - pipeline
     - 77,126
     - 273,596
     - 102 s
     - no error

Translation and compilation add about three minutes. With the bank port
taking load requests ahead of older store data, the message model first
allowed store data to leave at any step and found a counterexample from the
start state of two operations: a load of one element of word 0, then a store
of two elements whose first is for word 0. The store's data reached bank 0
after the load's request and left first, and the load returned the store's
value (write after read broken). The Bank port section now lets store data
leave only when no load request was written before it, and both models pass
with that rule. The testbench holds the case as a directed run: a load of a
word whose request waits at a slow bank while a store to that word arrives.

``make model-faults`` runs each model with one rule replaced by the faulty
rule of a review finding, and expects the violation in the table.

.. list-table::
   :header-rows: 1

   * - faulty rule
     - message model
     - pipeline model
   * - a store enters the hazard table at its first issue (R1)
     - read after write broken
     - read after write broken
   * - acknowledges carry no id and count for the oldest store (R4)
     - read after write broken
     - not shown
   * - the next group starts while the current one waits for a slot (S1)
     - lane order broken
     - not shown
   * - a reused id does not wait for its earlier operation (S2)
     - event counted against another operation
     - event counted against another operation
   * - the core reset ends while the L2 owes reads (S4)
     - response with no read outstanding
     - not modelled
   * - issue does not pause for ``waiting`` (S3)
     - not modelled
     - not shown

The pipeline model does not show R4, S1 and S3 at its size. Its longest store
path is only a few cycles longer than a status return, so an early
completion comes after the store's data. Its groups have three elements, so
a slot delays the last one by two cycles at most, less than a store's path
is longer than a load's. The R1 case shows only with a one-element store,
because the hazard stage compares in every cycle and a store that issues
over several cycles is already in the table when the next operation leaves
the stage. S3 needs a word that is late by many cycles, since on-time words of
either kind never meet in a slot, and four stall cycles make no word that
late. For the same reason no run offers two due words for one destination in
a cycle, so the rule against it (review of the response-buffer scheme, R2)
is checked only by the assertion that no slot takes two words in a cycle,
which no run reaches.

What the models leave out
-------------------------

* SEC-DED, error flags, ECC and bounce counters, the register port and scan.
* The range: hazards are checked on the words that two operations share,
  where the unit checks the span from the first word to the last. The
  models therefore wait less where strided ranges interleave, which is the
  harder case.
* The lane port register and the straight path past the skew buffer. An
  element is handed to the lane from the group table.
* The full ring of 18 stops and ranks 2 and 3. The holds are computed for
  the model's own loop.
* Operations of more than one group in the message model, and the core reset
  in the pipeline model.
* ``seq_done`` timing and the counts to the sequencer.

Decisions
---------

These points are not settled by the Specification. The models take them as
follows.

* Read data for the slice's own lane that finds the landing buffer full
  waits in the response buffer.
* The hazard table has one entry per operation id. An id is busy from the
  cycle in which its operation leaves the queue head.
* The L2 reads the word at the request transfer.
* With acknowledges that carry no id (the R4 rule), the spine would credit
  the oldest store in flight.
* A word counts as waiting from its due cycle, and a word for the slice's
  own lane or bank never counts.
* Of the due words of a buffer, the oldest are offered first.
* Unreported acknowledges of one id are reported in the order of their
  writes.
* In the message model the bank may take store data at any step, which
  covers the rule that it does so only in cycles without an eligible
  request.
* The pause bound of 14 cycles is the model's own. The Specification states
  no bound on how long an element may wait after it raised ``waiting``. The
  store data that keeps passing after issue pauses grows with the command
  queue and the path to the stop, so in the unit it is longer.
