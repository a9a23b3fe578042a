Specification
=============

Pulpit-VLSU is the vector load-store unit of one vector core of the
accelerator. It sits between the core's eight lanes to the north and eight
L2 banks to the south, runs on a 1.067 GHz core clock in ASAP7 and moves up
to eight 64-bit elements per cycle. The ports, registers and outcomes seen
from outside are in the interface chapter; this chapter gives the design
behind them.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
   * - top
     - ``pulpit_vlsu``: spine, clock trunk, ring turns
     - 1
     - 17,000
   * - partition
     - ``vlsu_slice``, hardened
     - ``u_slice_0`` to ``u_slice_7``
     - 21,000 each

Slices are numbered 0 to 7 from west to east. Slice ``k`` serves lane ``k``
and bank ``k``. Slices 0 to 3 are placed mirrored about the y axis (MY) and
slices 4 to 7 unmirrored (R0). A slice learns its index only from its tie
input ``slice_id``. Its rank is its distance from the spine: 0 for slices 3
and 4, 3 for slices 0 and 7. ``slice_id[2]`` gives its half (1 for the east
half) and ``slice_id[1:0]`` its slot on the address ring.

The constants below are in ``vlsu_pkg``.

.. list-table:: Sizes
   :header-rows: 1

   * - constant
     - value
     - meaning
   * - ``OUTSTANDING_GROUPS``
     - 48
     - skew-buffer credits and group-table entries per lane (accepted 32 to 64)
   * - ``TAG_MODULUS``
     - 96
     - lane tags count modulo twice ``OUTSTANDING_GROUPS``
   * - ``BANK_QUEUE_DEPTH``
     - 28
     - bank-queue entries and bank credits per bank
   * - ``COMMAND_QUEUE_DEPTH``
     - 18
     - store-command queue entries and command credits per lane
   * - ``READ_QUEUE_DEPTH``
     - 8
     - reads outstanding at one bank, from the request register to the
       response
   * - ``RESPONSE_BUFFER_DEPTH``
     - 15
     - reads from the request register until their words leave the slice,
       and response-buffer entries
   * - ``STORE_DATA_DEPTH``
     - 10
     - store words from the store-buffer read until they leave the slice, and
       store-data buffer entries
   * - ``LANDING_BUFFER_DEPTH``
     - 8
     - landing-buffer entries per lane
   * - ``STORE_BUFFER_DEPTH``
     - 128
     - store-buffer entries per lane (one SRAM)

Rings
-----

Both rings run through every slice on two legs. The outward leg runs from the
spine towards the far end of each half and the inward leg back. Every stop
registers each leg once, so every hop is one cycle. A slice takes its ring
inputs at its near edge (outward leg) and far edge (inward leg), passes them
through a little logic into the stop's register, and drives the register
straight to the opposite edge.

Address ring
~~~~~~~~~~~~

The outward leg carries requests from the spine into one half in four slots,
slot ``s`` for the slice with ``slice_id[1:0] = s``, and a configuration
field. The spine drives it from ``spine_east`` into slice 4 and from
``spine_west`` into slice 3, and each of these stops also registers the
inward leg of its own half (slice 4's and slice 3's inward outputs). A slice takes its own slot, forwards it with
``valid`` cleared and forwards the other slots and the configuration
unchanged. The outward outputs of slices 0 and 7 are left open.

.. list-table:: Address-ring slot (``aring_slot_t``, 40 bits, LSB first)
   :header-rows: 1

   * - field
     - bits
     - load request (kind 0)
     - store command (kind 1)
   * - ``valid``
     - 1
     - slot holds a request
     - slot holds a command
   * - ``kind``
     - 1
     - 0
     - 1
   * - ``address``
     - 26
     - bank-local word address
     - bank-local word address
   * - ``index``
     - 3
     - destination lane
     - destination bank
   * - ``tag``
     - 7
     - lane tag in the destination lane
     - store-buffer entry in this lane
   * - ``id``
     - 2
     - operation id
     - operation id

