# Pulpit-VLSU

Pulpit-VLSU is the vector load-store unit of one vector core of a long-vector
accelerator. It sits between the core's eight lanes and eight L2 banks and
moves up to eight 64-bit elements per cycle at 1.067 GHz in ASAP7. A flat top
level, `pulpit_vlsu`, holds the spine (operation queue, range and hazard
checks, address generation, issue control with credits, completion, register
port) and eight copies of one hardened lane slice, `vlsu_slice`, each with a
stop on an address ring and a data ring, a SEC-DED bank port, a lane port and
two 128x64 SRAMs. The specification is in [doc/](doc/index.rst).

![Routed top level with the exact range: slices 0 to 3 (mirrored), the spine, slices 4 to 7 (run top-exact-range)](runs/images/pulpit_vlsu_exact_range_routed.png)

**Status: not signed off.** The range stage now holds the exact range of
an operation's words in place of the shift bound of release 1.0, so
back-to-back strips of a vector at contiguous addresses no longer wait for
each other (run record `2026-12-22-exact-range`). Both levels were laid out
again from the committed flow and signed off (runs `exact-range-slice` and
`exact-range-top`, which renewed `runs/signoff.csv`). The slice gives
`SIGNOFF PASS`. The top gives `SIGNOFF OPEN` on two rows of
`signoff/pending`: the port-buffer check, which takes a hardened slice's pin
for logic (a fault of the check), and the die area of 152,350 um2 against
the goal of 117,000. Setup and hold are met at both levels in both modes and
at every corner. Of the own scripts on the same layouts (run
`exact-range-own`), flat timing, utilization, channels, SLVT share, hold
buffers and the IR drop at the slice pins pass; the clock script fails on
the slice pin latency at FF and the ring-stop window at both corners. One
`make signoff` of commit `55d1436` from an empty build folder on another
machine (run `exact-range-rebuild`) made the same DEF files, the same two
verdicts and the same figures, and ran the rest of the own scripts: the
four-state check and the scan shift pass, and the flat slice pin budget
check fails on `rst_n`, the near ring edges of slices 3 and 4, `scan_in`
and, by 1.0 ps at FF, the lane and bank inputs of slice 3. Every miss
stands in `signoff/pending` and below.

## Targets

Figures name the run that made them: a sign-off run (`signoff`), a record
under `runs/`, the bench (`make sim`) or an own script (`make targets`,
`make flat-timing`, `make clock-tree`, `make budget-check`). Unless a row
says otherwise, the figures come from the whole sign-off runs
`exact-range-slice` and `exact-range-top` (commit `2a8174c`) and from the
own scripts on the same layouts (`exact-range-own`, `make own-checks`), run
record `2026-12-22-exact-range`. One `make signoff` of that commit from an
empty build folder (`exact-range-signoff`) made the same DEF files, checksum
for checksum, as did one of commit `55d1436` on another machine
(`exact-range-rebuild`), whose own scripts give the flat slice pin budget
check, the four-state check and the scan shift.

