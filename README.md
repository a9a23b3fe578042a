# Pulpit-VLSU

Pulpit-VLSU is the vector load-store unit of one vector core of a long-vector
accelerator. It sits between the core's eight lanes and eight L2 banks and
moves up to eight 64-bit elements per cycle at 1.067 GHz in ASAP7. A flat top
level, `pulpit_vlsu`, holds the spine (operation queue, range and hazard
checks, address generation, issue control with credits, completion, register
port) and eight copies of one hardened lane slice, `vlsu_slice`, each with a
stop on an address ring and a data ring, a SEC-DED bank port, a lane port and
two 128x64 SRAMs. The specification is in [doc/](doc/index.rst).

![Routed top level with the slices on the full height: slices 0 to 3 (mirrored), the spine, slices 4 to 7 (run top-full-height)](runs/images/pulpit_vlsu_full_height_routed.png)

**Status: not signed off.** The RTL now carries the response-buffer scheme
(specification, section Equal path length), which reaches the sustained rate
of eight elements a cycle on the bench's workload run. Its slice has been
through layout once (run `rate-layout-probe`) and is not closed: hold misses
by 45 ps at FF on one input path, global routing leaves one edge over the
gate, and the wider slice (121.176 x 146.000 um) makes a die of 1,036.476
x 146.288 um (151,624 um2) against the goal of 117,000. The last whole sign-off runs belong
to the RTL before that change: the slice gives `SIGNOFF PASS`
(`slice-tall-signoff-1`) and the top `SIGNOFF OPEN` on the rate goals alone
(`top-outline-2-signoff-2`). The top with its slices on the full height
(`top-full-height`, on the earlier slice) meets timing and the slice budgets
and fails only the sign-off's port-buffer check, which takes a slice pin for
logic. Every miss stands in `signoff/pending` and below.

## Targets

Figures name the run that made them: a sign-off run (`signoff`), a record
under `runs/`, the bench (`make sim`) or an own script (`make targets`,
`make flat-timing`, `make clock-tree`, `make budget-check`). Layout figures
belong to the RTL before the response-buffer scheme unless the run is
`rate-layout-probe`.

| target | limit | measured | run | status |
|---|---|---|---|---|
| clock, slice | 0.937 ns, setup and hold slack >= 0 in func and shift at SS, TT, FF | setup +7.6 ps, hold +6.8 ps (FF); on the current RTL setup +1.7 ps, hold -45.1 ps (FF) | `slice-tall-signoff-1`; `rate-layout-probe` | met on the earlier RTL, missed on the current one |
| clock, top | same | setup +35.6 ps, hold +8.5 ps (FF) | `top-full-height` (sign-off groups) | met at the top's own level |
| flat timing | setup at SS, hold at SS and FF, both modes, every ring hop | setup +7.92 ps, hold +6.81 ps, every ring hop 39 ps or more | `make flat-timing`, `own-checks-2` (edge-row top) | met; not run on the full-height top |
| port budgets | lane 375 ps, bank 470 ps, seq 515 ps, reg 4 ns | in the SDC at both levels; slice budgets re-derived (lane 425/415 ps, bank 520/510 ps) | `top-full-height`, `budget-check` | lane and bank met at every slice pin by the top's report; the flat check finds `rst_n` and the ring into the spine's stops short (open items) |
| slice utilization | 48% | 47.6%; 47% on the current RTL | `slice-clock-route`; `rate-layout-probe` | met |
| outline | about 5:1 | 780.678 x 146.288 um, 5.34:1; 1,036.476 x 146.288 um (7.09:1) on the current RTL | `top-full-height`; `rate-layout-probe` | met on the earlier slice |
| die area (goal) | at most 117,000 um2 | 114,204 um2; 151,624 um2 on the current RTL | `top-full-height`; `rate-layout-probe` | met on the earlier slice, missed by the current one |
| channels between slices | at most 10 um | 3.960 to 4.008 um | `make targets`, `own-checks-2` | met |
| SLVT share | at most 32% of cells | 14.3% | `make targets`, `own-checks-2` | met |
| insertion delay, flat | at most 600 ps | 423.4 ps at SS, 262.0 ps at FF | `make clock-tree`, `clock-checks` | met |
| skew, flat | at most 100 ps | 76.4 ps at SS, 53.9 ps at FF | `make clock-tree`, `clock-checks` | met |
| clock latency at slice pins | one budget in all eight placements | 183.9 to 189.3 ps at SS, 128.8 to 134.4 ps at FF, within the budget of 180 to 220 and 110 to 150 ps and 15 ps | `make clock-tree`, `clock-checks` | met; the ring-stop registers arrive up to 33.5 ps early (open items) |
| slice clock window | 40 ps that the ring budgets assume | 32.4 ps at SS, 28.0 ps at FF | `slice-clock-route` | met |
| hold buffers | under 10% of standard-cell area | top 3.5%; slice 9.05% | `top-full-height`; `own-checks-2` | met on the earlier RTL; at risk on the current one (6,317 hold buffers in `rate-layout-probe`) |
| static IR drop | 2.5% per rail: 1.0% in a slice, 1.5% at the top | slice 0.49% (VDD), 0.63% (VSS); top 0.87% | `slice-clock-route`; `top-full-height` | met |
| global-route overflow before detailed routing | none | top 0; slice 0 (placement seed chosen); 1 to 61 by setting on the current RTL | `top-full-height`; `slice-clock-route`; `rate-layout-probe` | met on the earlier RTL, missed on the current one |
| load latency | at most 26 cycles, farthest pair | 24, also behind another operation's request (C4) | bench workload run and `review_c4`, `rate-rtl` | met at RTL |
| credit return | within 6 cycles | 6 | bench workload run, `rate-rtl` | met at RTL |
| sustained load rate | 8 elements per cycle | 8.000 (7.374 before the scheme) | bench workload run, `rate-rtl` | met at RTL |
| sustained store rate | 8 elements per cycle | 8.000 (7.894 before the scheme) | bench workload run, `rate-rtl` | met at RTL |
| slice cells | about 21,000 | 32,087 synthesized (22,705 before the scheme) | `make synth-slice`, `rate-layout-probe` | estimate |
| spine cells | about 17,000 | 12,949 synthesized with the slice as a black box | `top-outline-2-signoff-2` | estimate |
| coverage | 90% of lines and branches | passed at both levels on the earlier RTL | CI (`make ci`), `tests` | not judged on the current RTL (open items) |
| mutants | 26 of 30, 14 of 20 in control logic | top 30 of 30 and 19 of 20, slice 29 of 30 and 20 of 20 on the earlier RTL | `signoff --only bench,coverage,mutants` at both levels, record `2026-12-21-tests` | not judged on the current RTL; survivors listed below |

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
| `make sim` | the bench's sign-off runs under Verilator, then the runs of the design review's cases C2, C3, C4, R1 and R4 (`make sim-review`); the starvation run fails as a listed miss |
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
tables), and for 24 scan chains a slice, which its flop count needs. Every
miss also stands in `signoff/pending` with its figure.

