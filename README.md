# Pulpit-VLSU

Pulpit-VLSU is the vector load-store unit of one vector core of a long-vector
accelerator. It sits between the core's eight lanes and eight L2 banks and
moves up to eight 64-bit elements per cycle at 1.067 GHz in ASAP7. A flat top
level, `pulpit_vlsu`, holds the spine (operation queue, range and hazard
checks, address generation, issue control with credits, completion, register
port) and eight copies of one hardened lane slice, `vlsu_slice`, each with a
stop on an address ring and a data ring, a SEC-DED bank port, a lane port and
two 128x64 SRAMs. The specification is in [doc/](doc/index.rst).

![Routed top level on the 5:1 outline: slices 0 to 3 (mirrored), the spine, slices 4 to 7](runs/images/pulpit_vlsu_tall_rebuild_routed.png)

**Status: not signed off.** The block stands on its 5:1 outline, the default
of the flow: slices of 89.208 x 146.000 um at 47.8% utilization and a die of
780.678 x 149.850 um. The slice's whole sign-off run gives `SIGNOFF PASS`
(`slice-tall-signoff-1`, 27 checks passed). The top's whole run gives
`SIGNOFF OPEN` (`top-outline-2-signoff-2`, 28 checks passed), open only on
the two rate goals, which the design misses. Every miss is listed below and in `signoff/pending`.

## Targets

Figures name the run that made them: a sign-off run (`signoff`, folder under
`build/signoff/`), a record under `runs/`, the bench (`make sim`) or an own
script (`make targets`, `make flat-timing`). Unless named otherwise, they
belong to the 5:1 outline.

| target | limit | measured | run | status |
|---|---|---|---|---|
| clock, slice | 0.937 ns, setup and hold slack >= 0 in func and shift at SS, TT, FF | setup +7.6 ps, hold +6.8 ps (FF) | slice sign-off, `slice-tall-signoff-1` | met |
| clock, top | same | setup +7.1 ps, hold +7.8 ps (FF) | top sign-off, `top-outline-2-signoff-2` | met at the top's own level |
| flat timing | setup at SS, hold at SS and FF, both modes, every ring hop | worst setup +7.92 ps, worst hold +6.81 ps; every one of the 18 ring hops with 39 ps or more | `make flat-timing`, `own-checks-2` | met |
| port budgets | lane 375 ps, bank 470 ps, seq 515 ps, reg 4 ns | in the SDC at both levels, slice budgets derived in `doc/budgets.rst` | sign-off `sdc`, `constrained`, `clocks` | met at each level; the lane and bank budgets at the slice pins are missed (open items) |
| slice utilization | 48% | 47.8% | sign-off figure `utilisation_pct`, `make targets` | met (54.0% on the first outline) |
| outline | about 5:1 | 780.678 x 149.850 um, 5.21:1 | top floorplan check | met (6.24:1 on the first outline) |
| channels between slices | at most 10 um | 3.960 to 4.008 um | `make targets` (channels), `own-checks-2` | met |
| SLVT share | at most 32% of cells | 14.3% | `make targets` (cell mix), `own-checks-2` | met |
| insertion delay, flat | at most 600 ps | 423.4 ps at SS, 262.0 ps at FF | `make targets` (clock tree), `own-checks-2` | met |
| skew, flat | at most 100 ps | 76.4 ps at SS, 53.9 ps at FF | `make targets` (clock tree), `own-checks-2` | met |
| clock latency at slice pins | 220 ps, within 15 ps at SS and FF | slice pins 183.9 to 189.3 ps at SS, 128.8 to 134.4 ps at FF; with the ring-stop leaves 57.5 ps and 36.2 ps | `make targets` (clock tree), `own-checks-2` | met at the slice pins; the script fails on the ring-stop leaves (open items) |
| hold buffers | under 10% of standard-cell area | top 4.84%, slice 9.05%, whole block 8.80% | `make targets` (cell mix), `own-checks-2` | met |
| static IR drop | 2.5% per rail: 1.0% in a slice, 1.5% at the top | slice 0.39% (VDD), 0.48% (VSS); top 0.90% (VDD), 0.88% (VSS), both at slice pins | slice and top sign-off `ir`; `make targets` (slice pins) | met |
| load latency | at most 26 cycles, farthest pair | 24 on an idle unit; 31 behind another operation's held request | bench workload run; `make sim-review` (`review_c4`) | met on the workload run, missed in the review's case C4 |
| credit return | within 6 cycles | 6 | bench workload run | met |
| sustained load rate | 8 elements per cycle | 7.374 | bench workload run | missed |
| sustained store rate | 8 elements per cycle | 7.894 (bank writes; 8.000 at the lane ports) | bench workload run | missed |
| slice cells | about 21,000 | 22,705 synthesized (20,997 before the holds of equal path length) | `make synth-slice` | estimate |
| spine cells | about 17,000 | 12,949 synthesized with the slice as a black box | sign-off figure `synth_cells`, `top-outline-2-signoff-2` | estimate |
| coverage | 90% of lines and branches | passed at both levels | CI (`make ci`) | met |
| mutants | 26 of 30, 14 of 20 in control logic | top 30 of 30 and 19 of 20, slice 29 of 30 and 20 of 20 | `signoff --only bench,coverage,mutants` at both levels, record `2026-12-21-tests` | met; survivors listed below |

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
| `make sim` | the bench's twelve sign-off runs under Verilator, then the three runs of the design review's cases (`make sim-review`), whose C4 run fails as a listed miss |
| `make model` | the two Murphi models of the ordering rules (outside CI, about 7 minutes) |
| `make signoff` | every level from a clean checkout to GDS, ECOs included, the sign-off command on both levels, the own scripts |
| `make views` | the hand-off views under `build/views/` |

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