| target | limit | measured | run | status |
|---|---|---|---|---|
| clock, slice | 0.937 ns, setup and hold slack >= 0 in func and shift at SS, TT, FF | setup +3.8 ps at SS, hold +2.3 ps at FF | `exact-range-slice` | met |
| clock, top | same | setup +31.7 ps at SS, hold +4.0 ps at FF, the slices timed through their views | `exact-range-top` | met |
| flat timing | setup at SS, hold at SS and FF, both modes, every ring hop | func at SS: setup +20.0 ps, hold +20.4 ps; func at FF: hold +6.3 ps; shift: setup +252.0 ps, hold +20.4 and +6.3 ps; every ring hop met (hold at FF +35.6 ps or more); no failing path | `exact-range-own` (`make flat-timing`) | met |
| port budgets | lane 375 ps, bank 470 ps, seq 515 ps, reg 4 ns | in the SDC at both levels; by the flow's own budget report the top offers the lane and bank inputs up to 5.2 and 13.6 ps late at SS and 7.1 and 6.9 ps early at FF, and the outputs of slices 4 and 5 0.4 ps late at SS; flat, in all eight placements: the lane and bank inputs of slice 3 up to 1.0 and 0.8 ps early at FF (96 pins), every other lane and bank pin met; `rst_n` up to 152.9 ps late at SS (slices 0, 6, 7); the near inward ring outputs of slices 3 and 4 up to 36.4 ps early at SS (1,493 data and 4 address ring pins); `scan_in` up to 12.5 ps late and 6.1 ps early in shift | `top-exact-range` (report_budgets.tcl); `exact-range-rebuild` (`make budget-check`) | missed |
| slice utilization | 48% | 48.4% | `make targets` | met |
| outline | about 5:1 | 1,041.444 x 146.288 um, 7.12:1 | `exact-range-top` | missed with the wider slice |
| die area (goal) | at most 117,000 um2 | 152,350 um2 | `exact-range-top` | missed |
| channels between slices | at most 10 um | 3.960 to 4.008 um | `make targets` | met |
| SLVT share | at most 32% of cells | 20.2% of the block's cells | `make targets` | met |
| hold buffers | under 10% of standard-cell area | slice 8.61%, top 5.40%, block 8.48% | `make targets` | met |
| static IR drop | 2.5% per rail: 1.0% in a slice, 1.5% at the top | slice 0.75% (VDD), 0.61% (VSS); top 1.12% (VDD), 1.04% (VSS); the top grid's share at the slice pins 1.12% of VDD at slice 7 against the plan's 1.2% | `exact-range-slice`, `exact-range-top`; `make targets` | met |
| global-route overflow before detailed routing | none | top none, the tightest area at 93%; slice one edge one track over (gate at two tracks) | `top-exact-range`; `exact-range-slice` | missed in the slice |
| insertion delay, skew and the slice clock pins | at most 600 ps and 100 ps flat; slice pins 180 to 220 ps at SS, 110 to 150 ps at FF, within 15 ps | flat insertion 511.3 ps at SS and 324.5 ps at FF, skew 79.5 and 71.3 ps; slice clock pins 206.4 to 214.6 ps at SS and 148.7 to 156.5 ps at FF, within 8.2 and 7.8 ps; ring-stop legs: five of eight at SS and all eight at FF before their 40 ps window, by up to 15.4 and 20.9 ps | `make clock-tree` | insertion, skew and pins at SS met; pin latency at FF and the ring-stop window missed |
| load latency | at most 26 cycles, farthest pair | 24, also behind another operation's request (C4) | bench workload run, `exact-range-top` | met at RTL |
| credit return | within 6 cycles | 6 | bench workload run, `exact-range-top` | met at RTL |
| sustained load rate | 8 elements per cycle | 8.000, the lowest over streams 16 KB apart and contiguous strips of 80 and 1,024 elements (loads and the load, load, store strip loop); 5.265 on the shift bound | bench workload run, `exact-range-top` | met at RTL |
| sustained store rate | 8 elements per cycle | 8.000, the lowest over streams 16 KB apart and contiguous strips of 80 and 1,024 elements (stores and the strip loop); 2.302 on the shift bound | bench workload run, `exact-range-top` | met at RTL |
| back-to-back strips without a gap | 8 elements per cycle, no idle cycle | 8.000 and no idle cycle for 24 stores of 80, 12 of 128, 3 of 1,024 and the strip loop in strips of 80 | bench ordering run, `exact-range-top` | met at RTL |
| slice cells | about 21,000 | 32,159 synthesized (22,705 before the response-buffer scheme) | `exact-range-slice` | estimate |
| spine cells | about 17,000 | 13,536 synthesized with the slice as a black box (13,013 with the shift bound) | `exact-range-top` | estimate |
| coverage | 90% of lines and branches | slice 100% and 100%, top 99.8% and 99.7% | `exact-range-slice`, `exact-range-top` | met |
| mutants | 26 of 30, 14 of 20 in control logic | slice 29 of 30 and 20 of 20, top 29 of 30 and 18 of 20 | `exact-range-slice`, `exact-range-top` | met; survivors listed below |

## Verdicts

