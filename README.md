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
| `vxc` | 240.678 x 162.000 um | 53.0% (54.3% with the release 1.2 RTL) | turned, changed abstract | release 1.0, signed off; signed off again at commit df01ba2 within the record of release 1.0; signed off on the release 1.3 RTL at commit caee60a (twelfth run), no `--release` run; not ready for hand-off (parent array pin access) |
| `vxc_tall` | 254.610 x 171.180 um | 48.4% (requirements: 53%) | standing in MX, kit's abstract | **release 1.3**, commit caee60a: signed off, `--release` passed, handed off; the level that chip integration takes (release 1.2: commit 1e4f296; release 1.1: commit df01ba2) |

Release 1.2 changes the RTL for the load rate alone, and release 1.3 the status handshake of the clock crossing
alone; both are made for `vxc_tall`; `vxc` signs off on the release 1.3 RTL but is not released (Release 1.3
below). The status above is that of the release commits.

![routed layout](doc/vxc_layout.png)

The picture shows the routed database of the sixth sign-off run, release 1.0 (`make picture`
with `PICTURE_ODB=build/vxc/final/vxc_final.odb`), fill left out: the four hash banks at the north-west, the
parent array along the north edge, the eight point-store banks along the south edge with their channels, and the
lanes (blue) in the middle.

![vxc_tall, release 1.3](doc/vxc_tall_layout.png)

The second picture shows the final database of `vxc_tall` from the twelfth sign-off run, release 1.3
(runs/signoff_twelfth.rst; `make picture LEVEL=vxc_tall PICTURE_ODB=build/vxc_tall/final/vxc_final.odb`), fill
left out: the parent array standing at the east side, the hash banks at the north-west with the hasher (green)
beside them and the scheduler (orange) to their east, the point-store pairs along the south edge ending short of
the array, and the union-find (red) along the array's pin edge.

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

## Release 1.2: the load rate (`vxc_tall`)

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

**Setup.** A clean-checkout run of commit 37f08b5 was stopped at global routing with -27.7 ps (`vxc`) and
-14.5 ps (`vxc_tall`) there, on the forward compare and the queue's free-entry chain. Commit ba6c1dd moved the
forward compares to the issue, chose the free entry from the valid bits and raised the repair stage's setup margin
to 20 ps. Its clean-checkout run repaired both levels to +17.9 and +20.4 ps on placement estimates and then read
-33.2 and -34.5 ps at global routing: the queue's take decision and, in `vxc_tall`, the union-find's chase into
the parent array's address, each on wires that the estimates had judged short (runs/load_rate_place.rst).
Commit ddef5d2 registered the entry of the point's slot at the select stage; it placed `vxc_tall` at -47.4 ps on
that register and was reverted.

