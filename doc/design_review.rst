Design review
=============

The plan was reviewed before design work began, by reviewers who had no part
in it and saw only the requirements and the plan. Each finding came with a
case worked through the plan that shows the fault. Every finding but R16 led
to a change of the plan before the specification was written. A second review
found the five cases of the second table, which were fixed in the
specification and the interface, except the last, which concerns the layout.
The third table reviews the two changes to the architecture that were made
during implementation. The fixes of C1 to C4 changed the architecture again,
and the fourth table reviews that change. The fifth table lists what a review
of the landed block (documents, pending list, run records, pictures,
constraints and flow scripts, with no flow run) found at the end of
implementation, and the run that covers each item. The sixth table reviews
the exact range, which replaced the shift bound after release 1.0.

A covering run named below is a run of the top-level testbench, a Murphi model
(see Models) or one of the project's timing and layout scripts. Where the run
does not exist yet it is marked planned.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A load of range A, a store to range B whose data is that load's, then a
       load of B. The store waits for its data before it issues, the second
       load passes the hazard check while the store is not yet in the table,
       and its request reaches the bank before the store data. A second
       store behind the first breaks write order in the same way.
     - A store enters the hazard table as it leaves the hazard stage, before
       any of its groups issues, and leaves it with its last acknowledge.
     - ordering run, message model
   * - R2
     - high
     - A unit-stride load at word offset 1, then a chained store at offset 3.
       The data-ring slot that lane 4 needs for its store data carries the
       load's last element until 15 cycles after issue, and 12 store commands
       arrive meanwhile on a ring that cannot stall. Nothing holds them.
     - A store-command queue in every slice, covered by per-lane command
       credits that return in the status field.
     - ordering run, overflow assertion on the command queue
   * - R3
     - high
     - With one tag per group, a load of 12 elements followed by another load
       gives lane 5 the tags 10 and 12 but never 11. The lane waits for 11,
       its credits run out and issue stops for the whole unit.
     - Seven-bit tags per lane, advanced only in lanes that receive an
       element. A group waits only for the credits of the lanes and banks
       that it touches.
     - lengths run
   * - R4
     - high
     - Two disjoint stores, S1 (offset 1, lane 7 to bank 0) issued at t and S2
       (offset 0, lane 0 to bank 0) at t+1, reach bank 0 at t+14 and t+7.
       Acknowledges without an operation id complete S1 early, and a later
       load of S1's word can read the old value. The plan's claim that stores
       reach a bank in issue order was false.
     - Store data and acknowledges carry the operation id, and completion is
       counted per id. The ordering rules now say that a load reaches its
       bank before every later store, and that stores are ordered only by the
       hazard table.
     - ordering run, message model
   * - R5
     - high
     - An arrival bit of the group table sits behind a clock gate whose enable
       is low during reset. After a core reset in mid-traffic the bit is still
       set and the lane receives an old element. At power-up the bit is X.
     - State that reset must clear never sits behind a clock gate that the
       reset does not open.
     - core_reset run, four-state reset simulation (``make xcheck``)
   * - R6
     - high
     - The hop from a spine stop into slice 3 has about 61 ps of data path at
       FF against about 36 ps of hold, uncertainty and variation. Spine sinks
       could sit 40 ps from slice sinks, and buffer-dominated spine leaves
       drift against wire-dominated slice leaves from SS to FF. Fixing the hop
       with delay cells on 2,100 bits breaks the 10% hold-buffer limit.
     - The spine's ring-stop registers are clocked through a replica of a
       slice path. Every slice clock pin and the replica leaf are within
       15 ps at SS and at FF.
     - flat timing of every ring hop, hold at SS and FF (``make flat-timing``), hold-buffer
       area script (``make targets``)
   * - R7
     - medium
     - Back-to-back unit-stride loads at offsets 1 and 0. Lane 7 receives on
       two paths for eight cycles and drains one element a cycle, so a small
       landing buffer overflows and an element goes round the 18-stop loop,
       42 cycles late. The plan said unit-stride traffic never did this.
     - An eight-entry landing buffer with three write ports. Bounces are
       reported and counted.
     - workload run (no bounce in unit-stride traffic)
   * - R8
     - medium
     - Requests into the west half used slots 0 to 3 only, so half of the
       address ring's pins and flops served nothing, and its 320 outward bits
       could not turn into 64 inward bits at the far end.
     - Four address slots per half, indexed by ``slice_id[1:0]``. At slices 0
       and 7 the inward inputs are tied inactive and the outward outputs are
       left open. Only the data ring turns.
     - floorplan check script (``make check-floorplan``)
   * - R9
     - medium
     - The range (stride times length, 32 by 10 bits) and the compares against
       every outstanding store shared one 937 ps stage.
     - Range and hazard check are separate stages. The far end of the range,
       ``base + stride * last_index``, is formed from the offer register
       ahead of the range stage, which only selects the low and high ends.
     - placed timing of the top (top-place-3), and of the far end (runs
       top-exact-range and exact-range-top)
   * - R10
     - medium
     - The bank response register, SEC-DED check and ring insertion shared one
       cycle after a 470 ps input delay.
     - Response register at the port, check and correction in the next cycle.
     - placed timing of the slice (slice-place-3), latency figure of the workload
       run
   * - R11
     - medium
     - A bank and a lane in the same slice (every 64-byte aligned base) had no
       path but round the half loop, seven hops for slices 3 and 4.
     - A local write port into the landing buffer, and into the bank queue
       for local stores.
     - workload run (aligned unit stride), stride run
   * - R12
     - medium
     - The spine's cells are held to the top's IR limit too, so a top grid
       that spends the whole 1.5% at the slice pins fails at the spine.
     - The top grid holds the slice pins to 1.2%, read from the top's voltage
       file by a script.
     - IR sign-off of the slice (slice-signoff-3); the top's IR and the slice-pin drop script have not passed yet
   * - R13
     - low
     - The outline summed to 8 x 66 + 55 + 8 x 4 = 615 um, not 600, with no
       room for the turns, and the planned clock strip kept the slices from
       spanning the full height.
     - A first outline of 625 x 125 um with 2 um beyond slices 0 and 7, and
       an M6 corridor in every slice instead of the strip.
     - floorplan check script (``make check-floorplan``)
   * - R14
     - low
     - Elements of a stride-0 store meet on one word, out of element order.
     - The outcome is stated: one of the values is left, and which one is not
       specified.
     - stride run
   * - R15
     - low
     - A range that wraps past 2^32 defeated a low-to-high compare.
     - A wrapping range counts as the whole address space in the hazard check.
     - stride run (ranges near the top of the address space)
   * - R16
     - low
     - The kit's SRAM view alone gives more than 1.5 mW per SRAM at full rate,
       and the IR analysis adds 1.5 mW on top.
     - None. The analysis is kept as it is, since it errs on the safe side,
       and the Floorplan chapter says so.
     - none
   * - R17
     - low
     - The clock budget (20 + 40 + 40 ps) used the whole 100 ps skew limit,
       and hold on ring hops was planned at FF only.
     - Slice clock pins within 15 ps, a flat skew target of 80 ps, and hold on
       every hop at SS and at FF.
     - flat timing and skew script (planned)