The configuration field (``slice_config_t``, 5 bits) holds
``correct_enable`` and ``wait_limit`` from the ``CONTROL`` register and sits
above the four slots.

The inward leg carries each slice's status back to the spine, one field of
13 bits (``slice_status_t``) per slice at ``[s*13 +: 13]``. A slice replaces
its own field with its status register and forwards the others. The inward
inputs of slices 0 and 7 are tied to 0. Every status bit stands for one
event in the cycle before the field was registered.

.. list-table:: Status field (``slice_status_t``, LSB first)
   :header-rows: 1

   * - field
     - event
   * - ``loaded``, ``loaded_id``
     - a load element of operation ``loaded_id`` was handed to the lane;
       returns one skew-buffer credit
   * - ``stored``
     - a store element was taken from the lane
   * - ``bank_credit``
     - a bank-queue entry was freed
   * - ``command_credit``
     - a store command left the command queue
   * - ``ack``, ``ack_id``
     - a store element of operation ``ack_id`` was written into the bank
       queue (one a cycle, see Bank port)
   * - ``ecc_corrected``, ``ecc_uncorrectable``
     - a read word had a correctable or an uncorrectable error
   * - ``bounced``
     - a load element found the landing buffer full and went round again
   * - ``waiting``
     - an element has waited ``wait_limit`` cycles or more for a data-ring
       slot (a level, not an event)

Data ring
~~~~~~~~~

The data ring is one loop of 18 stops, in this order: ``spine_east``, the
outward legs of slices 4, 5, 6 and 7, the turn, the inward legs of slices 7,
6, 5 and 4, ``spine_west``, the outward legs of slices 3, 2, 1 and 0, the
turn, and the inward legs of slices 0, 1, 2 and 3. The top joins each far
slice's outward outputs to its own inward inputs (the turns). The spine stops
only register the slots. Each leg has eight slots, slot ``k`` for traffic to
slice ``k``.

.. list-table:: Data-ring slot (``dring_slot_t``, 95 bits, LSB first)
   :header-rows: 1

   * - field
     - bits
     - load data (kind 0)
     - store data (kind 1)
   * - ``valid``
     - 1
     - slot holds an element
     - slot holds an element
   * - ``kind``
     - 1
     - 0
     - 1
   * - ``bounce``
     - 1
     - the element has passed its destination once
     - 0
   * - ``id``
     - 2
     - operation id
     - operation id
   * - ``field``
     - 26
     - bits 6:0 lane tag, bit 7 error, others 0
     - bank-local word address
   * - ``data``
     - 64
     - corrected data, or as read
     - store data

A source slice ``s`` sends to destination ``d`` on the leg that reaches ``d``
first: outward if ``d`` is in the same half with a higher rank, inward
otherwise. Traffic between a bank and the lane of the same slice takes the
local path, a register in the slice that counts as one hop, and never uses
the ring. At its stop a slice sees slot ``d = s``
of each leg's input and takes the element if it can; it inserts its own
elements, up to two a cycle on the two legs together, into empty slots of
the legs' outputs. An element already on the
ring is never held back, so a slot that is full at the input stays full at
the output unless its destination takes it.

Equal path length
~~~~~~~~~~~~~~~~~

Every element, load data or store data, reaches its destination ``d``
exactly ``16 + rd`` cycles after the cycle in which it was issued, where
``rd`` is the destination's rank. For a remote pair this is the cycle in
which the element is in slot ``d`` at the input of ``d``'s stop. For the
local pair it is the cycle in which the word is written into the own landing
buffer or bank queue. Two on-time elements for one destination that are in
one slot at one stop in the same cycle would therefore have been issued in
the same cycle, and a cycle issues at most one element per destination (one
load element per lane or one store element per bank, and never both kinds).
On-time elements never meet, and a lane or a bank receives its on-time
elements one a cycle in issue order, whichever slice they come from.

