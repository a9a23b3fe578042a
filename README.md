# Pulpit-VLSU

Pulpit-VLSU is the vector load-store unit of one vector core of a long-vector
accelerator. It sits between the core's eight lanes and eight L2 banks and
moves up to eight 64-bit elements per cycle at 1.067 GHz in ASAP7. A flat top
level, `pulpit_vlsu`, holds the spine (operation queue, range and hazard
checks, address generation, issue control with credits, completion, register
port) and eight copies of one hardened lane slice, `vlsu_slice`, each with a
stop on an address ring and a data ring, a SEC-DED bank port, a lane port and
two 128x64 SRAMs. The specification is in [doc/](doc/index.rst).

![Routed top level on the response-buffer slice: slices 0 to 3 (mirrored), the spine, slices 4 to 7 (run top-closure-1)](runs/images/pulpit_vlsu_closure_routed.png)

**Status: not signed off.** The RTL carries the response-buffer scheme
(specification, section Equal path length), which reaches the sustained rate
of eight elements a cycle on the bench's workload run, and every bench run,
coverage and mutant check passes at both levels. Both levels are built by
`make` from one checkout (runs `slice-closure-1` and `top-closure-1`). The
slice misses hold at FF by 11.7 ps into its bank response's check-term
registers, its global route leaves one edge one track over, the die of the
wider slice is 152,075 um2 against the goal of 117,000, and the top offers
the slices' lane and bank inputs up to 20.6 ps outside their budgets. The
slice's whole sign-off gives `SIGNOFF FAIL` (`slice-closure-signoff-1`): hold is
open, and the constraint audit behind the sdc, exceptions, clocks and
constrained groups did not finish within the command's 60 minutes on a
loaded machine. No whole sign-off of the top ran on `top-closure-1`; its
layout and timing groups fail on hold at FF at the slices' pins
(`top-closure-groups`). Every miss
stands in `signoff/pending` and below.

## Targets

Figures name the run that made them: a sign-off run (`signoff`), a record
under `runs/`, the bench (`make sim`) or an own script (`make targets`,
`make flat-timing`, `make clock-tree`, `make budget-check`). The layout runs
of the response-buffer RTL are `slice-closure-1` (slice, whole sign-off
`slice-closure-signoff-1`) and `top-closure-1` (top, sign-off groups
`top-closure-groups`), both from commit `ed8f377`; figures of older runs
belong to the RTL before the response-buffer scheme.

