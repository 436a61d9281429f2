# Thalassa-VXC

Thalassa-VXC is the voxel-grid Euclidean clusterer of a robotics lidar SoC. It takes the non-ground points of a
lidar tile (up to 2,048, one per cycle on a 64-bit AXI4-Stream), quantizes each to a voxel, keeps the voxels in a
1,024-slot hash table, tests every point pair in a voxel and its 13 forward neighbors for exact squared distance in
six distance lanes, merges matches in a union-find array, and sends each point's cluster ID on a 32-bit
AXI4-Stream. A register ring on its own 200 MHz clock sets the radius, the voxel shift and the minimum cluster
size. The block is built flat in ASAP7 at 1.125 GHz (888 ps) with 13 SRAM macros.

![placed layout](doc/vxc_layout.png)

The picture shows the routed database of the fourth sign-off run (`make picture`), fill left out: the four hash
banks at the north-west, the parent array along the north edge, the eight point-store banks along the south edge
with their channels, and the lanes (blue) in the middle.

**Status: SIGNOFF PASS, with one requirement not met.** `make signoff` ran in a fresh clone with an empty build
folder. It rebuilt every stage from synthesis to GDS, and the sign-off command gave SIGNOFF PASS with 27 groups
passing: timing in both modes at SS, TT and FF, electrical limits, clocks, equivalence, gate-level simulation,
crossings, LVS, DRC, routing, and the static drop (VDD 1.42%, VSS 1.86%). The project's scan shift, reset,
clock insertion, SLVT and floorplan checks passed on the same database. The record is runs/signoff_fourth.rst:
the clone was of commit 572a04b, moved forward during the run to 88143af, which changes only
signoff/pending. In that clone the command's `lock` group was not applicable, since the locked limits are not
beside it. `make signoff` at commit 50ca77d, in a new checkout on a replaced machine with the locked limits in
place, repeated the result with 28 groups passing, `lock` among them, and wrote the same runs/signoff.csv.
One requirement stays open in signoff/pending and is not met: the load rate falls to 0.50 point per cycle when
every slot write lands in one bank, below one point per cycle. Sign-off's goals do not judge it.
The RTL is frozen at commit 0a12e6e with the outline below; later RTL changes need a reason from a report, a
review or a failing test.

| Outline | Value |
|---|---|
| die | 240.678 x 162.000 um (38,990 um2) |
| core | 236.358 x 157.680 um |
| utilization after routing | 53.4% (cells, taps and macros, fill not counted; fourth sign-off run) |

## Targets

| Item | Target | Measured | Run |
|---|---|---|---|
| Setup and hold | closed in both modes, on both clocks | setup +24.5 ps (SS); hold +9.6 ps (FF) in both modes; worst at SS, TT and FF | runs/signoff_fourth.rst |
| Point input delay | 355 ps | met (sign-off `sdc` and `slack`) | runs/signoff_fourth.rst |
| Label output delay | 445 ps | met (sign-off `sdc` and `slack`) | runs/signoff_fourth.rst |
| Ring input and output delay | 2.25 ns in both modes | met (sign-off `sdc` and `slack`) | runs/signoff_fourth.rst |
| Core clock insertion delay | at most 350 ps, SRAMs included | 310.0 ps largest, 285.2 ps mean, at SS on the final database (scripts/clock_insertion.tcl) | runs/signoff_fourth.rst |
| SLVT share | at most 32% of instances | 1.3% (scripts/check_slvt.py, final database) | runs/signoff_fourth.rst |
| Static IR drop | 3% at 1.25 times the peak (2.4%, and 2.0% for the power window) | VDD 1.42%, VSS 1.86% in the workload's window (estimate: SRAM power from the specification) | runs/signoff_fourth.rst |
| Lane occupancy, dense tile | at least 70% | 75.9% (`test=workload`) | runs/signoff_fourth.rst |
| Load rate | one point per cycle at the point input | 0.70 with random points, 1.0 scattered, 0.50 with every slot write in one bank: under the target, listed in signoff/pending; the specification guarantees one point every two cycles | runs/signoff_fourth.rst (`bench_load_rate_*`) |
| Placed cells | about 50,000 | 54,386 on the final database, fill and taps not counted (scripts/check_slvt.py) | runs/signoff_fourth.rst |

## Use

The project needs the `signoff` command installed on the machine, which is the project's sign-off; only SIGNOFF PASS
is signed off. It also needs Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout's Python
module and the ORFS ASAP7 platform at `$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | the test command: unit benches, `signoff run --only lock,design,bench`, the flow through global placement with its checks, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | the ten top-level testbench runs |
| `make unit` | the unit benches |
| `make synth`, `make floorplan`, `make place`, `make scan`, `make cts`, `make repair`, `make route`, `make eco`, `make final`, `make gds`, `make views` | the flow stages, each saving its database under `build/vxc/`; a stage is redone when the content of its scripts or of an earlier stage's inputs changes |
| `make signoff` | every stage to GDS, then the sign-off command and the project's own checks |
| `make cases` | regenerates the testbench's case files from the reference model |

## Documents

- doc/spec.rst: the specification, floorplan, clocking, resets and unit contracts
- doc/interface.rst: ports, ring frames and registers
- doc/design_review.rst: the review findings and the tests that cover them
- runs/: the runs table and a record of each run that decided something
- signoff/pending: what is not met yet

Known weaknesses: the load rate falls to 0.50 point per cycle when every slot write lands in one bank. The
unit and top-level benches leave 7 of the 51 mutants of the default draw alive. Three of them are thought to
change nothing at the ports (the applied-shift write, bit 11 of the point store's read count, the lanes' clock
gate), and four are not yet analysed (the union-find lane records' reset, the resolve start, one write-queue
entry's valid bit). runs/signoff_fourth.rst lists them. The kit's fast-corner views of some XOR, XNOR and
half-adder cells lack arcs that the slow views have (STA-1111). The ECO stage picks the nets whose drivers it
sizes up at 70% of the slew limit, a share taken from one net's change on one layout (runs/signoff_fourth.rst).
The project's scan shift and reset simulations passed on the final netlist of the fourth sign-off run.
