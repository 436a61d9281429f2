# Thalassa-VXC

Thalassa-VXC is the voxel-grid Euclidean clusterer of a robotics lidar SoC. It takes the non-ground points of a
lidar tile (up to 2,048, one per cycle on a 64-bit AXI4-Stream), quantizes each to a voxel, keeps the voxels in a
1,024-slot hash table, tests every point pair in a voxel and its 13 forward neighbors for exact squared distance in
six distance lanes, merges matches in a union-find array, and sends each point's cluster ID on a 32-bit
AXI4-Stream. A register ring on its own 200 MHz clock sets the radius, the voxel shift and the minimum cluster
size. The block is built flat in ASAP7 at 1.125 GHz (888 ps) with 13 SRAM macros.

One flow builds two levels of the same design. `vxc` is release 1.0, in the requirements' outline, where the
parent array of the union-find has to lie turned and its layout reaches the array only on a changed copy of the
array's abstract. `vxc_tall` is the derivative in a taller outline of the same 3:2 shape, in which the array
stands and every macro is read on the kit's own abstract (doc/spec.rst, Derivative vxc_tall). `make LEVEL=...`
selects the level, and each level builds into `build/LEVEL/`.

| Level | Die | Starting utilization | Parent array | Status |
|---|---|---|---|---|
| `vxc` | 240.678 x 162.000 um | 53.0% | turned, changed abstract | release 1.0, signed off; signed off again at commit df01ba2 within the record of release 1.0; not ready for hand-off (parent array pin access) |
| `vxc_tall` | 254.610 x 171.180 um | 47.3% (requirements: 53%) | standing in MX, kit's abstract | **release 1.1**, commit df01ba2: signed off, `--release` passed, handed off; the level that chip integration takes |

The main branch now holds the RTL of release 1.2, reopened for the load rate alone, which no sign-off run has
judged yet (Release 1.2 below). The status above is that of the release commits.

![routed layout](doc/vxc_layout.png)

The picture shows the routed database of the sixth sign-off run, release 1.0 (`make picture`
with `PICTURE_ODB=build/vxc/final/vxc_final.odb`), fill left out: the four hash banks at the north-west, the
parent array along the north edge, the eight point-store banks along the south edge with their channels, and the
lanes (blue) in the middle.

![vxc_tall, release 1.1](doc/vxc_tall_layout.png)

The second picture shows the final database of `vxc_tall` from the eighth sign-off run
(runs/signoff_eighth.rst), fill left out, which the ninth run, release 1.1, rebuilt byte for byte
(runs/signoff_ninth.rst); it is the seventh run's picture byte for byte too, since the bump array's
move changed no cell's place: the parent array standing at the east side, the hash banks at the north-west, the point-store pairs
along the south edge ending short of the array, and the union-find (red) along the array's pin edge.

## Release 1.0

**Release 1.0 is commit 594aa8e.** `make signoff` in a fresh clone of that commit, with an empty build folder,
an empty HOME and the locked limits in place, gave **SIGNOFF PASS**: 28 groups passed, the `lock` group and the
die-area goal among them, and the project's scan shift, reset, clock insertion, SLVT and floorplan checks passed
on the same database (the sixth sign-off run, runs/signoff_sixth.rst). `signoff run signoff/vxc.toml --release`
on that database gave **SIGNOFF PASS** as well, 29 groups passed and nothing named open (runs/release_1_0.rst).
Release 1.0 is therefore signed off by the command, with the two items below open in signoff/pending, which the
command does not judge.

**The block is not ready for hand-off.** Its layout connects to the parent array's pins on M5 of a changed
abstract, and sign-off judged it against that copy; the kit's macro has the pins on M4 (see Open below). The
load rate also misses one point per cycle when every slot write of a tile falls in one hash bank. Both stand in
signoff/pending.

| Outline | Value |
|---|---|
| die | 240.678 x 162.000 um (38,990 um2), fixed at RTL freeze |
| core | 236.358 x 157.680 um |
| utilization after routing | 53.4% (cells, taps and macros, fill not counted; sixth sign-off run) |

The RTL is frozen at commit 0a12e6e.

## Release 1.1: vxc_tall, the derivative

**Release 1.1 is commit df01ba2, level `vxc_tall`, and it is the level that chip integration takes**: its layout
connects to every macro, the parent array included, on the kit's own abstract, with no condition on the memory;
`vxc` reaches the array only on a changed copy of the abstract and is not ready for hand-off on that account.
`vxc_tall` does not meet the requirements' outline: it starts at 47.3% utilization against 53%, because the 3:2
core that holds the standing array is set by the array's height (signoff/pending, `outline_vxc_tall`;
doc/spec.rst, Derivative vxc_tall).