The review also confirmed these points of the plan: seven-bit tags with at
most 64 credits never reach a live entry, a store's path to a bank is at least
two cycles longer than a load's, the latency stages add up to the stated 24
cycles, credit return takes six cycles, and scan shift works with synchronous
reset and ``scan_en`` on every clock gate's test enable.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - A load group whose elements meet on one bank leaves the spine over
       several cycles. If the next group, a store to one of the load's words,
       entered the address ring meanwhile, its data could reach the bank
       before the load's last request, and the load would read the new value.
     - Fixed in the specification: no request of a later group enters the
       address ring before every request of the current group has.
     - ordering run, message model
   * - S2
     - high
     - An operation id is offered again while an earlier store of that id is
       still in flight. Completion is counted per id, so the new operation's
       events complete the old store early, it leaves the hazard table, and a
       later load of its words can read old data.
     - Fixed: an operation waits at the head of the operation queue while its
       id is busy, and completion is reported per id on ``seq_done``.
     - ordering run, message model
   * - S3
     - medium
     - A store stream at full rate into bank ``l`` fills slot ``l`` of a
       ring leg in every cycle. The same slot carries load data for lane
       ``l``, and elements on the ring are never held back, so a load element
       for lane ``l`` that waits upstream for a free slot can wait as long as
       the stream lasts.
     - Fixed: a slice raises ``waiting`` when an element has waited
       ``wait_limit`` cycles (``CONTROL``, reset value 8), and issue pauses
       until the ring drains.
     - starvation run, pipeline model (its variant without the pause)
   * - S4
     - high
     - A core reset while the L2 still owes read responses. Responses are
       matched to requests by order, so a response that arrives after the
       reset is taken as the answer to a new load.
     - Fixed in the interface: the L2 must return every read that it has
       accepted before ``rst_n`` rises, and a response during the reset is
       dropped.
     - core_reset run, with an L2 model that still holds reads when the reset
       begins, message model
   * - S5
     - medium
     - The top-level IR analysis counted the top's own cells but not the
       slices' cell current, which also flows through M7 to M9. The drop at
       the slice pins was understated.
     - The top's analysis carries each slice's full power on the workload,
       its cells and both SRAMs (Floorplan, section IR drop).
     - IR sign-off of the top in the first full sign-off run (planned)

