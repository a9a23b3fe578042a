Interface
=========

Pulpit-VLSU is seen by the sequencer, the register bus, eight lanes and eight
L2 banks. This chapter gives every port and register, the protocols and the
outcome of every case in which requests meet on one address or resource. It
is written so that a testbench can be built from it alone.

All ports except the register port are synchronous to the rising edge of
``clk`` (0.937 ns). The register port is synchronous to ``reg_clk`` (10 ns),
which is asynchronous to ``clk``. A cycle count below is the number of
``clk`` rising edges between the edge that samples an input and the edge
after which an output shows the result, so an output that is registered
directly from an input has a latency of one cycle.

Ports
-----

Packed per-lane vectors hold slice ``k`` (which serves lane ``k`` and bank
``k``) at bits ``[k*W +: W]``.

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.067 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous; synchronized inside
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low, asynchronous; synchronized inside
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 205
     - scan chain inputs: slice ``k`` uses ``[k*24 +: 24]``, the spine
       ``[192 +: 12]`` on ``clk`` and ``[204]`` on ``reg_clk``
   * - ``scan_out``
     - out
     - 205
     - scan chain outputs, same order; 0 while ``scan_en`` is 0

.. list-table:: Sequencer link
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - function
   * - ``seq_valid``
     - in
     - 1
     - an operation is offered
   * - ``seq_ready``
     - out
     - 1
     - the operation queue takes it at this edge
   * - ``seq_store``
     - in
     - 1
     - 1 for a store, 0 for a load
   * - ``seq_id``
     - in
     - 2
     - operation id, reported back in ``seq_done``
   * - ``seq_base``
     - in
     - 32
     - byte address of element 0; bits 2:0 are ignored
   * - ``seq_stride``
     - in
     - 32
     - signed byte distance between elements; bits 2:0 are ignored
   * - ``seq_last_index``
     - in
     - 10
     - index of the last element (the length minus one), 0 to 1023
   * - ``seq_done``
     - out
     - 4
     - bit ``i`` is high for one cycle when operation id ``i`` has completed
   * - ``seq_load_delivered``
     - out
     - 8
     - bit ``l`` is high for one cycle for each load element handed to lane ``l``
   * - ``seq_store_accepted``
     - out
     - 8
     - bit ``l`` is high for one cycle for each store element taken from lane ``l``

.. list-table:: Register port (on ``reg_clk``)
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - function
   * - ``reg_req``
     - in
     - 1
     - an access is requested; held with its fields until ``reg_ack``
   * - ``reg_ack``
     - out
     - 1
     - high for one cycle when the access has completed
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 4
     - register index
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high

.. list-table:: Lane port of slice ``k``
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - function
   * - ``lane_load_valid``
     - out
     - 1
     - a load element is offered to the lane
   * - ``lane_load_ready``
     - in
     - 1
     - the lane takes it at this edge
   * - ``lane_load_data``
     - out
     - 64
     - the element
   * - ``lane_load_error``
     - out
     - 1
     - the element's word had an uncorrectable error, or a correctable one
       while correction is off
   * - ``lane_store_valid``
     - in
     - 1
     - the lane offers a store element
   * - ``lane_store_ready``
     - out
     - 1
     - the unit takes it at this edge
   * - ``lane_store_data``
     - in
     - 64
     - the element

.. list-table:: Bank port of slice ``k``
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - function
   * - ``bank_req_valid``
     - out
     - 1
     - a request is offered to L2 bank ``k``
   * - ``bank_req_ready``
     - in
     - 1
     - the bank takes it at this edge
   * - ``bank_req_write``
     - out
     - 1
     - 1 for a write, 0 for a read
   * - ``bank_req_addr``
     - out
     - 26
     - bank-local word address (byte address bits 31:6)
   * - ``bank_req_data``
     - out
     - 72
     - write data with its check bits (see SEC-DED code)
   * - ``bank_rsp_valid``
     - in
     - 1
     - read data is returned
   * - ``bank_rsp_data``
     - in
     - 72
     - the word as stored, with its check bits

Both handshakes (``*_valid`` with ``*_ready``) transfer in a cycle in which
both are high. A sender keeps ``valid`` and the payload unchanged until the
transfer, except through a reset. A receiver may drive ``ready`` whatever
``valid`` is. The unit drives no output combinationally from an input,
except ``scan_out``, which is gated by ``scan_en``.

