# Pulpit-VLSU

Pulpit-VLSU is the vector load-store unit of one vector core of a long-vector
accelerator. It sits between the core's eight lanes and eight L2 banks and
moves up to eight 64-bit elements per cycle at 1.067 GHz in ASAP7. A flat top
level, `pulpit_vlsu`, holds the spine (operation queue, range and hazard
checks, address generation, issue control with credits, completion, register
port) and eight copies of one hardened lane slice, `vlsu_slice`, each with a
stop on an address ring and a data ring, a SEC-DED bank port, a lane port and
two 128x64 SRAMs. The specification is in [doc/](doc/index.rst).

![Routed top level on the response-buffer slice: slices 0 to 3 (mirrored), the spine, slices 4 to 7 (run top-hold-branch)](runs/images/pulpit_vlsu_hold_branch_routed.png)

**Status: not signed off.** Both levels give `SIGNOFF OPEN` in whole
sign-off runs on layouts that `make` builds from one checkout: the slice
(`slice-hold-branch-signoff`) on its hold at FF alone, the top
(`top-hold-branch-signoff`) on hold at FF at the slices' pins, the
port-buffer check (a fault of the check), the slice's verdict and the die
area. Nothing fails outside `signoff/pending`. The RTL carries the
response-buffer scheme (specification, section Equal path length), which
reaches the sustained rate of eight elements a cycle on the bench's workload
run, and every bench run, coverage and mutant check passes at both levels.
The slice misses hold at FF by 2.7 ps on five of its bank response's
check-term registers, its global route leaves one edge one track over, the
die of the wider slice is 152,075 um2 against the goal of 117,000, and the
top offers the slices' lane and bank inputs up to 16.1 ps outside their
budgets. Every miss stands in `signoff/pending` and below.

## Targets

Figures name the run that made them: a sign-off run (`signoff`), a record
under `runs/`, the bench (`make sim`) or an own script (`make targets`,
`make flat-timing`, `make clock-tree`, `make budget-check`). The layouts are
those of `slice-hold-branch-f45` (slice, commit `891d946`, whole sign-off
`slice-hold-branch-signoff`) and `top-hold-branch` (top, whole sign-off
`top-hold-branch-signoff`), both built by the committed flow from commit
`891d946` (later commits change checks, records and documents); the own
scripts ran on those sign-off runs (`own-checks-hold-branch`). Figures of runs before the
response-buffer scheme belong to the earlier RTL.

| target | limit | measured | run | status |
|---|---|---|---|---|
| clock, slice | 0.937 ns, setup and hold slack >= 0 in func and shift at SS, TT, FF | setup +3.8 ps at SS, hold -2.7 ps at FF on five check-term registers | `slice-hold-branch-signoff` | missed (hold) |
| clock, top | same | setup +24.1 ps at SS, hold -9.0 ps at FF at 197 slice pins (`bank_rsp_data`, `lane_store_data`) timed through the slice's view | `top-hold-branch-signoff` | missed (hold) |
| flat timing | setup at SS, hold at SS and FF, both modes, every ring hop | func at SS: setup +20.0 ps, hold +20.4 ps; func at FF: hold +6.1 ps; shift: setup +227.9 ps, hold +20.4 and +6.1 ps; every ring hop met (hold at FF +41.3 ps or more); no failing path | `make flat-timing` on the two sign-off runs (`own-checks-hold-branch`) | met |
| port budgets | lane 375 ps, bank 470 ps, seq 515 ps, reg 4 ns | in the SDC at both levels; slice lane and bank inputs offered up to 7.7 and 16.1 ps late at SS and 7.9 and 7.8 ps early at FF, outputs up to 1.0 ps late at SS | `top-hold-branch` (report_budgets.tcl) | missed at the slice pins |
| slice utilization | 48% | 48.4% | `make targets` | met |
| outline | about 5:1 | 1,039.554 x 146.288 um, 7.11:1 | `top-hold-branch` | missed with the wider slice |
| die area (goal) | at most 117,000 um2 | 152,075 um2 | `top-hold-branch-signoff` | missed |
| channels between slices | at most 10 um | 3.960 to 4.008 um | `make targets` | met |
| SLVT share | at most 32% of cells | 20.3% of the block's cells | `make targets` | met |
| hold buffers | under 10% of standard-cell area | slice 8.61%, top 4.08%, block 8.44% | `make targets` | met |
| static IR drop | 2.5% per rail: 1.0% in a slice, 1.5% at the top | slice 0.76% (worst rail); top 1.25% (VDD), 1.10% (VSS); the top grid's share at the slice pins 1.25% of VDD at slice 6 against the plan's 1.2% | `slice-hold-branch-signoff`; `top-hold-branch-signoff`; `make targets` | met at sign-off; the share at the slice pins missed |
| global-route overflow before detailed routing | none | top none; slice one edge one track over (gate at two tracks) | `top-hold-branch`; `slice-hold-branch-f45` | missed in the slice |
| insertion delay, skew and the slice clock pins | at most 600 ps and 100 ps flat; slice pins 180 to 220 ps at SS, 110 to 150 ps at FF, within 15 ps | flat insertion 505.2 ps at SS and 330.0 ps at FF, skew 70.8 and 83.3 ps; slice clock pins 207.2 to 221.0 ps at SS and 149.7 to 162.0 ps at FF, within 13.8 and 12.3 ps | `make clock-tree` on the two sign-off runs | insertion and skew met; pin latency missed by 1.0 ps at SS and 12.0 ps at FF |
| load latency | at most 26 cycles, farthest pair | 24, also behind another operation's request (C4) | bench workload run, `top-hold-branch-signoff` | met at RTL |
| credit return | within 6 cycles | 6 | bench workload run, `top-hold-branch-signoff` | met at RTL |
| sustained load rate | 8 elements per cycle | 8.000 (7.374 before the scheme) | bench workload run, `top-hold-branch-signoff` | met at RTL |
| sustained store rate | 8 elements per cycle | 8.000 (7.894 before the scheme) | bench workload run, `top-hold-branch-signoff` | met at RTL |
| slice cells | about 21,000 | 32,159 synthesized (22,705 before the scheme) | `slice-hold-branch-signoff` | estimate |
| spine cells | about 17,000 | 13,013 synthesized with the slice as a black box | `top-hold-branch-signoff` | estimate |
| coverage | 90% of lines and branches | slice 100% and 100%, top 99.8% and 99.7% | `slice-hold-branch-signoff`; `top-hold-branch-signoff` | met |
| mutants | 26 of 30, 14 of 20 in control logic | slice 29 of 30 and 19 of 20, top 28 of 30 and 16 of 20 | `slice-hold-branch-signoff`; `top-hold-branch-signoff` | met; survivors listed below |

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