The path lengths are counted for a source slice ``s`` and a destination
``d`` with ranks ``rs`` and ``rd``. For a load the source is the bank slice
and the destination the lane slice, for a store the other way round.

.. list-table:: Path lengths
   :header-rows: 1

   * - term
     - value
   * - ``reach(s)``, address-ring hops from the spine stop to ``s``
     - ``rs + 1``
   * - ``hops(s, d)``, local pair (the local register)
     - 1
   * - ``hops(s, d)``, same half, ``rd > rs`` (outward)
     - ``rd - rs``
   * - ``hops(s, d)``, same half, ``rd < rs`` (inward)
     - ``rs - rd``
   * - ``hops(s, d)``, other half (inward, spine stop, outward)
     - ``rs + 2 + rd``
   * - shortest path, issue to destination
     - ``8 + rs + hops(s, d)``
   * - common path, issue to destination
     - ``16 + rd``
   * - ``hold(s, d)``
     - ``8 + rd - rs - hops(s, d)``

The shortest path of a load is the address ring (``rs + 1``), one cycle in
the bank queue, the request register, the L2's 4 cycles, the response
register with the check, and ``hops(s, d)`` on the data ring. The shortest
path of a store is the address ring, one cycle in the command queue, a fixed
wait of 5 cycles, the store-buffer read, and ``hops(s, d)``. The fixed wait
is the same for every command, so it never makes a later command late, and
it makes the two kinds equal: without it a store's common path would be
``11 + rd``, and a load element and a store element issued 5 cycles apart
would meet in one slot. The longest path to ``d`` runs from the far slice of
the other half and has no hold.

.. list-table:: Holds
   :header-rows: 1

   * - pair
     - ``hold(s, d)``
   * - local pair
     - 7
   * - same half, outward
     - 8
   * - same half, inward
     - ``8 - 2 * (rs - rd)``: 6, 4 or 2
   * - other half
     - ``6 - 2 * rs``: 6, 4, 2 or 0

The hold is spent after the single read at the source (the L2 for a load,
the store buffer for a store), never before it, in a buffer whose words can
leave out of order. A load request
leaves the bank queue as soon as it is at the head and the bank port can take
it, and its checked word waits in the response buffer. A store command leaves
the command queue after the fixed wait, and its word waits in the store-data
buffer. Neither queue holds an entry back for its hold, so a change of
rotation never leaves a request or command late behind another one.

Due cycle
  An element is due for insertion ``7 + hold(s, d)`` cycles after the cycle
  in which its request or command was on the slice's address-ring input. Every request and
  command carries a count of the cycles left to its due cycle. The count is
  ``6 + hold(s, d)`` in the cycle after the request or command is written,
  falls by one in every cycle wherever the element is kept (bank queue,
  request register, read queue, response register and response buffer for a
  load; command queue, read stage and store-data buffer for a store), and
  stays at 0. A word whose count is 0 is due. A word still in the slice
  after its due cycle is late.

Insertion
  In every cycle the slice offers at most two due words, load words before
  store words. The second word offered must have a destination other than
  the first word's, so the two never compete for one slot. A remote word goes
  into slot ``d`` of the leg that reaches ``d`` first if that slot is empty at
  the stop's input, and a local word into the local register if it is empty
  or empties in that cycle. From the local register a store word goes into
  the own bank queue in the next cycle, and a load word into the landing
  buffer's own-bank port once the landing buffer has room. Both words may go
  into the same leg. A word that is not inserted
  stays in its buffer and is offered again in the next cycle. The order in
  which waiting due words of one buffer are offered is free, since the lane
  orders load elements by tag and the hazard table orders stores.

A due word can miss its cycle only in these cases, and it then leaves late:

