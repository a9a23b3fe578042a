# Pulpit-VLSU

Pulpit-VLSU is the vector load-store unit of one vector core of a long-vector
accelerator. It sits between the core's eight lanes and eight L2 banks and
moves up to eight 64-bit elements per cycle at 1.067 GHz in ASAP7. A flat top
level, `pulpit_vlsu`, holds the spine (operation queue, range and hazard
checks, address generation, issue control with credits, completion, register
port) and eight copies of one hardened lane slice, `vlsu_slice`, each with a
stop on an address ring and a data ring, a SEC-DED bank port, a lane port and
two 128x64 SRAMs. The specification is in [doc/](doc/index.rst).

![Routed top level of release 1.0: slices 0 to 3 (mirrored), the spine, slices 4 to 7 (run release-1.0-signoff)](runs/images/pulpit_vlsu_release_routed.png)

**Status: not signed off.** Release 1.0 (commit `3c6d950`, tag `v1.0`) was
built by one `make signoff` from an empty build folder (run
`release-1.0-signoff`). The slice gives `SIGNOFF PASS`. The top gives
`SIGNOFF OPEN` on two rows of `signoff/pending`: the port-buffer check, which
takes a hardened slice's pin for logic (a fault of the check), and the die
area of 152,075 um2 against the goal of 117,000. Setup and hold are met at
both levels in both modes and at every corner, and flat timing meets every
path. Of the own scripts, flat timing, utilization,
channels, SLVT share, hold buffers, the four-state reset check and the scan
shift pass; the clock script fails at FF (slice pin latency and the
ring-stop window), the IR drop at the slice pins is 1.25% against 1.2%, and
the slice pin budget check fails on `rst_n`, two ring edges and `scan_in`. The RTL carries the response-buffer scheme (specification,
section Equal path length), which reaches the sustained rate of eight
elements a cycle on the bench's workload run. Every miss stands in
`signoff/pending` and below.

## Targets

Figures name the run that made them: a sign-off run (`signoff`), a record
under `runs/`, the bench (`make sim`) or an own script (`make targets`,
`make flat-timing`, `make clock-tree`, `make budget-check`). Unless a row
says otherwise, the figures come from run `release-1.0-signoff`, one
`make signoff` of commit `3c6d950` from an empty build folder, whose slice
and top equal those of runs `slice-threshold-hold` and
`top-threshold-hold` (run record `2026-12-22-release-1.0`). Figures of runs
before the response-buffer scheme belong to the earlier RTL.

