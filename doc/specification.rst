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
     - 24
     - bank-queue entries and bank credits per bank
   * - ``COMMAND_QUEUE_DEPTH``
     - 24
     - store-command queue entries and command credits per lane
   * - ``RESPONSE_BUFFER_DEPTH``
     - 8
     - reads outstanding at one bank, with their responses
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
     - a store element of operation ``ack_id`` was taken by the bank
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
local path and never uses the ring. At its stop a slice sees slot ``d = s``
of each leg's input and takes the element if it can; it inserts its own
element into an empty slot of the leg's output. An element already on the
ring is never held back, so a slot that is full at the input stays full at
the output unless its destination takes it.

Equal path length
~~~~~~~~~~~~~~~~~

A slot that passes a stop full every cycle would keep that stop's own
element out for as long as the stream lasts. At a change of rotation between
two unit-stride operations, lane ``d`` briefly receives from two banks: the
bank of the older operation and that of the newer one. If the newer bank is
nearer to ``d`` on the same leg, the older bank's elements, issued up to six
cycles earlier but with the longer path, pass the newer bank's stop in slot
``d`` just when the newer bank wants to insert. The newer bank then carries a
backlog that it never works off at full rate, and its buffers fill until
issue stops. Every remote element is therefore held at its source so that
its whole path, from issue to its destination's stop, takes the same number
of cycles as the longest one. Two on-time elements in one slot at one stop
would then have been issued in the same cycle, that is in one group, which
has only one element per destination.

For source slice ``s`` and destination ``d`` (``s != d``), with ranks
``rs``, ``rd``:

.. list-table:: Path lengths
   :header-rows: 1

   * - term
     - value
   * - ``reach(s)``, address-ring hops from the spine stop to ``s``
     - ``rs + 1``
   * - ``hops(s, d)``, same half, ``rd > rs`` (outward)
     - ``rd - rs``
   * - ``hops(s, d)``, same half, ``rd < rs`` (inward)
     - ``rs - rd``
   * - ``hops(s, d)``, other half (inward, spine stop, outward)
     - ``rs + 2 + rd``
   * - ``hold(s, d)``
     - ``12 - reach(s) - hops(s, d)``, from 0 (slices 0 and 7 to each
       other) to 10

A load request for lane ``d`` leaves the bank queue of bank slice ``s`` no
earlier than ``1 + hold(s, d)`` cycles after it entered the queue, and a
store command for bank ``d`` leaves the command queue of lane slice ``s`` no
earlier than ``hold(s, d)`` cycles after its normal time. The hold is a lower
bound: an element that is already late (bank back-pressure, a full response
buffer) goes at once.

The holds do not keep the paths equal under a full-rate stream. A bank
whose hold falls between two operations sends the newer operation's
requests late, one a cycle behind the older ones, and with a request
arriving every cycle it never catches up. A lane's traffic from one half of
the block reaches it through one slot of one leg, which carries one element
a cycle, so the few extra elements that meet there at a change of rotation
can only be absorbed by an idle cycle later. Back-to-back unit-stride loads
and stores whose alignment changes every operation therefore run somewhat
below eight elements a cycle (the README gives the measured figures). A
bank port that offered its two oldest words to the ring each cycle, with 16
reads outstanding, was built and measured: it won nothing (7.352 load
elements a cycle against 7.374) and cost about 4,000 cells, and was taken
out. The local pair (``s = d``) never uses the ring and is
not held. Holding an element in its queue delays the credit's return, so the
queues are sized for the longer loop (see Credits). The farthest pair is not
held, so the load latency stays at 24 cycles, and every remote pair now
takes it.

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
issue. A store's path (spine to lane slice, command queue, store-buffer read,
lane slice to bank slice) is at least two cycles longer than a load's from the
spine to the same bank, because the address ring to the lane slice plus the
data ring from there is never shorter than the address ring to the bank
slice, and the store-buffer read adds two cycles. This holds only if no
request of a later group enters the address ring before every request of the
earlier group has entered it. The issue control therefore sends groups, and
operations, strictly in order: a group whose elements meet on a bank leaves
over several cycles, and the next group waits for its last element.