* More than two words of the slice are due in one cycle. Two words of one
  kind due in the same cycle come from different issue cycles with different
  holds, so they have different destinations. Three words due in one cycle
  need two changes of hold within 8 issue cycles. In unit-stride operations
  the hold of a source changes only with the rotation, so back-to-back
  operations of at least 8 groups never make more than two words due in one
  cycle. Operations of one group each, with a new rotation in every cycle,
  can make up to four words due in one cycle at one slice.
* The element was late before it was due (a busy or slow bank, a full
  buffer). A late element in a slot can in turn keep an on-time element out
  of that slot.
* Another due word for the same destination is offered in the same cycle.
  This happens when a late load word for lane ``d`` and an on-time store
  word for bank ``d`` are due at one slice in one cycle.
* The landing buffer of the destination is full, and the element bounces
  (see Bounce).

A word left in its buffer past its due cycle for ``wait_limit`` cycles raises
``waiting``, issue pauses and the ring drains (see Waiting flag), so a late
word always leaves.

Store data reaches a bank 15 cycles later than a load request of the same
issue cycle, so a load that follows a store finds up to 15 of that store's
writes in every bank queue. The bank port therefore serves load requests
ahead of older store data (see Bank port), and the load's requests leave on
time. The waiting writes go to the bank in cycles without a load request,
at the latest in the 15 idle bank cycles that the next change from loads to
stores leaves.

The farthest pair has no hold, so the load latency stays at 24 cycles for
lanes 0 and 7. On an idle unit a lane of rank ``rd`` receives from every
bank, its own included, ``21 + rd`` cycles after the sequencer handshake.

Bounce
~~~~~~

A lane slice takes load data from both legs and from its own bank into the
landing buffer. If the landing buffer has no room, the element stays in its
slot with ``bounce`` set, goes round the loop and comes back. An element with
``bounce`` set wins over one without at its destination. Each such event is
reported as ``bounced`` and counted in ``BOUNCES``. A bank slice always takes
store data, since the bank credit was taken at issue.

Ordering
~~~~~~~~

A load reaches its bank queue before any store that issues after it. Load
requests never wait on the way, since the bank queue credit was taken at
issue. A load request is written into the queue of bank ``b`` ``1 + rb``
cycles after its issue, and store data no earlier than ``16 + rb`` cycles
after its issue (see Equal path length), so the load is at least 15 cycles
ahead of the data of every later store. This holds only if no request of a
later group enters the address ring before every request of the earlier
group has entered it. The issue control therefore sends groups, and
operations, strictly in order: a group whose elements meet on a bank leaves
over several cycles, and the next group waits for its last element.

Stores do not reach a bank in issue order. The hazard table keeps every store
from the cycle in which it passes the hazard check until its last element has
been written into its bank queue, and a load or a store waits in the hazard
stage while its range overlaps a store in the table (read after write and
write after write). A load that passes the hazard stage after such a store
therefore finds the store's data already in the bank queue, and the bank
port keeps the load's request behind any store data for the same word
(read after write). Store data leaves the bank queue in the order in which it
was written, so a later store's data for a word follows an earlier one's
(write after write). Store data never leaves ahead of a load request written
before it (write after read). Completion is counted per operation
id, so the acknowledges of one store never complete another. An operation waits at the head of the
operation queue while an earlier operation of its id is not complete.

Spine
-----

The spine is the flat logic of the top level. Its pipeline is:

.. list-table:: Spine pipeline
   :header-rows: 1

   * - stage
     - register
     - work
   * - 1
     - operation queue head
     - sequencer inputs straight into an offer register, which is the queue
       head when the queue is empty and counts as one of its four entries;
       the far end of the range is formed from the offer register and kept
       in each entry; an operation leaves the head when its id is free
   * - 2
     - range register
     - word range ``[low, high]`` of the operation, from its base and far
       end
   * - 3
     - hazard register
     - compare with the four entries of the hazard table; a store enters the
       table as it leaves this stage
   * - 4
     - spine stop outward registers
     - address generation for one group, credit check, requests into the
       address ring

