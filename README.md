# Pulpit-VLSU

Pulpit-VLSU is the vector load-store unit of one vector core of a long-vector
accelerator. It sits between the core's eight lanes and eight L2 banks and
moves up to eight 64-bit elements per cycle at 1.067 GHz in ASAP7. A flat top
level, `pulpit_vlsu`, holds the spine (operation queue, range and hazard
checks, address generation, issue control with credits, completion, register
port) and eight copies of one hardened lane slice, `vlsu_slice`, each with a
stop on an address ring and a data ring, a SEC-DED bank port, a lane port and
two 128x64 SRAMs. The specification is in [doc/](doc/index.rst).

![Routed top level: slices 0 to 3 (mirrored), the spine, slices 4 to 7](runs/images/pulpit_vlsu_routed.png)

**Status: not signed off.** The slice's whole sign-off run gives
`SIGNOFF PASS` (28 checks passed, run `slice-signoff-3`); the top's whole run
gives `SIGNOFF OPEN` (`top-signoff-1`: 28 checks passed, only the two rate
goals open), and two throughput targets are missed. Every miss is
listed below and in `signoff/pending`.

## Targets

Figures name the run that made them: a sign-off run (`signoff`, folder under
`build/signoff/`), a record under `runs/`, the bench (`make sim`) or an own
script (`make targets`, `make flat-timing`).

| target | limit | measured | run | status |
|---|---|---|---|---|
| clock, slice | 0.937 ns, setup and hold slack >= 0 in func and shift at SS, TT, FF | setup +29.8 ps, hold +2.9 ps | slice sign-off, `slice-signoff-3` | met |
| clock, top | same | setup +7.7 ps, hold +6.8 ps | `top-eco-1` (sign-off `--only slack,electrical`) | met at the top's own level |
| flat timing, ring hops | setup at SS, hold at SS and FF, both modes | every one of the 18 hops met; worst setup +124.4 ps (5 to 6), worst hold +34.5 ps at FF | `make flat-timing` on the 17:08 slice and 16:58 top sign-off runs | met on the hops; the whole-block report was left partly annotated by a fault of the top's netlist then (see open items) |
| port budgets | lane 375 ps, bank 470 ps, seq 515 ps, reg 4 ns | in the SDC at both levels, slice budgets derived in `doc/budgets.rst` | sign-off `sdc`, `constrained`, `clocks` (slice run) | met at the slice |
| slice utilization | 48% | 54.0% | slice sign-off figure `utilisation_pct` | missed: outline sized at 48% before clock tree and repair |
| channels between slices | at most 10 um | 4.0 um planned and placed (`top-place-3`); the routed top used an older, narrower slice view and showed an overlap of 1.5 um | `make targets` (channels) | open until the top is placed on the routed slice's view |
| SLVT share | at most 32% of cells | 14.8% | `make targets` (cell mix) | met |
| insertion delay, flat | at most 600 ps | 452.8 ps at SS, 269.2 ps at FF | `make targets` (clock tree) | met |
| skew, flat | at most 100 ps | 85.3 ps at SS, 81.0 ps at FF | `make targets` (clock tree) | met |
| clock latency at slice pins | 220 ps, within 15 ps at SS and FF | 212.4 to 219.3 ps at SS (window 14.6 ps), window 10.0 ps at FF | `make targets` (clock tree) | met |
| hold buffers | under 10% of standard-cell area | slice 8.6%, top 14.0%, whole block 9.0% | `make targets` (cell mix) | missed at the top |
| static IR drop | 2.5% per rail: 1.0% in a slice, 1.5% at the top | slice 0.62% (VDD), 0.35%; top 2.08% at a port buffer | slice sign-off `ir`; top sign-off `ir` (19:19 run) | met in the slice, missed at the top |
| load latency | at most 26 cycles, farthest pair | 24 | bench workload run, `make sim` | met |
| credit return | within 6 cycles | 6 | bench workload run | met |
| sustained load rate | 8 elements per cycle | 7.374 | bench workload run | missed |
| sustained store rate | 8 elements per cycle | 7.894 (bank writes; 8.000 at the lane ports) | bench workload run | missed |
| slice cells | about 21,000 | 22,705 synthesized (20,997 before the holds of equal path length) | `make synth-slice` | estimate |
| spine cells | about 17,000 | 12,999 | `make synth-top` | estimate |
| coverage | 90% of lines and branches | passed at both levels | CI (`make ci`) | met |
| mutants | 26 of 30, 14 of 20 in control logic | passed at both levels | CI | met |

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
| `make sim` | the bench's twelve runs under Verilator |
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
  table): C1 is the rate above; C2 (a load and a store meeting in one slot),
  C3 (bank credits behind late store streams) and C4 (31 cycles for the
  farthest pair behind a held request of another operation) are open, with
  the runs that would show them planned; C5 and C6 are settled by rules in
  the interface.
- **Slice utilization** is 54.0% against 48%: the outline is sized before the
  clock tree and repair. Sized for 48% of the final area (6,046 um2 of
  cells and SRAMs a slice), with full-height slices, a spine of about
  2,530 um2 of cells at 50% and channels of 4 um, a 5:1 block is about
  750 x 150 um (112,600 um2); at the present height of 125 um it would be
  about 894 um long (7.2:1).
- **Top level.** Its last whole sign-off run before these notes failed on
  IR drop (2.08% at a port buffer, mended in the floorplan since), inputs
  that the interface ignores (listed since), the levels check (the slice's
  run was then held back by stale pending rows) and the goals; the top was
  also placed on a slice view 1.5 um narrower than the routed slice's. Hold
  buffers take 14.0% of its cell area against 10%.
- **Flat timing** met every ring hop but was read on a top netlist with
  shorted port buffers; the drop at the slice pins is not yet measured.
- The slice's global route ends with 50 to 76 tracks of overflow at the inner
  edge of the west ring band (every over-full edge still has free raw
  tracks), so the flow's gate before detailed routing allows up to 150
  tracks instead of none; detailed routing closes with no violation.
- Figures that rest on the SRAM's typical-only timing view are estimates.