Changes during implementation
-----------------------------

Two changes to the architecture were made after the plan's review. Every
remote element is now held at its source, so that its path takes as many
cycles as the longest one, and the command queue grew from 16 to 24 entries
for the longer credit loop (Specification, section Equal path length). The
register port performs an access once across a core reset and raises its
acknowledge again after the reset (Specification, section Spine, and
Interface, section Resets). Both changes were reviewed in the same way as the
plan, by working cases through the specification, the interface and the RTL
and recomputing the budgets. Nothing was simulated. In the failing cases,
cycle ``t`` is the one in which the first operation's group issues.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - high
     - Back-to-back unit-stride loads, and stores, whose alignment changes
       with every operation run at 7.374 and 7.894 elements a cycle against
       the required eight. A load at word offset 1 followed by one at offset
       7 shows the cause. Bank 7 holds the first load's requests for lane 6
       for 7 cycles and the second load's requests for lane 0 for none, so
       the second load's requests queue behind the first and leave 7 cycles
       late for as long as that load lasts. Late elements then take slots
       that the on-time elements of later operations need.
     - Specified. Every hold is spent after the single read at the source,
       in the response buffer and in a new store-data buffer, which release
       each word at its due cycle, up to two a cycle for different
       destinations. The local pair is held to the common path too, since
       the trace of the workload run (run rate-trace) showed every lane
       losing about 10 cycles at a change from its own bank to a remote one.
     - workload run (fails)
   * - C2
     - medium
     - A load of 64 elements at word offset 5, then a store at offset 1. A
       load element takes 19 cycles from issue to its destination's stop and
       a store element 14, so a load element issued in cycle ``t`` and a
       store element issued in ``t+5`` are both on time in one slot. Lane
       6's store element for bank 7, issued in ``t+5``, is due at stop 6 in
       cycle ``t+18``, just when the load element for lane 7 from bank 4,
       issued in ``t``, passes there in slot 7. The store data waits five
       cycles, one for each of the load's last five groups, and then runs 5
       cycles late to the end of the store. The claim that on-time elements
       in one slot come from one group holds only among loads or among
       stores.
     - Specified. A store command waits a fixed 5 cycles before its
       store-buffer read, so loads and stores both reach a destination of
       rank ``rd`` ``16 + rd`` cycles after issue and on-time elements of the
       two kinds never meet. Store data reaches a bank later than before, so
       the ordering rule still holds. The bank credit loop of stores grows to
       27 cycles, covered by 28 bank-queue entries.
     - review_c2 run (``make sim-review``): 100 store elements reach their
       banks up to 5 cycles late, and issue stops for 12 cycles, all of them
       a pause for a waiting slice (``WAIT_EVENTS`` 12)
   * - C3
     - medium
     - A store of 1024 elements at word offset 7, then one at offset 1. Lane
       7's command queue holds the first store's commands for bank 6 for 7
       cycles, and the second store's commands for bank 0, which have no
       hold of their own, leave behind them 7 cycles late to the end of the
       store. Bank 0's credits then return 28 cycles after issue instead of
       21, against 24 credits, and issue stops for about 4 cycles. The bank
       credits were sized on on-time elements only.
     - Specified. No command waits in the command queue for its hold, so
       the second store's commands for bank 0 leave on time. The longest
       bank credit loop is then 27 cycles, for stores into banks 0 and 7,
       within 28 bank-queue entries.
     - review_c3 run (``make sim-review``): 153 store elements reach their
       banks up to 7 cycles late, and issue stops for 4 cycles without a
       waiting slice. The store rate at other queue depths is not run, since
       it needs a change of the design
   * - C4
     - medium
     - A load of one group at word offset 1, then a load of one group at
       offset 7, issued in cycles ``t`` and ``t+1``. Bank 7's request for
       lane 6 (hold 7) is written into its queue in cycle ``t+4`` and leaves
       in ``t+12``. The second load's request for lane 0, the farthest pair
       with no hold, is written in ``t+5`` and waits behind it, so it leaves
       7 cycles late and reaches lane 0 31 cycles after the sequencer
       handshake, against the limit of 26. No bank or lane is busy, and
       before the change this element took 24 cycles.
     - Specified. No request waits in the bank queue for its hold, so the
       second load's request leaves one cycle after the first's, on time,
       and its element reaches lane 0 24 cycles after its handshake.
     - review_c4 run (``make sim-review``): the second load's element from
       bank 7 reaches lane 0 31 cycles after its handshake, against the
       limit of 26 (the first load's farthest pair takes 24). The run fails,
       and the miss stays open
   * - C5
     - medium
     - At power-up both resets are low, and ``rst_n`` is released after its
       four cycles while ``reg_rst_n`` is still held, which the integration
       notes allow. The core leaves reset about 7 ns after power-up, but the
       ``reg_clk`` side clears its request flop only behind its three-flop
       synchronizer, up to 40 ns after power-up. A request flop that powers
       up high is taken by the core side as an access with whatever the
       unreset field flops hold, and can write random bits into ``CONTROL``,
       for instance ``wait_limit`` 0, which turns the pause off. The
       performed flag neither causes nor prevents this, and the port behaved
       the same before the change.
     - Fixed in the interface (Resets): at power-up ``rst_n`` stays low
       until ``reg_rst_n`` has been low for four ``reg_clk`` cycles. An
       asynchronous clear of the request flop would remove the rule, and is
       not made.
     - bench run from a random start state that releases ``rst_n`` first
       and then reads ``CONTROL`` (planned)
   * - C6
     - low
     - A write to ``CONTROL`` whose core-side half is performed in the cycle
       before a core reset reaches the register unit is acknowledged after
       the reset like any other, but the reset has already restored
       ``CONTROL`` to 0x81. The same write one cycle later waits for the end
       of the reset and stays. The requester cannot tell the two apart.
       Before the change such a write was performed again after the reset.
     - Fixed in the interface (Resets): ``CONTROL`` is written again after
       every core reset, including a write acknowledged during it.
       Repeating such a write in the design would remove the rule, and is
       not made.
     - core_reset run with such a write and a read of ``CONTROL`` after the
       reset (planned)

The review also confirmed these points of the changes. A load request is
written into its bank queue 1 + rank cycles after issue, and a later store's
data at least 14 cycles after the store's issue on the ring, or 3 + rank
cycles on the local path. The queue keeps a held load ahead of all store data
behind it, so a load still reaches its bank before any later store. Read after
write and write after write are still kept by the hazard table, since the
holds only delay the last acknowledge. On time, a load's bank credit returns
within 18 cycles, a store's within 21 and a store command's within 18, all
within 24 (16 command entries would not have been enough). Skew-buffer credits
return within 29 cycles, against 48, and at most 6 of the 8 response-buffer
entries are in use with a bank that answers in 4 cycles. A load request that
waits behind a longer hold never has a longer bank credit loop than the
request before it. Every remote pair now takes 24 cycles from the handshake,
the farthest pair included, and the local pair takes 13 cycles in slices 3 and
4 and 16 in slices 0 and 7. Holds run from 0 to 10, within the four-bit age
counters, which count without any other event, so every hold ends and no held
element counts as waiting. While issue is paused the ring drains and a waiting
element gets its slot. The age counters, their fresh flags and the command
queue's age pointers are cleared by the slice reset, sit behind no clock gate
and move with the queue's own pushes and pops. Once both resets have acted,
the register port performs an access once and completes it once in each of
these orders: a core reset before the request is seen, a core reset after the
access, a core reset that cuts short an acknowledge that the ``reg_clk`` side
has already caught, a register reset alone, and a register reset inside a core
reset, released first or last. The flag clears whenever the request falls,
during a core reset too, and the request stays low for at least two
``reg_clk`` cycles (about 21 core cycles) between accesses, so a new request
never meets a stale flag.

Review of the response-buffer scheme
------------------------------------

The fixes of C1 to C4 (every hold spent after the single read, in the
response buffer and the store-data buffer) were reviewed in the same way,
from the requirements, the specification and the interface alone. The cases
were worked by hand and confirmed on a cycle model of the two documents. In
the failing cases, an operation of 32 groups issues one group a cycle and
"rotation" is its base's word offset.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A store at rotation 3 (cycles 0 to 31), a load at rotation 1 (32 to
       63), a store at rotation 3 (64 to 95). Store data reaches a bank 15
       cycles later than a load request of the same issue cycle, so from the
       load's sixteenth group every bank queue holds 15 writes ahead of its
       requests, and each read leaves 15 cycles late. The response buffer
       absorbs only up to the word's own hold, so lanes receive 7 to 15
       cycles late by source, the late stream blocks the next store's slots,
       ``waiting`` pauses issue and command credits run out. The 96 groups
       take 129 cycles (5.95 elements a cycle), and most mixes of loads and
       stores stay below 8. The claim that the late load keeps equal paths
       was false.
     - Fixed in the specification (Bank port, Ordering) and the interface
       (Completion and counts, Resets). The bank port takes the oldest load
       request ahead of older store data unless store data written before it
       is for the same word, and a store element counts as taken when its
       data is written into the bank queue, so a waiting write holds no id
       and no hazard entry. The writes drain in cycles without an eligible
       request, and never ahead of a request written before them, a rule
       that the message model added when reads were first let pass writes
       (read of a word, then a store to it, the store's data to the bank
       first).
     - workload run (run rate-rtl: 8.000 load and store elements a cycle),
       both models, bench runs of the case and of S, L, S, L mixes at
       changing rotation (planned)
   * - R2
     - high
     - A load at rotation 1, then a store at rotation 7, with every bank
       busy for 12 cycles during the load. At slice ``s`` the late load words
       go to lane ``s - 1`` and the on-time store words to bank ``s - 1``,
       on the same leg with the same hold, so a load word and a store word
       fall due together for one slot. Both find the slot empty at the
       stop's input and both are written into it. One element is lost and
       its operation never completes.
     - Fixed in the specification (Insertion): the second word offered in a
       cycle has another destination than the first, and a word for a
       destination already offered waits a cycle.
     - assertion of the response and store-data buffers in every bench run;
       bench run of the case (planned). The pipeline model makes no word late
       enough to reach the case
   * - R3
     - medium
     - In one cycle bank 5 receives late store data on the outward leg, on-time
       store data on the inward leg and a load request. The specification gave
       neither the number of bank-queue writes a cycle nor their order.
     - Fixed in the specification (Bank port): up to four writes a cycle,
       their order free. Store data written with a request counts as later,
       which the hazard table allows.
     - workload run (bank-queue overflow assertion)
   * - R4
     - medium
     - Back-to-back unit-stride loads of 8 groups run at 7.1 elements a
       cycle and of 4 groups at 4.4, since an id is free again only about 30
       cycles after its operation's last group issues and there are four ids.
       The interface promised full rate with no length.
     - Fixed in the specification (Spine) and the interface (Throughput and
       latency): full rate needs operations of at least 10 groups (80
       elements). A wider id would add ring pins and a wider ``seq_done``,
       and is not made.
     - bench run with short operations (planned)
   * - R5
     - medium
     - ``rst_n`` falls in cycle 0 and rises in cycle 4, but
       ``bank_req_valid`` may stay high until cycle 5. A read accepted then is
       answered no earlier than cycle 9, after the slices have left reset,
       and the response is taken as the answer to the first read after the
       reset. The rule that the L2 returns every accepted read before
       ``rst_n`` rises could not be met.
     - Fixed in the interface (Resets): ``rst_n`` stays low until the L2 has
       returned every read that it accepted up to the cycle in which
       ``bank_req_valid`` fell. Keeping the read count across the reset would
       remove the rule, and is not made.
     - core_reset run with an L2 that answers late (planned)
   * - R6
     - low
     - The specification put the lateness of a load after a store at 14
       cycles at most and its condition at less than 15 cycles. A load that
       issues one cycle after the last store group finds 15 writes ahead.
     - Fixed with R1: the paragraph is replaced.
     - as R1
   * - R7
     - low
     - The reset list named valid, arrival, error and pointer bits but not
       the response and store-data counts, the read-queue count and the
       count behind ``waiting``. A stale count at its limit stalls the bank
       queue or holds ``waiting`` and issue.
     - Fixed in the specification (Lane slice): every count is reset.
     - four-state reset simulation (``make xcheck``)