Addressing
----------

Element ``e`` of an operation (``0 <= e <= seq_last_index``) has the byte
address ``A(e) = base + e * stride`` modulo 2^32, with bits 2:0 of base and
stride taken as 0. Its word lies in bank ``A(e)[5:3]`` at bank-local address
``A(e)[31:6]``. It belongs to lane ``e mod 8`` and to group ``e div 8``. A
unit-stride operation (stride 8) maps lane ``l`` to bank
``(l + base[5:3]) mod 8``, a rotation by the base's word offset, so every full
group touches each bank exactly once. This is the rotated mapping of the Ara
register banks (Ara, section "Register Management and Banking"), applied to
L2 banks.

Operations
----------

The operation queue holds four operations. ``seq_ready`` is low while it is
full and while the core is in reset (see Resets), and is otherwise high. It
does not depend on ``seq_valid`` or the fields.

A load delivers element ``e`` to lane ``e mod 8``. Each lane receives its
elements in element order, and the elements of an operation after those of
every earlier load. ``lane_load_error`` is 0 for a clean or corrected word.

A store takes its elements from the lanes: lane ``l`` offers the store
elements of lane ``l`` in element order, operation after operation in
sequence order. The unit holds up to 128 elements per lane that no store
command has used yet. ``lane_store_ready`` is low while that buffer is full
and while the core is in reset, and is otherwise high. A lane may offer data
before its store operation has been sent, or after. Data that a lane offers
beyond the store operations that follow stays buffered until later stores use
it. Operations issue strictly in sequence order, so a store whose elements a
lane does not offer holds up every later operation, loads included. A lane
may therefore hold back a store element only until it has received the
load elements of earlier loads that the element depends on.

The unit keeps memory consistent with executing the operations one after
another in sequence order:

* A load returns, for each element, the word as written by the last earlier
  store to that word, or the word found in the L2 if there is none.
* A store of an element is never seen by an earlier load.
* Where two stores write one word, the later one's value is left.
* Where elements of one store meet on one word (stride 0, or a range that
  wraps past 2^32), one of their values is left, and which one is not
  specified. Elements of one load that meet on one word each receive the
  word.
* A stride of 0 is legal for loads and stores.

Operations that touch no common word may overlap in time, and their requests
may reach a bank in any order. A load or a store waits while its range, the
span of its words from the first element to the last, overlaps the range of
an outstanding store. Strided operations whose ranges interleave without
sharing a word can therefore wait for one another. A range that wraps past
2^32 is taken as the whole address space.

Completion and counts
~~~~~~~~~~~~~~~~~~~~~

A load is complete when every element has been handed to its lane, and
``seq_done[id]`` is then high for one cycle, between 3 and 8 cycles after the
last lane handshake. A store is complete when every element has been queued
for its bank inside the unit. Its ``seq_done[id]`` pulse comes after the last
store handshake of its elements on the lane ports and at most 8 cycles after
the last bank transfer of its elements, and may come before that transfer.
Writes that are still queued keep their effect on later operations as the
consistency rules above state. An operation id can be offered again at any
time. An operation whose id belongs to an operation that is not yet complete
waits at the head of the queue until that one is complete, so ``seq_done``
pulses once for each operation, in sequence order for operations of one id.

``seq_load_delivered[l]`` pulses once for every handshake on lane ``l``'s
load port, 3 + rank cycles later (3 for slices 3 and 4, 6 for slices 0 and
7), where the rank of slice ``l`` is the number of slices between it and the
spine. ``seq_store_accepted[l]`` does the same for lane ``l``'s store port.
They reach the spine at the same time as the credits that they return.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With every lane ready and every bank ready, back-to-back unit-stride loads
and stores of at least 80 elements each, in any order and at any alignment,
move eight elements per cycle without a gap between operations as long as
none shares a word with an outstanding store and no store's range wraps past
2^32. Consecutive strips of one vector at contiguous addresses are such
operations. A load delivers eight
elements per cycle to the lanes, and a store, with every lane offering data,
takes eight. Shorter operations leave gaps, because an id is free again only
about 30 cycles after its operation's last group issues. Strides of an even
number of words meet on banks and run slower. No target is set for them.