| level | whole runs `exact-range-slice` and `exact-range-top` (`--record`) | `make signoff` from an empty build folder (`exact-range-signoff`, `exact-range-rebuild`) |
|---|---|---|
| `vlsu_slice` | `SIGNOFF PASS` | `SIGNOFF PASS` in both |
| `pulpit_vlsu` | `SIGNOFF OPEN` on the port-buffer check (a fault of the check) and the die area | `SIGNOFF OPEN` on the same two items in both |

Release 1.0 (commit `3c6d950`, tag `v1.0`, run record
`2026-12-22-release-1.0`) holds the shift bound. Its slice is the same as
the current one; its top is 1.9 um narrower. No ECO script or patch of
release 1.0 went out of use with the new layout: the ECO stages of both levels run in
the flow. The release bars (`--release`) and `make views` were not run on
this layout; the views of release 1.0 belong to its own top.

## Using it

The project needs the sign-off command `signoff` (the project's sign-off:
only its `SIGNOFF PASS` signs off), the team's synthesis, layout, simulation
and equivalence tools (listed with their versions and steps in
[tools/README.rst](tools/README.rst)), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Verilator, KLayout, Yosys and, for `make model` only,
Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: lock, design, bench, coverage and mutants at both levels, the slice through placement with its floorplan and scan checks and the equivalence of its placed netlist, the top's synthesis, and the early sign-off of both levels |
| `make sim` | the bench's sign-off runs under Verilator, then the runs of the design review's cases C2, C3, C4, R1 and R4 (`make sim-review`) |
| `make model` | the two Murphi models of the ordering rules (outside CI, about 10 minutes) |
| `make signoff` | every level from a clean checkout to GDS, ECOs included, the sign-off command on both levels, the own scripts (flat timing, targets, clock tree, slice pin budgets, four-state check, scan shift through every chain) |
| `make views` | the hand-off views under `build/views/` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC and budgets of both levels, the flat timing, clock-tree, budget and sustained-rate reports, and a manifest), with their checks |

`build/` holds every product and is never committed. Runs are recorded in
[runs/runs.csv](runs/runs.csv) with a short record of each run that decided
something.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `pulpit_vlsu.sv`, `vlsu_slice.sv`, `spine/`, `slice/`, the wrappers of the SRAM, clock gate and synchronizer, and the SRAM's simulation model in `macro/` |
| `tb/`, `model/` | the self-checking bench, the reference model and the Murphi models |
| `constraints/` | SDC for `func` and `shift` at both levels |
| `designs/`, `signoff/` | design files and sign-off configurations, with the locked limits |
| `flow/` | floorplan, pins, power grid, scan, clock, routing and ECO scripts for both levels, and the floorplan checks |
| `scripts/` | flat timing and the checks of targets that the sign-off command does not measure |
| `tools/` | everything that names a tool |
| `doc/` | specification, interface, floorplan, clocking, budgets, models, design review, sign-off scripts, integration notes |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | the SEC-DED vectors and their generator |

## Open items

The RTL was changed after freeze for the sustained rate and review case C4
(specification, section Equal path length; design review, fourth and fifth
tables), for 24 scan chains a slice, and for the waiting count of the due
buffer (run record `2026-12-21-bench-update`), and for the exact range (run
record `2026-12-22-exact-range`). Every miss also stands in
`signoff/pending` with its figure.

- **Port buffers at the top.** The sign-off's electrical check wants a
  buffer at each top port, but the lane, bank and scan ports of the slices
  stand over their slice pins without one, as the floorplan has it. Each
  meets only its slice pin (floorplan check), and the slice's own port
  buffer stands behind it. The row is marked as a fault of the check, and
  the top's `SIGNOFF OPEN` rests on it and on the die area. Tried again
  with the same sign-off command in run `exact-range-rebuild`: the same
  2,840 ports fail.
- **Die area.** The response-buffer slice has 32,159 cells and is 121.560 um
  wide at 48%, and the far end of the exact range in the queue entries
  widened the spine by 1.9 um, so the die is 1,041.444 x 146.288 um
  (152,350 um2) against the goal of 117,000 um2.