The review also confirmed these points of the scheme. Every pair of source
and destination has a hold of 0 to 8 cycles, and every element of a single
operation of any rotation reaches a destination of rank ``rd`` ``16 + rd``
cycles after issue. The farthest pair takes 24 cycles from the handshake,
also behind another load whose requests meet it in every bank. Back-to-back
operations of one kind at changing rotation make at most two words due at a
slice in a cycle and no word late. The sizes hold: response count 15, store
data count 10, command queue 18, read queue 8, skew-buffer loop 28 of 48,
bank credits 27 of 28 across a change from stores to loads, due counts within
four bits. Credit return takes 3 to 6 cycles, the ring carries 1,737 pins per
slice edge, and a bounced element keeps its slot.

Review of the landed block
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - finding
     - fix
     - covered by
   * - K1
     - high
     - The sustained rate was 7.374 load and 7.894 store elements a cycle
       against 8, and review case C4 took 31 cycles against 26. The hold for
       equal path length stood ahead of a read that serves one request a
       cycle, so a bank stayed late once a change of rotation shortened its
       hold.
     - The response-buffer scheme (Specification, Equal path length),
       reviewed in the fourth table. In layout its check-term registers
       missed hold at FF, by 11.7 ps and then 2.7 ps; delay on the early
       bits of their cones and threshold swaps on the routed database close
       it, and the slice signs off.
     - workload run and ``make sim-review`` (run rate-rtl); runs
       slice-closure-1, slice-hold-branch-signoff, slice-threshold-hold and
       the release run
   * - K2
     - medium
     - The slices stood between six edge rows of port buffers and ties,
       and the top missed the slices' lane and bank budgets at their pins by
       up to 63.8 ps.
     - Slices on the full height but for gaps of 0.192 and 0.096 um, ports
       over the slice pins without buffers, ties in the channels, budgets
       re-derived. The sign-off's port-buffer check fails on these ports
       (pending, a fault of the check).
     - run top-full-height; ``make budget-check`` (run budget-check)
   * - K3
     - medium
     - The plan put the spine's ring-stop registers in the 15 ps window of
       the slice clock pins, although they exchange data with the slice stop
       registers, a slice tree later.
     - The clock script holds the slice pins to 15 ps and a latency budget,
       and each ring-stop register to 20 ps of the slice registers that it
       exchanges data with. On the layouts of release 1.0 the ring stops
       meet that window on every leg at SS and miss it on five of eight at
       FF (up to 24.2 ps early), and the check fails (pending).
     - ``make clock-tree`` (runs clock-checks, own-checks-hold-branch,
       top-clock-trials and release-1.0-signoff)
   * - K4
     - low
     - The slice tree's window was 42.1 ps at SS against the 40 ps that the
       ring budgets assume.
     - The SRAM clock pins get their buffers before the tree is built: 32.4
       ps at SS, 28.0 ps at FF.
     - run slice-clock-route
   * - K5
     - medium
     - The gate before detailed routing allowed 150 tracks of overflow, and
       detailed routing started from 10 tracks over in the slice and 6 edges
       at the top.
     - The top's gate stops on any overflow, and its cause (via stacks
       under the spine's straps) is removed. In the response-buffer slice
       sparser ring pins beside the SRAMs clear the SRAM crossings, the
       bank queue's 8-input multiplexer cells are padded in placement, and
       the cells under the last edges are padded and placed again, which
       leaves one edge one track over; its gate stands at two tracks
       (pending).
     - runs top-full-height, top-closure-1, slice-closure-1,
       slice-hold-branch-f45
   * - K6
     - low
     - The flow kept two outlines, and the top's sign-off name carried a
       suffix.
     - One outline under the level names.
     - every run of this session
   * - K7
     - medium
     - Mutant survivors (slice 8 and 108, top 99), and a scan shift through
       the slices' chains only.
     - Slice 108 is caught by a full command queue, top 99 is proved equal
       by equivalence, slice 8 still survives. The scan shift flushes every
       chain of the block. On the response-buffer RTL the draw left new
       survivors; directed cases catch slice 90 and top 20, 104 and 108, so
       that slice control is 20 of 20 and top control 18 of 20. Slice 10
       and top 13 and 92 survive, and top 109 is proved equal.
     - run tests; ``make scan-shift``; runs function-due-left,
       function-survivors and mutant-survivors
   * - K8
     - high
     - No single ``make signoff`` from a clean checkout had given the
       block's verdicts.
     - One ``make signoff`` of release 1.0 from an empty build folder gives
       SIGNOFF PASS for the slice and SIGNOFF OPEN for the top, on the
       port-buffer check (a fault of the check) and the die area; flat
       timing, the four-state check and the scan shift pass, and the own
       clock, IR and pin-budget checks fail as listed (pending). The target
       stopped at its first failing script, which is mended.
     - runs release-1.0-signoff and release-1.0-own-rest

Review of the exact range
-------------------------

The range of an operation is the exact span of its words, with the far end
formed from the offer register (Specification, the spine's pipeline). Its
review worked the range stage alone against a model of exact word sets over
23,386 operations (bases at both ends of the space, strides of every sign
and size, last indices 0 to 1023, queued and bypassed), cases of the whole
top at every relation of two ranges, the widths of the signed sum, and the
stage's timing and area by synthesis. It found one fault.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - X1
     - low
     - A unit-stride store of 80 elements at ``0xFFFF_FEC0`` wraps past
       2^32, so its range is the whole address space, and three loads of 80
       that share no word with it wait 36 cycles for it, where the
       throughput promise said they move without a gap.
     - The promise (Interface, Throughput and latency) excludes a store
       whose range wraps past 2^32.
     - directed run of the review (whole top, 66 against 39 cycles)