When nothing else is in flight and the bank answers 4 cycles after the
request transfer, a load element reaches its lane after the same number of
cycles from every bank, counted from the sequencer handshake: 24 for lanes 0
and 7, 23 for lanes 1 and 6, 22 for lanes 2 and 5 and 21 for lanes 3 and 4.
This also holds for a load issued in the cycle after another load whose
request meets its own in a bank. The specification's limit is 26 cycles.

Bank port
---------

The unit sends each bank its reads and writes in the order in which they are
to take effect. The bank must perform them in that order and return read
data in request order, at least 4 cycles after the request transfer
(``bank_rsp_valid`` high in cycle ``t + 4`` or later for a request in cycle
``t``). ``bank_rsp_valid`` has no ready: the unit never has more than 8 reads
outstanding at one bank and always takes a response. A write returns nothing.

The bank stores and returns the 72-bit word as written. Words never written
by the unit hold whatever the bank holds; the testbench fills them with valid
codewords or with planted errors.

SEC-DED code
~~~~~~~~~~~~

The code is an extended Hamming (72,64) code. Data bit ``j`` (0 to 63) takes
the ``j``-th number, counting from 0, of the increasing sequence of numbers
from 3 upwards that are not powers of two (3, 5, 6, 7, 9, 10, ..., 71) as its
position ``p(j)``. Check bit ``i`` (0 to 6) is the XOR of every data bit
``j`` for which bit ``i`` of ``p(j)`` is 1. The overall parity bit makes the
XOR of all 72 bits 0.

.. list-table:: Codeword layout
   :header-rows: 1

   * - bits
     - content
   * - 63:0
     - data
   * - 70:64
     - check bits 6:0
   * - 71
     - overall parity

A read word is checked as follows. The syndrome ``s`` is the XOR of the
received check bits with those computed from the received data, and ``q`` is
the XOR of all 72 received bits.

.. list-table:: Decoding
   :header-rows: 1

   * - ``s``
     - ``q``
     - outcome
   * - 0
     - 0
     - clean
   * - 0
     - 1
     - single error in the parity bit: data as read, corrected
   * - a power of two
     - 1
     - single error in a check bit: data as read, corrected
   * - ``p(j)`` for some ``j``
     - 1
     - single error in data bit ``j``: corrected by inverting it
   * - any other
     - 1
     - uncorrectable (position beyond the word)
   * - not 0
     - 0
     - uncorrectable (double error)

A corrected word counts in ``ECC_CORRECTED`` and is delivered with
``lane_load_error`` 0, or, while ``CONTROL.correct_enable`` is 0, as read and
with ``lane_load_error`` 1. An uncorrectable word counts in
``ECC_UNCORRECTABLE`` and is delivered as read with ``lane_load_error`` 1.
Every store writes a fresh codeword of its data.

Register port
-------------

An access starts when ``reg_req`` is high and ends in the cycle in which
``reg_ack`` is high. The requester keeps ``reg_req``, ``reg_write``,
``reg_addr`` and ``reg_wdata`` unchanged from the start to that cycle, and
may keep ``reg_req`` high after it to start the next access. For a read,
``reg_rdata`` holds the value in the ``reg_ack`` cycle of a read and is 0 at other
times. The registers live in the core clock domain, so an access takes
several ``reg_clk`` cycles; it completes at most 10 ``reg_clk`` cycles after
it starts, or after ``rst_n`` rises if that is later.