- **Slice hold at the bank response.** The check terms of the bank response
  are registered straight from `bank_rsp_data`, whose `-min` budget is
  -45 ps, through XOR trees in which early and late bits share cells, and
  their registers are clocked about 25 ps after the registers' mean. Delay on
  the early bits of each cone, ahead of the ECO's hold repair, took the miss
  from 11.7 ps on eight registers to 2.7 ps on five (run record
  `2026-12-21-slice-hold-branch`); the early inputs left keep under 45 ps of
  setup slack at SS, where a delay cell takes about 25 ps.
- **Slice global route.** One gcell edge stays one track over capacity after
  the repairs, so the gate before detailed routing stands at two tracks
  instead of zero. Sparser ring pins beside the SRAMs cleared the SRAM
  crossings, padding the cells under the last edges brought 24 edges to one,
  and padding the bank queue's 8-input multiplexer cells in placement takes
  the rebuilt slice from three edges to one.
- **Top hold at the slice pins.** The top's ports stand on the slices'
  `bank_rsp_data` and `lane_store_data` pins, and the top offers these
  inputs 7.8 ps earlier than the slices' budget at FF, so the slices' own
  margin there shows as a miss of up to 9.0 ps on 197 pins of slices 2 to 7
  through the slice's timing view (`top-hold-branch-signoff`).
- **Die area.** The response-buffer slice has 32,159 cells and is 121.560 um
  wide at 48%, so the die is 1,039.554 x 146.288 um (152,075 um2) against
  the goal of 117,000 um2.
- **Slice budgets.** The top on this slice offers the lane and bank inputs
  up to 7.7 and 16.1 ps later than their budgets at SS and 7.9 ps earlier
  at FF, and the lane and bank outputs of slices 4 and 5 up to 1.0 ps late
  at SS (`top-hold-branch`). The spine's registers arrive 3.6 ps after the
  slices' at SS and 22.3 ps before them at FF, so one balance of the spine's
  branches cannot meet both corners. The budgets were derived on an earlier
  slice and not again. The flat pin budget check (`make budget-check`, run
  `own-checks-hold-branch`) fails on these and on `rst_n` (up to 116.8 ps
  late at SS in three slices), the inward ring outputs of slices 3 and 4
  into the spine (up to 54.1 ps early) and `scan_in` in shift mode, while
  flat timing meets every path.
- **Port buffers at the top.** The sign-off's electrical check wants a
  buffer at each top port, but the lane, bank and scan ports of the slices
  stand over their slice pins without one, as the floorplan has it. Each
  meets only its slice pin (floorplan check), and the slice's own port
  buffer stands behind it. The row is marked as a fault of the check.
- **Clock checks.** The clock script on the two sign-off runs (run
  `own-checks-hold-branch`) finds the slice clock pins 1.0 ps late at SS and
  12.0 ps late at FF against their latency budget, and the spine's
  ring-stop registers outside the 40 ps window of the slice registers they
  exchange data with on five of eight legs at SS and six at FF (up to
  35.4 ps early). The flow balances these branches on its own extraction,
  by which they meet. Flat timing meets every ring hop.
- **IR drop at the slice pins.** With each slice counted at the 23.7 mW of
  its own sign-off run, the top grid's drop at the slice pins reaches 1.25%
  of VDD at slice 6 against the 1.2% that the plan gives it
  (`make targets`, one node a slice pin); the top's sign-off passes its
  1.5%.
- **Views.** `make views` was not run on these layouts; the views of run
  `views-1` belong to an earlier top, and the block Liberty's difference
  from flat timing is listed with that run's figure.
- **One `make signoff` from an empty build folder.** Both levels were built
  and signed off from one checkout in this order by hand, stage by stage;
  `make signoff` has not yet run once from an empty `build/`, and release
  1.0 has not been taken.
- **Mutants.** Survivors: slice 10 and 90, top 13, 20, 92, 104, 108 and 109
  (run record `2026-12-21-bench-update`). Top 109, a clock-gate enable of a
  counter during reset, is proved equal to the RTL by `make
  equiv-counter-gate`, which the draw does not count.
- **Layout departures.** The slices stand 0.192 um above the south edge and
  0.096 um below the north edge, the smallest gaps at which the `slice_id`
  ties and the north pins route. The ring turns at slices 0 and 7 are drawn
  in three legs.
- Figures that rest on the SRAM's typical-only timing view are estimates.