The flow now repairs setup and hold once more on the global routes' own parasitics (flow/route.tcl, commit
b138a85). On the same global routes that step reads +11.8 ps (`vxc`) and +11.1 ps (`vxc_tall`), TNS 0, hold
+10.0 and +10.1 ps, for 21 and 26 buffers and 88 and 120 hold buffers. In the tenth sign-off run
(runs/signoff_tenth.rst; stages up to the repaired tree restored from the ba6c1dd run) both levels then routed
with 0 violations, and the `vxc_tall` ECO read setup +22.7 ps and hold +5.0 ps on its first new route's
extraction, but left one 124-pin load enable at 401 ps against the 320 ps slew limit behind a BUFx24 that had no
larger drive. The ECO now moves such a net's slow loads to a buffer of their own (flow/eco.tcl, commit 0daefa0).
With that change the `vxc_tall` ECO ended after one pass with no pin over the slew limit (worst 253.4 ps against
320 ps), and sign-off of its final database read setup +23.9 ps at SS (a hash bank's read into the select stage)
and hold +5.0 ps at FF (the point input's skid register), and static drop at SS of 1.66% (VDD) and 1.59% (VSS):
**SIGNOFF PASS**, 28 groups passed, on a run whose early stages were restored (runs/signoff_tenth.rst).

**Release 1.2 is commit 1e4f296, level `vxc_tall`** (runs/release_1_2.rst). `make signoff` in a fresh clone of
that commit, with an empty build folder, an empty HOME and the locked limits beside it (the eleventh sign-off run,
runs/signoff_eleventh.rst), rebuilt `vxc_tall` byte for byte as the tenth run had it, placed, routed and final
databases alike, and gave **SIGNOFF PASS**, 28 groups passed: setup +23.9 ps at SS, hold +5.0 ps at FF, static
drop at SS 1.66% (VDD) and 1.59% (VSS), power in the window 87.16 mW at SS, and the load-rate goals of the
project met (`random_01` 0.817 against 0.776, `load_scatter` 1.0 against 0.95). The project's scan shift, reset,
clock insertion, SLVT, floorplan and abstracts checks passed on the same database, and power and drop passed at
TT, SS and FF. `signoff run signoff/vxc_tall.toml --release -j 8` on that database gave
**SIGNOFF PASS**, 29 groups passed, nothing named open, `release` true, and `make handoff LEVEL=vxc_tall` built its
folder, 45 files, from the signed-off database; the manifest names commit 1e4f296 and a clean tree.

`vxc` has no sign-off on this RTL. In the same run its ECO's first pass read setup +4.2 ps, hold +8.4 ps and 49
pins over the 320 ps slew limit (worst 350.5 ps) on its new route: load enables of about 124 pins, like the one
that the tenth run found in `vxc_tall`, whose BUFx24 drivers the pass had sized up on the old wires and which
then went over the limit on the new route, where the load split of the ECO no longer looks. Its second pass split
two of them and routed every net again, and was stopped there so that release 1.2 could land within the session.
Releases 1.0 (commit 594aa8e) and 1.1 (commit df01ba2) stand for `vxc`, and its drop at SS against the power
window's 2.0% is not measured on this RTL.

## Release 1.3: the status crossing (`vxc_tall`)

Release 1.3 changes the status handshake of the crossing between `clk` and `ring_clk`, and nothing else
(rtl/vxc_ring_cdc.sv; doc/spec.rst, Resets): the status holding register is not reset and is loaded only when a
request is raised, and after a core reset the first status request waits 31 `clk` cycles, which covers a request
from before the reset when the `ring_clk` period is more than four and at most ten `clk` periods
(doc/integration.rst, Clocks and resets). The configuration handshake and the ring reset behave as in release
1.2. The top-level testbench's `test=status_reset` reads the applied copies with a core reset at each of 112
cycles of the status rounds, and `make unit-ring` monitors the holding register and each capture with core
resets at every cycle of the handshake, at ring periods of 5 and 8 ns. runs/release_1_3.rst records what the
RTL of release 1.2 did there and how both tests failed on it.

**Release 1.3 is commit caee60a, level `vxc_tall`** (runs/release_1_3.rst). The change is laid out anew from
synthesis; no ECO script or metal patch was written for it, so none is kept. `make signoff` in a fresh clone of
that commit, with an empty build folder, an empty HOME and the locked limits beside it (the twelfth sign-off run,
runs/signoff_twelfth.rst), gave **SIGNOFF PASS** for `vxc_tall`, 28 groups passed: setup +14.3 ps at SS (the
write queue's drain into hash bank 0's write data), hold +9.4 ps at FF, static drop at SS 1.66% (VDD) and 1.59%
(VSS), power in the window 87.16 mW at SS, and the load-rate goals met as in release 1.2. The project's scan
shift, reset, clock insertion, SLVT, floorplan and abstracts checks passed on the same database, and power and
drop passed at TT, SS and FF. `signoff run signoff/vxc_tall.toml --release -j 8` on that database gave
**SIGNOFF PASS**, 29 groups passed, nothing named open, `release` true, and `make handoff LEVEL=vxc_tall` built its
folder, 45 files, from the signed-off database; the manifest names commit caee60a and a clean tree. Ports,
pins, outline, bumps, grid and constraints are those of release 1.2.

`vxc` signs off on this RTL as well, in the same run: held at its detailed route while `vxc_tall` signed off,
and resumed in the same clone after the release run, its ECO ended in one pass with no pin over the slew limit
(worst 284.7 ps), and `signoff run signoff/vxc.toml --record` gave **SIGNOFF PASS**, 28 groups passed: setup
+21.3 ps at SS, hold +6.1 ps, static drop at SS 1.96% (VDD) and 1.87% (VSS) against the goal of 2.0%, 86.79 mW
in the window (runs/signoff_twelfth.rst). No `--release` run or hand-off of `vxc` was made, and it stays not
ready for hand-off (parent array pin access).

## Targets

`vxc`: the sixth sign-off run (release 1.0, commit 594aa8e) and its corner runs; the ninth run rebuilt `vxc` at
commit df01ba2 and held each recorded figure within 2% of these (runs/signoff_ninth.rst). `vxc` signed off
on the release 1.3 RTL in the twelfth run (Release 1.3 above). `vxc_tall`: the twelfth sign-off run (release 1.3, commit caee60a) and its
corner runs (runs/release_1_3.rst).

| Item | Target | `vxc` (sixth run) | `vxc_tall` (twelfth run) |
|---|---|---|---|
| Starting utilization | 53% | 53.0% | **48.4%, not met** (signoff/pending, `outline_vxc_tall`) |
| Die area | `vxc` 38,990 um2; `vxc_tall` at most 45,600 um2 | 38,989.8 um2 | 43,584.1 um2 |
| Setup and hold | closed in both modes, on both clocks | setup +27.8 ps (SS, `func`); hold +8.9 ps (FF, both modes) | setup +14.3 ps (SS, `func`); hold +9.4 ps (FF, both modes) |
| Point input, label output, ring delays | 355 ps, 445 ps, 2.25 ns | met (sign-off `sdc` and `slack`); smallest port slack +29.7 ps setup (`pt_*`, SS), +11.4 ps hold (`pt_*`, FF) | met (sign-off `sdc` and `slack`); worst output +55.8 ps (`lbl_tvalid`, SS, from the core reset's synchronizer); smallest input slack +85.4 ps setup (`lbl_tready`, SS), +10.7 ps hold (`ring_in_data`, FF) |
| Core clock insertion delay | at most 350 ps, SRAMs included | 309.1 ps largest, 284.4 ps mean, SS (scripts/clock_insertion.tcl) | 317.4 ps largest, 296.8 ps mean; SRAM pins up to 291.1 ps |
| SLVT share | at most 32% of instances | 1.3% (scripts/check_slvt.py) | 1.6% |
| Static drop | 2.4% at the workload, 2.0% in the power window, every corner | SS: VDD 1.96%, VSS 1.89%; TT: 1.68%, 1.55%; FF: 1.54%, 1.33% (estimate: SRAM power from the specification) | SS: VDD 1.66%, VSS 1.59%; TT: 1.38%, 1.31%; FF: 1.21%, 1.12% (estimate) |
| Power in the window | (sizes the grid) | 87.3 mW SS, 92.0 mW TT, 102.1 mW FF (estimate) | 87.2 mW SS, 91.8 mW TT, 101.9 mW FF (estimate) |
| Lane occupancy, dense tile | at least 70% | 75.9% (`test=workload`) | 75.8% |
| Load rate | one point per cycle | not met: top-level `test=load_rate` 0.70 (`random_01`), 1.0 (`load_scatter`), 0.50 (`load_one_bank`) | the project's goals met: 0.817 (`random_01`, goal 0.776), 1.0 (`load_scatter`, goal 0.95); 0.513 when every slot write lands in one bank (signoff/pending, `load_rate`) |
| Mutants caught | at least 85% of all, 70% in control logic (sign-off's bars) | 27 of 30 (90%), 18 of 20 in control logic (90%) | 27 of 30 (1 proved equivalent), 19 of 20 in control logic |
| Placed cells | about 50,000 | 54,384, fill and taps not counted | 58,594 |
| Routing, DRC, LVS | clean | clean (0 router violations; DRC on the deck's 85 drawn windows of 425; LVS by tracing, the kit has no deck) | clean (0 router violations; DRC on the deck's 94 drawn windows; LVS by tracing), all macros on the kit's abstracts |

## Hand-off

`make handoff`, after `make signoff`, writes `build/handoff/LEVEL/` for each level from its final database. None of
it is committed. For release 1.3, `make handoff LEVEL=vxc_tall` wrote 45 files in 304 s from the final database
of the twelfth run (runs/release_1_3.rst lists them).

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
| `make bench` | the top-level testbench runs that design.json lists |
| `make unit` | the unit benches, the clock-gate bench (`make unit-clock-gates`) among them |
| `make synth`, then `make floorplan`, `make place`, `make scan`, `make cts`, `make repair`, `make route`, `make eco`, `make final`, `make gds`, `make views`, each with `LEVEL=vxc` (the default) or `LEVEL=vxc_tall` | the shared synthesis into `build/vxc/synth/`, then the flow stages, each saving its database under `build/LEVEL/`; a stage is redone when the content of its scripts or of an earlier stage's inputs changes |
| `make signoff` | both levels side by side: every stage to GDS, then the sign-off command (one level at a time, each with `--record`; `SIGNOFF_RECORD=` compares with runs/signoff.csv instead), its power and drop groups at TT, SS and FF, and the project's own checks; `build/LEVEL/signoff.log` holds each level's output |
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

Closed in the eleventh sign-off run: release 1.2 of `vxc_tall`. A clean-checkout run of commit 1e4f296 signed it
off on the load-rate RTL, with the project's load-rate goals met, `--release` passed and its hand-off was built
(runs/release_1_2.rst).

Closed in the twelfth sign-off run: release 1.3 of `vxc_tall`. A clean-checkout run of commit caee60a laid out
the mended status crossing anew and signed it off, `--release` passed and its hand-off was built
(runs/release_1_3.rst).

Open:

- **`vxc` on the RTL of release 1.3.** Signed off in the twelfth run, its ECO in one pass, but with no
  `--release` run or hand-off. In the eleventh run its ECO had left load enables of about 124 pins over the slew
  limit behind BUFx24 drivers (runs/signoff_eleventh.rst); the flow did not change, so the layout of another RTL
  can meet that again. A fanout limit of 40 at the placement stage, tried on its placement, read -188.8 ps
  against -34.0 ps on placement estimates and is not in the flow; a load split in the ECO at 70% of the slew
  limit is not tried (runs/signoff_twelfth.rst). Its drop at SS is 1.96% against the power window's 2.0%.
- **Setup margin.** Release 1.3 closes setup of `vxc_tall` at SS with +14.3 ps, on the write queue's drain into
  hash bank 0's write data (release 1.2: +23.9 ps, a hash bank's read into the select stage; release 1.1: +3.3 ps);
  the SRAM's timing view on that path is typical only.
- **Status crossing.** The mend of release 1.3 rests on the clocks: `ring_clk` must run from the assertion of
  `rst_n` until 31 `clk` cycles after its release, with a period of more than four and at most ten `clk` periods,
  and timing is signed off only at 888 ps and 5 ns. `test=status_reset` with `+ring_period_ns` found no failing
  offset at ring periods of 5 to 16 ns, and from 17 ns it ends at its watchdog before its offsets are done
  (runs/signoff_twelfth.rst). After a core reset the ring copies keep the word from before the reset until the
  first request after the holdoff is answered, up to twelve ring cycles after the release, as the interface
  description states. The simulations are zero-delay, so a word torn by a capture inside the path delay of a load
  cannot show in them; the unit monitor checks instead that the holding register does not change while a request is
  pending. The top-level test sees a stale acknowledge only when it brings a wrong value to the copies.
- **vxc_tall outline.** 48.4% starting utilization with the RTL of releases 1.2 and 1.3 (47.3% in release 1.1)
  against the requirements' 53% (signoff/pending, `outline_vxc_tall`).
- **Parent array pin access (`vxc`).** The layout of `vxc` reaches the parent array's pins on M5 of a copy of its
  abstract, and sign-off judged it against that copy. The kit's macro has the pins on M4. Three ways to reach them
  break the macro's M4 obstruction or the M4 rules, and the array does not fit the fixed outline standing
  (runs/parent_access_trial.rst). **The block is not ready for hand-off on that account.** doc/integration.rst
  (Parent array pin access) gives the condition on the memory under which V4 vias onto its pins connect the layout.
  `vxc_tall` stands the array on the kit's abstract instead.
- **Load rate (both levels).** Releases 1.0 and 1.1 miss one point per cycle (Targets). The release 1.2 RTL reaches
  the rates that its probe steps allow, and stays at 0.50 point per cycle when every slot write of a tile lands in
  one hash bank, because each point then reads and writes that single-port bank; that case alone stays in
  signoff/pending.
- Five of the 51 drawn mutants survive the top-level testbench. Each changes no port, argued in full and, for
  three, proved on the unit (runs/mutant_survivors.rst). Mutant 14 is caught by `make unit-clock-gates`, which
  sign-off does not count. In releases 1.0 and 1.1, entry 3 of the hasher's write queue is never written; in the
  release 1.2 RTL all eight entries are (`make unit-hasher` checks it). The CI sign-off groups on the release 1.2
  RTL (commit ba6c1dd) catch 28 of the 30 mutants drawn from all logic and 19 of the 20 drawn from control logic.
  The survivors, 4 and 15 and, in control logic, 92, are ones argued before (runs/load_rate_place.rst).
- CI takes 25 to 36 minutes with both levels (the landing CI of commit df01ba2 passed in 1,513 s, that of 92d7570
  in 2,042 s, that of b9998ae in 2,163 s; `.ci/run` in a fresh clone of caee60a passed in 1,676 s,
  runs/signoff_twelfth.rst), over the requirements' aim of 20; synthesis and timing-driven global placement take
  most of it.
- The kit's fast-corner views of some XOR, XNOR and half-adder cells lack arcs that the slow views have (STA-1111).
  The SRAM timing views are typical only and their power is the specification's estimate, so paths through the
  SRAMs and every power and drop figure are estimates. The SS and FF parasitics come from the kit's single RC
  model.
- VDD's drop of `vxc` at SS is close to the power window's goal (1.96% against 2.0% in the sixth and twelfth runs).
- The release was signed off on the changed abstract of the parent array. `make parent-trial` on the same database,
  on the kit's abstract with either landing via, passes `macros`, `lvs` and `drc` and fails `routing` (178 or 267
  M4 shorts into the macro's obstruction, and other M4 rules; runs/release_1_0.rst).

## Documents

- doc/spec.rst: the specification, floorplan, clocking, resets and unit contracts
- doc/interface.rst: ports, ring frames and registers
- doc/integration.rst: integration notes for the chip team
- doc/design_review.rst: the review findings and the tests that cover them
- runs/: the runs table and a record of each run that decided something
- signoff/pending: what is not met yet