| target | limit | measured | run | status |
|---|---|---|---|---|
| clock, slice | 0.937 ns, setup and hold slack >= 0 in func and shift at SS, TT, FF | setup +6.2 ps at SS, hold -11.7 ps at FF on eight check-term registers | `slice-closure-signoff-1` | missed (hold) |
| clock, top | same | setup +25.9 ps at SS, hold -7.9 ps at FF into 22 slice pins (the slice's own hold miss seen through its view) | `top-closure-groups` | missed (hold) |
| flat timing | setup at SS, hold at SS and FF, both modes, every ring hop | func at SS: setup +30.4 ps, hold +19.3 ps, every ring hop met; func at FF: hold +5.15 ps over the whole block, where the top's view-based timing finds -7.9 ps at the slice pins; the shift sessions and the FF ring hops had not finished when these figures were taken | `make flat-timing` on the two runs above | met where run |
| port budgets | lane 375 ps, bank 470 ps, seq 515 ps, reg 4 ns | in the SDC at both levels; slice lane and bank inputs offered up to 12.7 and 20.6 ps late at SS, 9.6 ps early at FF | `top-closure-1` (report_budgets.tcl) | missed at the slice inputs |
| slice utilization | 48% | 48.6% | `make targets` | met |
| outline | about 5:1 | 1,039.554 x 146.288 um, 7.11:1 | `top-closure-1` | missed with the wider slice |
| die area (goal) | at most 117,000 um2 | 152,075 um2 | `top-closure-1` | missed |
| channels between slices | at most 10 um | 3.960 to 4.008 um | `make targets` | met |
| SLVT share | at most 32% of cells | 19.4% of the block's cells | `make targets` | met |
| hold buffers | under 10% of standard-cell area | slice 8.80%, top 5.43%, block 8.67% | `make targets` | met |
| static IR drop | 2.5% per rail: 1.0% in a slice, 1.5% at the top | slice 0.60% (VDD), 0.78% (VSS); top 0.59% (VDD), 0.69% (VSS) | `slice-closure-signoff-1`; `top-closure-groups` | met |
| global-route overflow before detailed routing | none | top none; slice one edge one track over (gate at two tracks) | `top-closure-1`; `slice-closure-1` | missed in the slice |
| insertion delay, skew and the slice clock pins | at most 600 ps and 100 ps flat; slice pins 180 to 220 ps at SS, 110 to 150 ps at FF, within 15 ps | slice clock pins 214.5 to 219.4 ps at SS and 148.7 to 153.9 ps at FF (late), within 4.9 and 5.2 ps | `top-closure-1` (trunk report); `make clock-tree` not run on it | pins within the budget by the flow's report |
| load latency | at most 26 cycles, farthest pair | 24, also behind another operation's request (C4) | bench workload run and `review_c4`, `rate-rtl` | met at RTL |
| credit return | within 6 cycles | 6 | bench workload run | met at RTL |
| sustained load rate | 8 elements per cycle | 8.000 (7.374 before the scheme) | bench workload run, `function-survivors-top` | met at RTL |
| sustained store rate | 8 elements per cycle | 8.000 (7.894 before the scheme) | bench workload run, `function-survivors-top` | met at RTL |
| slice cells | about 21,000 | 32,161 synthesized (22,705 before the scheme) | `make synth-slice` | estimate |
| spine cells | about 17,000 | 13,021 synthesized with the slice as a black box | `make synth-top` | estimate |
| coverage | 90% of lines and branches | slice 100% and 100%, top 99.8% and 99.7% | `slice-closure-signoff-1`; `function-survivors-top` | met |
| mutants | 26 of 30, 14 of 20 in control logic | slice 29 of 30 and 19 of 20, top 28 of 30 and 16 of 20 | `slice-closure-signoff-1`; `function-survivors-top` | met; survivors listed below |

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
  their registers are clocked about 27 ps after the registers' mean. The
  flow closes hold there on its estimates (setup repair with the inputs
  120 ps late, then delay on the early branches), but routing takes it
  back: sign-off finds -11.7 ps at FF on eight registers
  (`slice-closure-1`).
- **Slice global route.** One gcell edge in the bank queue's logic stays one
  track over capacity after the repairs, so the gate before detailed
  routing stands at two tracks instead of zero. Sparser ring pins beside
  the SRAMs cleared the SRAM crossings, and padding the cells under the
  last edges brought 24 edges to one.
- **Die area.** The response-buffer slice has 32,161 cells and is 121.560 um
  wide at 48%, so the die is 1,039.554 x 146.288 um (152,075 um2) against
  the goal of 117,000 um2.
- **Slice budgets.** The top on this slice offers the lane and bank inputs
  up to 12.7 and 20.6 ps later than their budgets at SS and 9.6 ps earlier
  at FF. The spine's registers arrive after the slices' at SS and before
  them at FF, so one balance of the spine's branches cannot meet both
  corners. The budgets were derived on the earlier slice and not again.
- **Port buffers at the top.** The sign-off's electrical check wants a
  buffer at each top port, but the lane, bank and scan ports of the slices
  stand over their slice pins without one, as the floorplan has it. Each
  meets only its slice pin (floorplan check), and the slice's own port
  buffer stands behind it. The row is marked as a fault of the check.
- **Clock checks and views.** The ring-stop window, the flat pin budgets and
  the block Liberty against flat timing were last measured on the earlier
  slice (runs `clock-checks`, `budget-check-2`, `views-1`) and are listed
  with those figures. On the new layouts the utilization, channel, SLVT,
  hold-buffer and slice-pin IR checks pass (`make targets` parts), flat
  timing at SS meets every path, and the clock-tree script, the flat budget
  check, the X-check and the scan shift were not run.
- **Mutants.** Survivors: slice 10 and 90, top 13, 20, 92, 104, 108 and 109
  (run record `2026-12-21-bench-update`). Top 109, a clock-gate enable of a
  counter during reset, is proved equal to the RTL by `make
  equiv-counter-gate`, which the draw does not count.
- **Layout departures.** The slices stand 0.192 um above the south edge and
  0.096 um below the north edge, the smallest gaps at which the `slice_id`
  ties and the north pins route. The ring turns at slices 0 and 7 are drawn
  in three legs.
- Figures that rest on the SRAM's typical-only timing view are estimates.