- **Slice global route.** One gcell edge stays one track over capacity after
  the repairs, so the gate before detailed routing stands at two tracks
  instead of zero. Sparser ring pins beside the SRAMs cleared the SRAM
  crossings, padding the cells under the last edges brought 24 edges to one,
  and padding the bank queue's 8-input multiplexer cells in placement takes
  the rebuilt slice from three edges to one.
- **Slice budgets.** The top offers the lane and bank inputs up to 5.2 and
  13.6 ps later than their budgets at SS and 7.1 and 6.9 ps earlier at FF,
  and the lane and bank outputs of slices 4 and 5 up to 0.4 ps late at SS
  (report_budgets.tcl after the top's ECO, run `top-exact-range`). The
  spine's registers arrive after the slices' at SS and before them at FF,
  so one balance of the spine's branches cannot meet both corners (run
  record `2026-12-22-top-clock-trials`). The budgets were derived on an
  earlier slice and not again; the slice keeps the hold margin at its inputs
  that the top needs, and both levels meet timing. The flat pin budget
  check (`make budget-check`, run `exact-range-rebuild`) fails on `rst_n` at slices 0, 6 and 7 (up to
  152.9 ps late at SS; release 1.0: six slices, 242.7 ps), on the near
  inward ring outputs of slices 3 and 4, which reach the spine's stops up
  to 36.4 ps earlier than their -min figure allows at SS (release 1.0:
  47.8 ps) and 1.8 ps at FF, on `scan_in` in shift (12.5 ps late at SS,
  6.1 ps early at FF), and on 53 lane and 43 bank inputs of slice 3, up to
  1.0 ps early at FF, where release 1.0 met every lane and bank pin by
  7.6 ps or more; flat timing meets every path of the block in both
  modes.
- **Clock checks.** Insertion delay and skew meet their limits, and the
  slice clock pins meet their budget at SS (206.4 to 214.6 ps). At FF the
  pins arrive at 148.7 to 156.5 ps against 150 ps. The spine's ring-stop
  registers of five of the eight legs at SS and of all eight at FF lie
  before the 40 ps window of the slice registers that they exchange data
  with, by up to 15.4 ps at SS and 20.9 ps at FF (`make clock-tree`, run
  `exact-range-own`); release 1.0 met every leg at SS and missed five by up
  to 4.2 ps at FF. The flow balances the ring-stop branches against the mean
  of all the slice's registers by the slice's view, which lies about 23 ps
  (SS) and 13 ps (FF) ahead of the leg registers that the script reads, and
  the spine's branches scale between the corners unlike the slices' trunk
  wire; a repeater on the trunk's root wires and a trunk of the SLVT
  threshold were tried and not taken (run record
  `2026-12-22-top-clock-trials`). The balance was not tried again on the
  wider spine. Flat timing meets every ring hop.
- **Views.** `make views` was not run on the layouts of the exact range,
  so the hand-off views of this top are not written. On release 1.0 (run
  `release-1.0-views`) it wrote all 34 files and failed on the clock-tree
  and budget-check reports and on the block's SS Liberty, which read hold at
  `bank_req_addr[13]` 12.25 ps more optimistic than flat timing against the
  10 ps that the check allows.
- **Equivalence of the far end.** The sign-off's comparison of the top's
  netlist with its RTL rests 187 compare points of the queue entries, the
  far end's multiply-add, on 20,000 random cycles rather than a proof (run
  `exact-range-top`). `make equiv-operation-queue` proves a synthesis of the
  operation queue alone equal to its RTL; it does not cover the top's flat
  netlist.
- **Mutants.** The survivors are slice 10 and top 13, 92 and 109 (runs
  `exact-range-slice` and `exact-range-top`). Slice 10 acts only with the
  landing buffer full, which no run reached; top 92 and 13 change only a
  late store word's order and the data bits of a read request, which the
  documents leave free. Top 109 is proved equal to the RTL by
  `make equiv-counter-gate`.
- **Layout departures.** The slices stand 0.192 um above the south edge and
  0.096 um below the north edge, the smallest gaps at which the `slice_id`
  ties and the north pins route. The ring turns at slices 0 and 7 are drawn
  in three legs.
- Figures that rest on the SRAM's typical-only timing view are estimates.