- **The current RTL is not through layout.** Its slice (32,087 cells)
  routes with setup +1.7 ps at SS, but hold from `bank_req_ready` into the
  bank queue's pop register misses by 45 ps at FF, since the input's `-min`
  budget is now -45 ps and the new bank port drives that register straight
  from it. The repairs added about 6,300 hold buffers, so the hold-buffer
  target is at risk. Global routing leaves 1 to 61 edges over the gate,
  depending on the setting, and no setting with a known cause reaches zero.
  The top built on this slice through detailed routing (setup +24.7 ps by
  the router's extraction, no overflow, no routing violation) has a die of
  1,036.476 x 146.288 um (151,624 um2), over the goal of 117,000 um2, since
  the slice grew from 89.208 to 121.176 um at 48%, and misses the lane and
  bank budgets that were derived on the earlier slice by up to 18.4 ps.
- **Bench on the current RTL.** The starvation run fails: `WAIT_EVENTS`
  reads one cycle more than the bench expects (19 against 18 for an element
  that waited 25 cycles for a slot), because the slice's waiting flag now
  looks at the previous `wait_limit` cycles and the bench counts from the
  eighth cycle of the wait. Which count the specification's Waiting flag
  means is not settled. While the run fails, the sign-off's coverage and
  mutant checks cannot be judged at either level; the figures in the table
  are of the earlier RTL.
- **No clean `make signoff`.** No single run from a clean checkout has given
  the verdicts of both levels on the current RTL.
- **Port buffers at the top.** The sign-off's electrical check wants a
  buffer at each top port, but the 2,712 lane, bank and scan ports of the
  slices stand over their slice pins without one, as the floorplan has it.
  Each meets only its slice pin (floorplan check), and the slice's own port
  buffer stands behind it. The row is marked as a fault of the check.
- **Slice pin budgets, flat.** On the full-height top `make budget-check`
  finds `rst_n` of slice 2 short by 64.2 ps at SS, the inward ring outputs
  of slices 3 and 4 into the spine's stops short of their `-min` figure by
  34.6 ps at SS, and `lane_load_error` of slices 2 and 5 by 0.24 ps at FF.
  The top's own budget report meets every lane and bank pin by 4.3 ps.
- **Ring-stop clock window.** The spine's ring-stop registers arrive 1.7 to
  33.5 ps (SS) and 2.7 to 26.9 ps (FF) before the slice registers that they
  exchange data with, against 20 ps either side, because the flow balances
  their branches on its own estimate (run `clock-checks`, on the edge-row
  top). Flat timing meets every ring hop.
- **Block Liberty against flat timing.** The block's SS view is 10.23 ps
  optimistic for hold at `bank_req_write[1]`, against the 10 ps that the
  views check allows (run `views-1`).
- **Zero overflow of the slice rests on a seed.** On the earlier RTL the same
  settings left 0 to 13 edges over capacity across 14 placement seeds, and
  the committed seed is the one that gave zero.
- **Mutants.** The slice's landing buffer count (bit 3) survives: it only
  delays a lane's elements by a cycle or two while the landing buffer is
  full, which the specification does not bound. The top's clock-gate enable
  of the BOUNCES counter during reset is proved equal to the RTL
  (`make equiv-counter-gate`), though the draw still counts it.
- **Layout departures.** The slices stand 0.192 um above the south edge and
  0.096 um below the north edge, the smallest gaps at which the `slice_id`
  ties and the north pins route. The ring turns at slices 0 and 7 are drawn
  in three legs.
- Figures that rest on the SRAM's typical-only timing view are estimates.