Stores do not reach a bank in issue order. The hazard table keeps every store
from the cycle in which it passes the hazard check until its last element has
been taken by its bank, and a load or a store waits in the hazard stage while
its range overlaps a store in the table (read after write and write after
write). Completion is counted per operation id, so the acknowledges of one
store never complete another. An operation waits at the head of the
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
       an operation leaves the head when its id is free
   * - 2
     - range register
     - byte range ``[lo, hi]`` of the operation, by the bound below
   * - 3
     - hazard register
     - compare with the four entries of the hazard table; a store enters the
       table as it leaves this stage
   * - 4
     - spine stop outward registers
     - address generation for one group, credit check, requests into the
       address ring

The range bound: let ``k`` be the number of bits of ``last_index`` (0 for 0),
so ``last_index < 2^k``. The span is ``|stride| * 2^k``, a shift, which is at
least ``|stride| * last_index``. For a positive stride the range is
``[base, base + span + 7]``, for a negative one ``[base - span, base + 7]``.
A range that leaves ``[0, 2^32 - 1]`` covers the whole address space.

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
updates. The range bound is computed on word addresses. Elements that meet on a slot
leave in element order over later cycles. The next group, of this operation
or the next, starts only after the last element of the group has left.
There is no idle cycle between groups or operations while credits are held.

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
  The bank queue (``BANK_QUEUE_DEPTH`` entries, in order) holds load requests
  and store data. Its head goes into the request register when the bank takes
  the previous request or the register is empty, and for a read only while the
  response buffer has a free entry for it and its hold (see Equal path length)
  has run out. Store data is encoded (SEC-DED
  generate) on its way into the request register. The store acknowledge is
  reported when the bank takes a write. A queue of
  ``RESPONSE_BUFFER_DEPTH`` entries holds the lane, tag and id of each
  outstanding read. Each response is taken into the response register; the
  check and correction run in the next cycle, on the way into the data ring
  output register of the leg towards its lane, or into the own landing
  buffer. A word whose slot is busy waits, checked, in the response buffer
  (``RESPONSE_BUFFER_DEPTH`` entries). A read is sent only while fewer than
  ``RESPONSE_BUFFER_DEPTH`` reads are between the request register and
  leaving the slice. On a data-ring output a load response goes before store
  data. Within one cycle the bank queue takes a load request, outward store
  data, inward store data and local store data in that order.

Waiting flag
  ``waiting`` is raised while a response or a store element is blocked from
  its slot and has been blocked for at least ``wait_limit`` cycles before.
  The local path never counts.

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
  from the lane port. The command queue (``COMMAND_QUEUE_DEPTH`` entries) holds store
  commands in order. Its head, once its hold has run out, reads the store
  buffer at the command's tag;
  the data then goes into the data ring towards its bank, or into the own
  bank queue for the local pair. While the slot is busy the element waits.

All valid, arrival, error and pointer bits are reset synchronously and never
sit behind a clock gate that the reset does not open. Clock gates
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
0 and 7. Issue to credit return is about 29 cycles for the farthest pair, so
48 skew-buffer credits sustain one element per lane and cycle with room for L2
contention.

The store credit loop is the longest: issue, address ring to the lane slice,
command queue, store-buffer read, data ring to the farthest bank, bank queue,
then the credit's return, 22 cycles for lane 0 and bank 7. 24 bank credits
cover it. The holds lengthen the loops of the nearer pairs to about the same
length: a load's bank credit returns at most about 20 cycles after issue, and
a store command's credit about 21, so ``COMMAND_QUEUE_DEPTH`` is 24.

Resets
------

``rst_n`` goes through a three-flop synchronizer (``vlsu_sync``) in the spine,
whose output is the synchronous reset of the spine and, through the clock
corridor, the ``rst_n`` input of every slice. A slice registers it twice more
before its own fan-out, so a slice leaves reset two cycles after the spine. The
spine holds ``seq_ready`` low until its slices are out of reset. ``reg_rst_n``
goes through its own three-flop synchronizer on ``reg_clk``.