The ninth sign-off run, `make signoff` in a fresh clone of commit df01ba2 with an empty build folder, an empty
HOME and the locked limits in place (runs/signoff_ninth.rst, runs/release_1_1.rst), gave:

- `vxc_tall`: **SIGNOFF PASS**, 28 groups passed, the `lock` group, the die-area goal (43,584 um2, ceiling
  45,600) and the drop goal (1.65% at SS, goal 2.0%) among them, and `macros`, `routing` (0 violations), `drc`
  and `lvs` on the kit's abstracts of all 13 macros. The project's scan shift, reset, clock insertion (332.4 ps),
  SLVT, floorplan and abstract checks passed on the same database. Every database of its flow is byte for byte
  that of the eighth run.
- `signoff run signoff/vxc_tall.toml --release` on that database: **SIGNOFF PASS**, 29 groups passed,
  nothing named open, `release` true.
- `make handoff LEVEL=vxc_tall` built its folder, 45 files, from the signed-off database; the manifest names
  commit df01ba2 and a clean tree.
- `vxc`: **SIGNOFF PASS**, 29 groups passed, its `record` group among them, which held all 20 recorded figures
  within 2% of release 1.0 (setup +25.5 ps against +27.8, hold +8.3 ps against +8.9). The hold path of `shift`
  mode that failed in the eighth run (`rst_n` to the core reset synchronizer's first stage, -4.1 ps) reads
  +40.4 ps with the three buffers that flow/reset_tree.tcl now puts in front of that stage at placement.

## Release 1.2: the load rate, not yet signed off

The RTL was reopened for the load rate, and for nothing else, because both levels missed the requirements' one
point per cycle: the top-level testbench's `test=load_rate` measured 0.70 on the tile `random_01`, and the
hasher's unit testbench 0.80 with random points and 0.80 with every point a new voxel. The change
(doc/spec.rst, Voxels and hashing and Load rate):

- the home is a 10-bit slot whose bit 0 picks the first bank of each pair, so allocations spread over the four
  banks while the eight-slot windows, and with them every label, cluster ID and overflow, stay as they were;
- the write queue has eight entries, every one reachable, and each bank takes one entry in every cycle that the
  probe, a lookup and the clear leave it free; the entry of each bank is chosen from registers and its word is
  driven on the data pins in every cycle;
- the select stage forwards by key from every entry that was valid in the issue cycle, one that drains in the
  cycle of the read included, with the compares made and registered at the issue, and takes its slot
  decisions per bank;
- the scheduler's row buffer loads on every walk read, which takes the hash banks' read data off the enable of
  its list registers (the +3.3 ps path of release 1.1), without a lookup cycle;
- the queue's entry fields and the point buffer's keys sit behind a fourth clock gate, open only in the load
  phase.

Rates on the RTL of commit ba6c1dd (`make bench` and `make unit-hasher`, seed 1; commit 37f08b5 gave the same
figures):

| Testbench and tile | Releases 1.0 and 1.1 | This RTL | Aim |
|---|---|---|---|
| top level, `test=load_rate`, `random_01` | 0.70 | 0.817 (allowed by its probe steps: 0.817) | goal 0.776, 95% of the allowed rate |
| top level, `test=load_rate`, `load_scatter` | 1.0 | 1.000 | goal 0.95 |
| top level, `test=load_rate`, `load_one_bank` | 0.50 | 0.513 (rebuilt tile, 128 voxels) | bound 0.50, in signoff/pending |
| unit, random points in 8 x 8 x 4 voxels | 0.80 | 0.995 | 0.95 |
| unit, every point a new voxel, distinct homes | 0.80 | 0.994 | 0.95 |
| unit, every point a new voxel, random keys | 0.68 | 0.771 (75 later probe steps, allowed 0.773) | 95% of the allowed rate |
| unit, runs of 16 points in each of 128 voxels | 1.00 | 1.000 | 1.00 |
| unit, every slot write in bank 0 | 0.50 | 0.513 | bound 0.50, in signoff/pending |

The lane occupancy of the dense tile is 75.8% (`test=workload`), and the first-label latency of `r2_pair` is the
311 cycles that the specification now derives (Throughput, Label latency). The hasher grew by about 3,900 cells in
synthesis, more than the 1,500 planned, mostly in the four drain selections of eight 71-bit entries. The
starting utilization of `vxc` in its fixed outline rose from 53.0% to 54.3%, and that of `vxc_tall` from 47.3%
to 48.4% (floorplan stage, runs/load_rate_place.rst).

**Setup is not closed on this RTL.** A clean-checkout run of commit 37f08b5 was stopped at global routing with
-27.7 ps (`vxc`) and -14.5 ps (`vxc_tall`) there, on the forward compare and the queue's free-entry chain.
Commit ba6c1dd moved the forward compares to the issue, chose the free entry from the valid bits and raised the
repair stage's setup margin to 20 ps. Its clean-checkout run repaired both levels to +17.9 and +20.4 ps and
then read -33.2 and -34.5 ps at global routing: the queue's take decision (the open voxel's slot compared with
every entry, then 72 bits loaded per entry, in one cycle) and, in `vxc_tall`, the union-find's chase into the
parent array's address. Release 1.1 gained 14 to 25 ps between global routing and sign-off, which would not
be enough (runs/load_rate_place.rst). Commit ddef5d2 registered the entry of the point's slot at the select
stage, so that the commit merged without a compare. It passed the testbenches with the same rates, but placed
`vxc_tall` at -47.4 ps on that register, worse than before, and was reverted; the RTL is that of ba6c1dd.