The range of an operation is the span of its words, on word addresses (byte
address bits 31:3). The operation queue forms the far end, the word of the
last element, ``base + stride * last_index`` with a signed stride, from the
offer register in one sum, and keeps it in each entry. The range stage takes
``low`` and ``high`` from the base and the far end by the sign of the stride.
A range whose far end lies below 0 or above the top word leaves the address
space and covers the whole address space. Operations whose ranges are
disjoint never wait for each other, while strided operations whose ranges
interleave without sharing a word can.

The address generator holds the running group base and the multiples 0 to 7
of the stride, computed once per operation, and adds them for the eight
elements of a group. A group issues the elements whose credits are held. An
element ``e`` of lane ``l`` to bank ``b`` needs:

.. list-table:: Credits
   :header-rows: 1

   * - credit
     - per
     - count
     - taken
     - returned by
   * - skew buffer
     - lane
     - ``OUTSTANDING_GROUPS``
     - load element to lane ``l``
     - ``loaded``
   * - bank queue
     - bank
     - ``BANK_QUEUE_DEPTH``
     - load or store element to bank ``b``
     - ``bank_credit``
   * - store command
     - lane
     - ``COMMAND_QUEUE_DEPTH``
     - store element of lane ``l``
     - ``command_credit``
   * - store data
     - lane
     - elements taken from the lane and not yet commanded
     - store element of lane ``l``
     - ``stored`` (adds one)

Per lane the spine also keeps the lane tag (advanced only when a load element
goes to that lane, modulo ``TAG_MODULUS``) and the store-buffer pointer
(advanced for each store element of that lane, modulo 128). Within one cycle
a group can send one element to each address-ring slot, that is one load
request per bank or one store command per lane, and at most one element per
bank, so stores whose elements meet on a bank also leave over several
cycles. A returned credit can be used in the cycle after its counter
updates. Elements that meet on a slot leave in element order over later
cycles. The next group, of this operation or the next, starts only after the
last element of the group has left.
There is no idle cycle between groups or operations while credits are held.
An operation id becomes free about 30 cycles after the last group of its
operation issues: the last load elements reach lanes 0 and 7 21 cycles after
it, their ``loaded`` events reach the completion counter 5 cycles later, and
the next operation of that id then passes the head, range and hazard stages.
With four ids, back-to-back operations keep issue busy only when each has at
least 10 groups (80 elements), and shorter ones leave idle issue cycles.

Issue pauses while any slice reports ``waiting``: a slice's element that
cannot find a free data-ring slot is then let through by the ring draining.

Completion: per id the spine counts ``loaded`` (loads) or ``ack`` (stores)
events against the operation's length, pulses ``seq_done`` and, for a store,
clears its hazard-table entry. The register unit counts the ECC, bounce and
wait events.

Register port: a four-phase level handshake crosses between the domains. The
``reg_clk`` side raises a request level, the ``clk`` side sees it through a
two-flop synchronizer, performs the access, holds the read data and raises an
acknowledge level, which the ``reg_clk`` side sees through a two-flop
synchronizer. It then registers the read data (stable by then), pulses
``reg_ack`` and lowers its request; the ``clk`` side lowers its acknowledge
when it sees the request low. A core reset holds the ``clk`` side's
acknowledge low, so an access waits until the reset ends. An access is
performed once per request and only out of reset: a flag that the core reset
does not clear records that it was performed, and if the reset lowered its
acknowledge, the acknowledge is raised again after the reset without a
second access, with the read data held from the access. No access starts in
the ``reg_ack`` cycle. A register reset lowers the request, and the ``clk``
side follows.

Lane slice
----------

Address-ring stop
  Takes its own outward slot. A load request goes into the bank queue, a
  store command into the command queue. Both always have room, by credit.
  The status register is the slice's field of the inward output register.