| target | limit | measured | run | status |
|---|---|---|---|---|
| clock, slice | 0.937 ns, setup and hold slack >= 0 in func and shift at SS, TT, FF | setup +3.8 ps at SS, hold +2.3 ps at FF | `release-1.0-signoff` | met |
| clock, top | same | setup +33.6 ps at SS, hold +6.2 ps at FF, the slices timed through their views | `release-1.0-signoff` | met |
| flat timing | setup at SS, hold at SS and FF, both modes, every ring hop | func at SS: setup +20.0 ps, hold +20.4 ps; func at FF: hold +6.2 ps; shift: setup +217.9 ps, hold +20.4 and +6.2 ps; every ring hop met (hold at FF +47.4 ps or more); no failing path | `release-1.0-signoff` (`make flat-timing`) | met |
| port budgets | lane 375 ps, bank 470 ps, seq 515 ps, reg 4 ns | in the SDC at both levels; slice pins timed flat in all eight placements: every lane and bank pin within its budget by 7.6 ps or more at SS and FF, `rst_n` up to 242.7 ps late, the near-edge inward ring outputs of slices 3 and 4 up to 47.8 ps early, `scan_in` up to 10.5 ps late in shift; by the flow's own budget report the top offers the lane and bank inputs up to 7.5 and 15.9 ps late at SS | `release-1.0-own-rest` (`make budget-check`); `release-1.0-signoff` (report_budgets.tcl) | met at the lane and bank pins, missed at `rst_n`, two ring edges and `scan_in` |
| slice utilization | 48% | 48.4% | `make targets` | met |
| outline | about 5:1 | 1,039.554 x 146.288 um, 7.11:1 | `release-1.0-signoff` | missed with the wider slice |
| die area (goal) | at most 117,000 um2 | 152,075 um2 | `release-1.0-signoff` | missed |
| channels between slices | at most 10 um | 3.960 to 4.008 um | `make targets` | met |
| SLVT share | at most 32% of cells | 20.2% of the block's cells | `make targets` | met |
| hold buffers | under 10% of standard-cell area | slice 8.61%, top 5.42%, block 8.49% | `make targets` | met |
| static IR drop | 2.5% per rail: 1.0% in a slice, 1.5% at the top | slice 0.76% (VDD), 0.63% (VSS); top 1.25% (VDD), 1.10% (VSS); the top grid's share at the slice pins 1.25% of VDD at slice 6 against the plan's 1.2% | `release-1.0-signoff`; `make targets` | met at sign-off; the share at the slice pins missed |
| global-route overflow before detailed routing | none | top none; slice one edge one track over (gate at two tracks) | `release-1.0-signoff` | missed in the slice |
| insertion delay, skew and the slice clock pins | at most 600 ps and 100 ps flat; slice pins 180 to 220 ps at SS, 110 to 150 ps at FF, within 15 ps | flat insertion 494.8 ps at SS and 325.9 ps at FF, skew 60.4 and 78.4 ps; slice clock pins 210.9 to 215.9 ps at SS and 152.5 to 157.9 ps at FF, within 5.0 and 5.4 ps; every ring-stop leg within its 40 ps window at SS, five of eight up to 24.2 ps early at FF | `make clock-tree` | insertion and skew met; pin latency and ring-stop window missed at FF |
| load latency | at most 26 cycles, farthest pair | 24, also behind another operation's request (C4) | bench workload run, `release-1.0-signoff` | met at RTL |
| credit return | within 6 cycles | 6 | bench workload run, `release-1.0-signoff` | met at RTL |
| sustained load rate | 8 elements per cycle | 8.000 (7.374 before the scheme) | bench workload run, `release-1.0-signoff` | met at RTL |
| sustained store rate | 8 elements per cycle | 8.000 (7.894 before the scheme) | bench workload run, `release-1.0-signoff` | met at RTL |
| slice cells | about 21,000 | 32,159 synthesized (22,705 before the scheme) | `release-1.0-signoff` | estimate |
| spine cells | about 17,000 | 13,013 synthesized with the slice as a black box | `release-1.0-signoff` | estimate |
| coverage | 90% of lines and branches | slice 100% and 100%, top 99.8% and 99.7% | `release-1.0-signoff` | met |
| mutants | 26 of 30, 14 of 20 in control logic | slice 29 of 30 and 19 of 20, top 28 of 30 and 16 of 20 in the release; with the bench of commit `9613b19`, slice 20 of 20 and top 18 of 20 in control logic (`mutant-survivors`) | `release-1.0-signoff`; `mutant-survivors` | met; survivors listed below |

## Release 1.0

Release 1.0 is commit `3c6d950`, tagged `v1.0`. It was built from a clean
checkout into an empty build folder by one `make signoff`, and then judged
with the release bars, in which no item may stay open (run record
`2026-12-22-release-1.0`). **It is not signed off.** It is released from its
routed databases with the open items below.

| level | `make signoff` (`release-1.0-signoff`) | release bars (`release-1.0-release`) |
|---|---|---|
| `vlsu_slice` | `SIGNOFF PASS` | `SIGNOFF PASS` |
| `pulpit_vlsu` | `SIGNOFF OPEN` on the port-buffer check (a fault of the check) and the die area | `SIGNOFF FAIL` on the same two items |

The own scripts ran in the same `make signoff`, which stopped at the first
that failed; the budget check, the four-state check and the scan shift ran
right after on the same build folder (`release-1.0-own-rest`), and the
Makefile now runs every script whatever the others give. Commits after the release change the bench (directed cases
for mutant survivors), the own-checks target, records and documents; the
RTL, constraints and layout scripts on `main` are those of the release.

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
buffer (run record `2026-12-21-bench-update`). Every miss also stands in
`signoff/pending` with its figure.

- **Port buffers at the top.** The sign-off's electrical check wants a
  buffer at each top port, but the lane, bank and scan ports of the slices
  stand over their slice pins without one, as the floorplan has it. Each
  meets only its slice pin (floorplan check), and the slice's own port
  buffer stands behind it. The row is marked as a fault of the check, and
  the top's `SIGNOFF OPEN` rests on it and on the die area.