Not run yet: a clean-checkout `make signoff` of both levels to the end, `--release` and the hand-off of
`vxc_tall`. Release 1.2 is therefore not made, and releases 1.0 (commit 594aa8e) and 1.1 (commit df01ba2)
stand.

## Targets

`vxc`: the sixth sign-off run (release 1.0, commit 594aa8e) and its corner runs; the ninth run rebuilt `vxc` at
commit df01ba2 and held each recorded figure within 2% of these (runs/signoff_ninth.rst). `vxc_tall`: the ninth
sign-off run (release 1.1, commit df01ba2) and its corner runs, whose figures equal the eighth run's.

| Item | Target | `vxc` (sixth run) | `vxc_tall` (ninth run) |
|---|---|---|---|
| Starting utilization | 53% | 53.0% | **47.3%, not met** (signoff/pending, `outline_vxc_tall`) |
| Die area | `vxc` 38,990 um2; `vxc_tall` at most 45,600 um2 | 38,989.8 um2 | 43,584.1 um2 |
| Setup and hold | closed in both modes, on both clocks | setup +27.8 ps (SS, `func`); hold +8.9 ps (FF, both modes) | setup +3.3 ps (SS, `func`); hold +8.6 ps (FF, both modes) |
| Point input, label output, ring delays | 355 ps, 445 ps, 2.25 ns | met (sign-off `sdc` and `slack`); smallest port slack +29.7 ps setup (`pt_*`, SS), +11.4 ps hold (`pt_*`, FF) | met (sign-off `sdc` and `slack`); worst label output +56.7 ps (`lbl_tvalid`, SS) |
| Core clock insertion delay | at most 350 ps, SRAMs included | 309.1 ps largest, 284.4 ps mean, SS (scripts/clock_insertion.tcl) | 332.4 ps largest, 301.0 ps mean; SRAM pins up to 311.6 ps |
| SLVT share | at most 32% of instances | 1.3% (scripts/check_slvt.py) | 1.3% |
| Static drop | 2.4% at the workload, 2.0% in the power window, every corner | SS: VDD 1.96%, VSS 1.89%; TT: 1.68%, 1.55%; FF: 1.54%, 1.33% (estimate: SRAM power from the specification) | SS: VDD 1.65%, VSS 1.61%; TT: 1.37%, 1.33%; FF: 1.23%, 1.16% (estimate) |
| Power in the window | (sizes the grid) | 87.3 mW SS, 92.0 mW TT, 102.1 mW FF (estimate) | 87.7 mW SS, 92.5 mW TT, 102.9 mW FF (estimate) |
| Lane occupancy, dense tile | at least 70% | 75.9% (`test=workload`) | 75.9% |
| Load rate | one point per cycle | not met: top-level `test=load_rate` 0.70 (`random_01`), 1.0 (`load_scatter`), 0.50 (`load_one_bank`); unit testbench 0.80 (random points), 0.80 (distinct homes), 0.68 (random keys), 0.50 (one bank), 1.00 (runs) | the same RTL, the same figures; the release 1.2 RTL reaches the rates in Release 1.2 above, not yet signed off |
| Mutants caught | at least 85% of all, 70% in control logic (sign-off's bars) | 27 of 30 (90%), 18 of 20 in control logic (90%) | the same |
| Placed cells | about 50,000 | 54,384, fill and taps not counted | 54,662 |
| Routing, DRC, LVS | clean | clean (0 router violations; DRC on the deck's 85 drawn windows of 425; LVS by tracing, the kit has no deck) | clean (0 router violations; DRC on 94 drawn windows of 468; LVS by tracing), all macros on the kit's abstracts |

## Hand-off

`make handoff`, after `make signoff`, writes `build/handoff/LEVEL/` for each level from its final database. None of
it is committed.
For release 1.0 it ran on the sixth run's database in the clean clone and wrote 45 files in 395 s
(runs/release_1_0.rst lists them); `make handoff LEVEL=vxc_tall` on the final database of `vxc_tall`
wrote the same 45 files in 363 s in the eighth run and in 448 s in the ninth, release 1.1 (runs/release_1_1.rst).

| Folder | Content |
|---|---|
| `gds/`, `netlist/`, `lef/` | GDS, final netlist without and with supply pins, abstract with pins, obstructions and supply pins |
| `lib/`, `spef/`, `sdc/` | Liberty and SPEF at SS and FF, the SDC of `func` and `shift` |
| `pins/`, `bumps/`, `grid/`, `power/` | pins by edge and the outline, bump map with the array origin, the power grid as built, the workload it was sized on |
| `timing/`, `ir/` | timing at SS and FF in both modes, static drop of VDD and VSS at TT, SS and FF with maps |
| `MANIFEST.txt` | every file with its checksum, the step and log that made it, and the commit |

doc/integration.rst is the chip team's reference: outline and pins by edge, clocks and resets, port budgets,
the bump array and grid, scan, the estimates and the conditions on the parent array.

## Use

The project needs the `signoff` command installed on the machine, which is the project's sign-off; only SIGNOFF PASS
is signed off. It also needs Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout's Python
module and the ORFS ASAP7 platform at `$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | the test command: the unit benches and `signoff run --only lock,design,bench,coverage,mutants` beside synthesis and the placement of both levels side by side, then on each level the flow's checks, `signoff run --early` on the placed database and the floorplan check, and on `vxc_tall` the check that its build read only the kit's abstract of the parent array |
| `make bench` | the ten top-level testbench runs |
| `make unit` | the unit benches, the clock-gate bench (`make unit-clock-gates`) among them |
| `make synth`, then `make floorplan`, `make place`, `make scan`, `make cts`, `make repair`, `make route`, `make eco`, `make final`, `make gds`, `make views`, each with `LEVEL=vxc` (the default) or `LEVEL=vxc_tall` | the shared synthesis into `build/vxc/synth/`, then the flow stages, each saving its database under `build/LEVEL/`; a stage is redone when the content of its scripts or of an earlier stage's inputs changes |
| `make signoff` | both levels side by side: every stage to GDS, then the sign-off command (one level at a time, each with `--record`, since release 1.2 changed the RTL of both; `SIGNOFF_RECORD=` compares with runs/signoff.csv instead), its power and drop groups at TT, SS and FF, and the project's own checks; `build/LEVEL/signoff.log` holds each level's output |
| `make handoff` | the hand-off folder of each level, `build/handoff/LEVEL/`, from the database of `make signoff` (`LEVEL=...` for one) |
| `make parent-trial` | the routed `vxc` layout on the kit's abstract of the parent array, with the two landing vias, judged by sign-off |
| `make picture` | the layout picture of a level, `doc/LEVEL_layout.png` |
| `make cases` | regenerates the testbench's case files from the reference model |
| `make unit-queue-model` | the exhaustive search of the hasher's write-queue occupancy under its reservation rule (model/queue_occupancy.py), part of `make unit` |

## Closed and open

Closed for release 1.0: the outline is fixed at the RTL-freeze figures and judged against the locked limits; the
static drop is within 2.4% and the power window's 2.0% at TT, SS and FF, and sign-off judges it at SS, where it is
largest; the ECO checks slew on the extracted wires of its own route and keeps the router's patches; two more
mutants are caught by the top-level testbench and a third by a unit testbench; CI runs its steps side by side;
`make handoff` builds the hand-off folder from the signed-off database.

Closed for `vxc_tall` in the eighth sign-off run: `vxc_tall` stands the parent array on the kit's abstract and signs off with every macro on
the kit's abstracts; its bump array lies 13 um west of centre, which brought the static drop at SS from 2.13%
(VSS, seventh run) to 1.65% (VDD, eighth run), under the aim of 1.8%; one flow builds both levels, and
`make signoff`, `make handoff` and CI run both; the core reset's fanout is a balanced tree built at placement.

Closed in the ninth sign-off run: release 1.1. Both levels pass in one clean-checkout run of commit df01ba2,
`--release` passed on `vxc_tall` and its hand-off was built (runs/release_1_1.rst); `vxc`, rebuilt in full after
the shared changes, signs off within its record of release 1.0, with the reset synchronizer's `shift` hold path
at +40.4 ps.

Open:

- **Release 1.2 setup.** The load-rate RTL of commit ba6c1dd misses setup by about 33 ps at global routing on
  both levels, on the write queue's take decision and, in `vxc_tall`, the union-find's chase into the parent
  array (Release 1.2 above). Moving the queue's slot compare into the select stage (ddef5d2) was worse at
  placement and was reverted.
- **vxc_tall setup margin.** Release 1.1 closes setup at SS with +3.3 ps, on a hash bank's read into the
  scheduler's list registers through a decode and three placement buffers (runs/signoff_eighth.rst; the same
  path and slack in the ninth run); the SRAM's timing view on that path is typical only. The release 1.2 RTL
  takes the read data off that enable; no routed run has measured it yet.
- **vxc_tall outline.** 47.3% starting utilization against the requirements' 53% (signoff/pending,
  `outline_vxc_tall`).
- **Parent array pin access (`vxc`).** The layout of `vxc` reaches the parent array's pins on M5 of a copy of its abstract, and
  sign-off judged it against that copy. The kit's macro has the pins on M4. Three ways to reach them break the
  macro's M4 obstruction or the M4 rules, and the array does not fit the fixed outline standing
  (runs/parent_access_trial.rst). **The block is not ready for hand-off on that account.** doc/integration.rst
  (Parent array pin access) gives the condition on the memory under which V4 vias onto its pins connect the
  layout. `vxc_tall` stands the array on the kit's abstract instead.
- **Load rate (both levels).** Releases 1.0 and 1.1 miss one point per cycle (Targets). The release 1.2 RTL
  reaches the rates that its probe steps allow, and stays at 0.50 point per cycle when every slot write of a
  tile lands in one hash bank, because each point then reads and writes that single-port bank; that case alone
  stays in signoff/pending.
- Five of the 51 drawn mutants survive the top-level testbench. Each changes no port, argued in full and, for
  three, proved on the unit (runs/mutant_survivors.rst). Mutant 14 is caught by `make unit-clock-gates`, which
  sign-off does not count. In releases 1.0 and 1.1, entry 3 of the hasher's write queue is never written; in the
  release 1.2 RTL all eight entries are (`make unit-hasher` checks it). The CI sign-off groups on the release 1.2
  RTL (commit ba6c1dd) catch 28 of the 30 mutants drawn from all logic and 19 of the 20 drawn from control
  logic. The survivors, 4 and 15 and, in control logic, 92, are ones argued before (runs/load_rate_place.rst).
- CI takes 25 to 36 minutes with both levels (the landing CI of commit df01ba2 passed in 1,513 s, that of
  92d7570 in 2,042 s, that of b9998ae in 2,163 s), over the requirements' aim of 20; synthesis and timing-driven global placement take most
  of it.
- The kit's fast-corner views of some XOR, XNOR and half-adder cells lack arcs that the slow views have
  (STA-1111). The SRAM timing views are typical only and their power is the specification's estimate, so paths
  through the SRAMs and every power and drop figure are estimates. The SS and FF parasitics come from the kit's
  single RC model.
- VDD's drop of `vxc` at SS is close to the power window's goal (1.96% against 2.0% in the sixth run).
- The release was signed off on the changed abstract of the parent array. `make parent-trial` on the same
  database, on the kit's abstract with either landing via, passes `macros`, `lvs` and `drc` and fails `routing`
  (178 or 267 M4 shorts into the macro's obstruction, and other M4 rules; runs/release_1_0.rst).

## Documents

- doc/spec.rst: the specification, floorplan, clocking, resets and unit contracts
- doc/interface.rst: ports, ring frames and registers
- doc/integration.rst: integration notes for the chip team
- doc/design_review.rst: the review findings and the tests that cover them
- runs/: the runs table and a record of each run that decided something
- signoff/pending: what is not met yet