.. list-table:: Registers
   :header-rows: 1
   :widths: 8 22 10 60

   * - index
     - name
     - access
     - content
   * - 0
     - ``CONTROL``
     - read, write
     - bit 0 ``correct_enable`` (reset 1); bits 7:4 ``wait_limit`` (reset 8);
       other bits read 0
   * - 1
     - ``STATUS``
     - read
     - bits 3:0 ``busy``: id ``i`` has an operation that is not complete;
       bit 4 ``idle``: no operation is queued or incomplete (store data of a
       complete store may still be queued for its bank); other bits read 0.
       Once ``idle`` is 1, queued store data reaches its bank within 29
       cycles in which that bank is ready; a core reset asserted earlier may
       drop it. A write is acknowledged and ignored.
   * - 2
     - ``ECC_CORRECTED``
     - read, write clears
     - words read with a correctable error, saturating at 2^32-1
   * - 3
     - ``ECC_UNCORRECTABLE``
     - read, write clears
     - words read with an uncorrectable error, saturating
   * - 4
     - ``BOUNCES``
     - read, write clears
     - cycles in which some slice sent a load element round the data ring
       again, saturating
   * - 5
     - ``WAIT_EVENTS``
     - read, write clears
     - core clock cycles in which some slice reported an element waiting
       for its ring slot past ``wait_limit`` (issue is paused then), saturating
   * - 6
     - ``IDENTIFICATION``
     - read
     - bits 31:16 ``0x5653``, bits 7:0 ``OUTSTANDING_GROUPS`` (48); other
       bits read 0. A write is acknowledged and ignored.
   * - 7 to 15
     - reserved
     - read
     - 0; writes are ignored

A read word is counted at most 8 cycles after its response. A write to a
counter clears it whatever the data. Events of the core clock cycle before the
clearing write takes effect are lost with it. ``wait_limit`` is the number of
cycles that an element may wait to leave its slice after its due cycle
(Specification, section Equal path length) before the slice asks the spine
to pause issue; 0 turns the pause and its count in ``WAIT_EVENTS`` off. A
write to ``CONTROL`` applies to every operation taken after its ``reg_ack``;
operations in flight may see the old or the new value.

Resets
------

Each reset input is synchronized in its own domain and acts synchronously
from there. ``rst_n`` and ``reg_rst_n`` must each be held low for at least 4
cycles of their own clock, and both clocks must run during a reset. Outside a
reset, ``reg_clk`` may stop between register accesses, and ``clk`` while
``STATUS.idle`` is 1, no register access is in progress and no bank read is
outstanding. At power-up ``rst_n`` must stay low until ``reg_rst_n`` has been
low for 4 ``reg_clk`` cycles, so that the register port's request is cleared
before the core can perform an access. A core reset returns ``CONTROL`` to its
reset value, so the register's owner writes it again after every core reset,
including a write that was acknowledged during the reset.

Core reset (``rst_n`` low) alone:

* empties every queue, buffer, table and ring slot, returns every credit and
  clears ``CONTROL`` to its reset value and every counter to 0; store data
  still queued for a bank is dropped, including that of stores whose
  ``seq_done`` has already been given;
* drops ``seq_ready``, ``seq_done``, ``seq_load_delivered`` and
  ``seq_store_accepted`` to 0 within 4 cycles of ``rst_n`` falling, and
  ``lane_load_valid``, ``lane_store_ready`` and ``bank_req_valid`` within 6
  cycles (the slices register the reset twice more), and holds them there
  until it ends; no port accepts a transfer while the logic behind it is in
  reset;
* ignores ``bank_rsp_valid``;
* loses every operation, store element and lane element in flight; the
  sequencer and lanes must start afresh, and a lane's store data may then
  depend only on loads sent after the reset;
* leaves the register port working: an access whose core-side half has not
  been performed when the reset begins waits, and completes once the core is
  out of reset; one whose core-side half was performed before the reset
  completes with that result, during the reset or after it. The core-side
  half of an access is performed within 3 ``reg_clk`` cycles of its start; a
  core reset that begins earlier may find it performed or not.

``seq_ready`` and ``lane_store_ready`` rise at most 5 cycles after ``rst_n``
rises, and a transfer in the first cycle in which they are high is taken.

Bank responses are matched to requests by order. ``rst_n`` must therefore
stay low until the L2 has returned every read that it accepted up to the
cycle in which ``bank_req_valid`` fell, which is at most 6 cycles after
``rst_n`` fell. A response that arrives during the reset is dropped or taken
and then lost with the reset.

Register reset (``reg_rst_n`` low) alone:

* holds ``reg_ack`` at 0 and abandons an access in progress (a write that
  had reached the core domain keeps its effect);
* leaves the core domain, its registers and all traffic untouched.

An access may start in the first ``reg_clk`` cycle after the reset ends.

Scan
----

In functional mode ``scan_en`` is 0 and ``scan_in`` is ignored. In shift mode
``scan_en`` is 1, both clocks run at 10 ns and every clock gate is open. Each
chain holds at most 500 flops of one clock domain and stays inside one slice
or the spine.