- **Die area.** The response-buffer slice has 32,159 cells and is 121.560 um
  wide at 48%, so the die is 1,039.554 x 146.288 um (152,075 um2) against
  the goal of 117,000 um2.
- **Slice global route.** One gcell edge stays one track over capacity after
  the repairs, so the gate before detailed routing stands at two tracks
  instead of zero. Sparser ring pins beside the SRAMs cleared the SRAM
  crossings, padding the cells under the last edges brought 24 edges to one,
  and padding the bank queue's 8-input multiplexer cells in placement takes
  the rebuilt slice from three edges to one.
- **Slice budgets.** The top offers the lane and bank inputs up to 7.5 and
  15.9 ps later than their budgets at SS and 2.0 and 1.8 ps earlier at FF,
  and the lane and bank outputs up to 4.8 ps late at SS (report_budgets.tcl
  in `release-1.0-signoff`). The spine's registers arrive 0.8 ps after the
  slices' at SS and 22.7 ps before them at FF, so one balance of the spine's
  branches cannot meet both corners (run record `2026-12-22-top-clock-trials`).
  The budgets were derived on an earlier slice and not again; the slice now
  keeps the hold margin at its inputs that the top needs, and both levels
  meet timing. The flat pin budget check (`make budget-check`, run
  `release-1.0-own-rest`) finds every lane and bank pin of the eight
  placements within its budget at SS and FF, by 7.6 ps or more, and fails on
  `rst_n` (up to 242.7 ps late at SS in six slices), on the near-edge inward
  ring outputs of slices 3 and 4 into the spine (up to 47.8 ps early at SS)
  and on `scan_in` in shift mode (up to 10.5 ps late), while flat timing
  meets every path.
- **Clock checks.** The clock script on the release finds the slice clock pins 2.5 to 7.9 ps late at FF against their latency budget, and the spine's ring-stop registers of five of the eight legs up to 24.2 ps before the 40 ps window of the slice registers that they exchange data with at FF; at SS both meet (`release-1.0-signoff`). The flow balances the ring-stop branches
  against the mean of all the slice's registers by the slice's view, which
  lies about 23 ps (SS) and 13 ps (FF) ahead of the leg registers that the
  script reads, and the spine's branches scale between the corners unlike
  the slices' trunk wire; a repeater on the trunk's root wires and a trunk of
  the SLVT threshold were tried and not taken (run record
  `2026-12-22-top-clock-trials`). Flat timing meets every ring hop.
- **IR drop at the slice pins.** With each slice counted at the 23.68 mW of its own sign-off run, the top grid's drop at the slice pins reaches 1.25% of VDD at slice 6 against the 1.2% that the plan gives it (`make targets` in `release-1.0-signoff`); the other slices lie at 1.13% or less on either rail, and the top's sign-off passes its 1.5%.
- **Views.** `make views` on the release (run `release-1.0-views`, 153
  minutes) wrote all 34 files, each with its source run and checksum in
  `MANIFEST.txt`, and failed on three of its checks: the clock-tree and
  budget-check reports, whose targets fail on their own open items, and the
  block's SS Liberty, which reads hold at `bank_req_addr[13]` 12.25 ps more
  optimistic than flat timing against the 10 ps that the check allows. It ran
  in a second checkout of the release commit, on a copy of the release's
  build folder taken after its two sign-off runs, so that it could run beside
  the own scripts.
- **Mutants.** In the release the survivors are slice 10 and 90 and top 13,
  20, 92, 104, 108 and 109. Directed cases added after it (run record
  `2026-12-22-mutant-survivors`) catch slice 90 and top 20, 104 and 108.
  Slice 10 acts only with the landing buffer full, which no run reached; top
  92 and 13 change only a late store word's order and the data bits of a
  read request, which the documents leave free. Top 109 is proved equal to
  the RTL by `make equiv-counter-gate`.
- **Layout departures.** The slices stand 0.192 um above the south edge and
  0.096 um below the north edge, the smallest gaps at which the `slice_id`
  ties and the north pins route. The ring turns at slices 0 and 7 are drawn
  in three legs.
- Figures that rest on the SRAM's typical-only timing view are estimates.
