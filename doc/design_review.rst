Design review
=============

The plan was reviewed before design work began, by reviewers who had no part
in it and saw only the requirements and the plan. Each finding came with a
case worked through the plan that shows the fault. Every finding but R16 led
to a change of the plan before the specification was written. A second review
found the five cases of the second table, which were fixed in the
specification and the interface, except the last, which concerns the layout.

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
     - core_reset run, four-state reset simulation (planned)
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
     - flat timing of every ring hop, hold at SS and FF (planned), hold-buffer
       area script (planned)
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
     - floorplan check script (planned)
   * - R9
     - medium
     - The range (stride times length, 32 by 10 bits) and the compares against
       every outstanding store shared one 937 ps stage.
     - Range and hazard check are separate stages. The range is a bound
       formed with a shift, without a multiplier.
     - placed timing of the spine (planned)
   * - R10
     - medium
     - The bank response register, SEC-DED check and ring insertion shared one
       cycle after a 470 ps input delay.
     - Response register at the port, check and correction in the next cycle.
     - placed timing of the slice (planned), latency figure of the workload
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
     - IR sign-off of both levels, slice-pin drop script (planned)
   * - R13
     - low
     - The outline summed to 8 x 66 + 55 + 8 x 4 = 615 um, not 600, with no
       room for the turns, and the planned clock strip kept the slices from
       spanning the full height.
     - A first outline of 625 x 125 um with 2 um beyond slices 0 and 7, and
       an M6 corridor in every slice instead of the strip.
     - floorplan check script (planned)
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