The RTL is frozen: the last changes were the holds for equal path length
(a measured rate miss), the register port across a core reset (a failing
bench run) and start-up gating of the assertions (the gate-level starts).
Every miss also stands in `signoff/pending` with its figure.

- **Sustained rate.** 7.374 load and 7.894 store elements per cycle against
  8, over back-to-back unit-stride operations whose alignment changes every
  operation. A lane's traffic from one half arrives through one data-ring
  slot, so the few extra elements that meet there at a change of rotation
  are absorbed only by a later idle cycle. Two attempts were made: holds
  that equalize the path lengths (kept, since they raise the store rate from
  7.716 and keep every remote pair at 24 cycles) and a two-word bank port
  with 16 reads outstanding (7.352, taken out). A third needs more ring
  capacity per destination, which changes the architecture.
- **Review of the implementation changes** (`doc/design_review.rst`, third
  table). C1 is the rate above. The bench's review runs (`make sim-review`,
  also run by `make sim`, outside the sign-off's runs) measure the others:
  C2 (a load and a store meeting in one slot) leaves 100 store elements up
  to 5 cycles late and pauses issue for 12 cycles, C3 (bank credits behind
  late store streams) 153 elements up to 7 cycles late and 4 cycles without
  issue, and C4 gives 31 cycles for the farthest pair behind another
  operation's held request against the limit of 26. The C4 run fails and is
  listed as a miss. C5 and C6 are settled by rules in the interface.
- **Clock window at the slice pins.** The own clock script holds the eight
  slice clock pins and the spine's ring-stop leaves to one 15 ps window and
  fails (57.5 ps at SS, 36.2 ps at FF), because the layout balances the ring stops to the
  slices' registers, not to a slice leaf as the architecture has it. The
  slice pins alone are within the window, and flat timing meets every ring
  hop.
- **Lane and bank budgets at the slice pins.** The top's port buffers and
  the clock paths that the spine and slice do not share take more than the
  45 ps that the budgets chapter allows between the top's ports and the
  slice's pins (row `pulpit_vlsu_slice_budgets`). The top meets its own
  port budgets on the slice's routed views at every corner.
- **Layout departures.** The slices stand between six rows of port buffers
  and ties along the south and north edges instead of spanning the full
  height, because the slice's abstract blocks pin access from above and
  below. The ring turns at slices 0 and 7 are drawn in three legs.
- **Reproducibility.** The top is synthesized with the slice as a black box,
  so a clean build repeats the netlist of `top-outline-2-signoff-2`. Earlier top runs
  (`top-signoff-1` on the first outline and `top-outline-2-signoff-1` on the
  5:1 outline) started from a netlist that had read an earlier
  slice view, which make no longer builds.
- **Mutants.** Two survivors remain within the bars. The slice's landing
  buffer count (bit 3) only delays a lane's elements by a cycle or two while
  its landing buffer is full, which the specification does not bound. The
  top's clock-gate enable of the BOUNCES counter during reset is proved equal
  to the RTL (`make equiv-counter-gate`), though the draw still counts it.
- The slice's global route on the 5:1 outline ends with 10 tracks of
  overflow (76 on the first outline), and the flow's gate before detailed
  routing allows up to 150; detailed routing closes with no violation. The
  top's global route leaves 6 edges one track over, each with free
  tracks.
- The slice's clock window by the router's extraction is 42.1 ps at SS on
  the 5:1 outline, over the 40 ps that the ring budgets assume (sign-off
  reads 34.5 ps of skew). Flat timing meets every ring hop by 39 ps or more.
- Figures that rest on the SRAM's typical-only timing view are estimates.