Bank port
  The bank queue (``BANK_QUEUE_DEPTH`` entries) holds load requests and store
  data, each kind in the order in which it was written. It takes up to four
  writes a cycle (the address ring, the outward and inward slots and the own
  lane's store data), and their order within the cycle is free. When the bank
  takes the previous request or the request register is empty, the register
  takes the oldest load request if it is eligible, and otherwise the oldest
  store data, unless that data was written after the oldest load request.
  Store data therefore never passes a request for the same word (write after
  read) while the request waits for the read limits. A load request is
  eligible while fewer than
  ``READ_QUEUE_DEPTH`` reads are at the bank, fewer than
  ``RESPONSE_BUFFER_DEPTH`` reads are between the request register and
  leaving the slice, and no store data written into the queue before the
  request is for the same word (a 26-bit compare with every store data
  entry). Store data written in the same cycle as a request counts as later,
  since the hazard table keeps a load of a word until the data of every
  earlier store to that word is in the queue. No entry waits for its hold.
  Store data is encoded (SEC-DED generate) on its way into the request
  register. The store acknowledge is reported for store data written into
  the queue, not for the bank's write, so a store completes and frees its id
  while its data may still wait behind load requests. Up to three store
  elements can be written in one cycle and the status field carries one
  acknowledge, so the slice counts unreported acknowledges per operation id
  and reports one a cycle, taking the ids in turn. The read queue
  (``READ_QUEUE_DEPTH`` entries) holds the lane, tag, id and due count of each
  read at the bank. Each response is taken into the response register
  together with the first levels of its check, the syndrome and parity terms
  of each group of 16 data bits, which are formed from the bank's input. The
  rest of the check and the correction run in the next cycle. A checked word that is due
  can be inserted in that cycle. Otherwise it goes into the response buffer
  (``RESPONSE_BUFFER_DEPTH`` entries, written into any free entry), where it
  waits until it is due and then until it is inserted (see Equal path
  length). The response buffer offers up to two due words a cycle for
  different lanes.

Waiting flag
  ``waiting`` is raised while the slice has left a due word, load or store,
  in one of its buffers in each of the last ``wait_limit`` cycles. A word that
  is not yet due never counts, and neither does a word for the slice's own
  lane or bank, which waits for the landing buffer and not for a slot.

Landing buffer
  Eight entries with three write ports (outward leg, inward leg and own bank),
  taken in this order of priority: elements with ``bounce`` set, other ring
  elements (outward before inward), the own bank. It drains up to two
  elements per cycle: the next one in order straight towards the lane, when
  no skew-buffer read for it is in flight and the lane port register or the
  two entries behind it have room, and another into the skew buffer.
  Draining only one a cycle starved a lane fed on two paths at a change of
  rotation. The skew buffer is read one tag ahead in the same cycle as a
  straight element, so switching between the paths leaves no gap.

Skew buffer and group table
  One 128x64 SRAM, written at the element's lane tag. The group table has
  ``OUTSTANDING_GROUPS`` entries, at tag modulo ``OUTSTANDING_GROUPS``, each
  with an arrival bit, an error bit and the operation id. The next expected
  tag is read from the SRAM as soon as its arrival bit is set, and goes into
  the lane port register; an element that takes this path costs two more
  cycles than the straight one. Handing an element to the lane clears its
  entry and reports ``loaded``.

Store buffer and command queue
  One 128x64 SRAM, a FIFO of the lane's store elements, written straight
  from the lane port. The command queue (``COMMAND_QUEUE_DEPTH`` entries)
  holds store commands in order. Its head reads the store buffer at the
  command's tag no earlier than 6 cycles after the cycle in which the
  command was on the address-ring input, and only while fewer than ``STORE_DATA_DEPTH`` words are between the read and
  leaving the slice. The word read is due in the next cycle when its hold is
  0 or the command was late, and can then be inserted at once. Otherwise it goes into
  the store-data buffer (``STORE_DATA_DEPTH`` entries, written into any free
  entry) with its bank, address, id and due count, and waits until it is due
  and then until it is inserted, on the ring towards its bank or into the own
  bank queue for the local pair. The store-data buffer offers up to two due
  words a cycle for different banks.

All valid, arrival, error and pointer bits, the counts of entries and
reads (bank queue, read queue, response and store-data counts, the pending
acknowledges) and the count behind ``waiting`` are reset synchronously and
never sit behind a clock gate that the reset does not open. Due counts and
ages are payload of their entries and need no reset. Clock gates
(``vlsu_clock_gate``, with ``scan_en`` on the test enable) hold payload only:
ring data under its valid, queue and buffer entries, table entries.

Pipeline and latency
--------------------

.. list-table:: Load latency, farthest bank and lane, no contention
   :header-rows: 1

   * - step
     - cycles
   * - sequencer handshake to operation register
     - 1
   * - range
     - 1
   * - hazard check
     - 1
   * - address generation, credit check, into the spine stop
     - 1
   * - address ring, spine to slice 0
     - 4
   * - bank queue to bank port request register
     - 1
   * - L2 access (the L2's own)
     - 4
   * - response register at the bank port
     - 1
   * - SEC-DED check and correction, into the ring
     - 1
   * - data ring, slice 0 to slice 7
     - 8
   * - landing buffer to lane port register, in order and lane ready
     - 1
   * - total, from the sequencer handshake (limit 26)
     - 24

Credit return: the lane handshake frees an entry, the slice's status register
takes it at that edge, ``rank + 1`` inward hops bring it to the spine stop and
the counter updates one cycle later: 3 cycles for slices 3 and 4, 6 for slices
0 and 7. A returned credit can be used one cycle after that, so a credit loop
is the cycles from issue to the freeing event plus ``4 + rank`` of the
slice that frees it.

The queues and buffers are sized for one element per lane and bank in every
cycle, with every element on time. A buffer that the spine does not cover
by credits holds every element that its own count admits, since the L2 and
the ring cannot be stopped.

.. list-table:: Sizes at full rate
   :header-rows: 1

   * - queue or buffer
     - on time, per element
     - most at once
     - size
   * - skew buffer credits
     - freed by the lane handshake ``18 + rd`` cycles after issue, loop
       ``22 + 2 * rd``
     - 28 (lanes 0 and 7)
     - 48, room for L2 contention
   * - bank queue, load request
     - written ``1 + rb`` cycles after issue and read in the next cycle,
       loop ``6 + 2 * rb``
     - 12
     - 28
   * - bank queue, store data
     - written ``16 + rb`` cycles after issue and read in the next cycle,
       loop ``21 + 2 * rb``; at a change from stores to loads up to 15
       writes wait behind the load requests
     - 27 (banks 0 and 7, or 15 writes and 12 requests)
     - 28, one cycle of room for a busy bank
   * - command queue
     - written ``1 + rs`` cycles after issue and read 6 cycles later, loop
       ``11 + 2 * rs``
     - 17
     - 18, one cycle of room
   * - read queue
     - request register and the L2's 4 cycles
     - 5
     - 8, the bank port's limit
   * - response buffer count
     - request register, the L2's 4 cycles, response register, ``hold(s, d)``
     - 14 (hold 8)
     - 15
   * - store-data buffer count
     - read stage, ``hold(s, d)``
     - 9 (hold 8)
     - 10

A count is checked in the cycle before the read that it admits and does not
see a word that leaves in that cycle, so each count needs one entry more than
the most words at once. Every due count fits in four bits (at most
``6 + 8``).

Resets
------

``rst_n`` goes through a three-flop synchronizer (``vlsu_sync``) in the spine,
whose output is the synchronous reset of the spine and, through the clock
corridor, the ``rst_n`` input of every slice. A slice registers it twice more
before its own fan-out, so a slice leaves reset two cycles after the spine. The
spine holds ``seq_ready`` low until its slices are out of reset. ``reg_rst_n``
goes through its own three-flop synchronizer on ``reg_clk``.
