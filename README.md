# Thalassa-VXC

Thalassa-VXC is the voxel-grid Euclidean clusterer of a robotics lidar SoC. It takes the non-ground points of a
lidar tile (up to 2,048, one per cycle on a 64-bit AXI4-Stream), quantizes each to a voxel, keeps the voxels in a
1,024-slot hash table, tests every point pair in a voxel and its 13 forward neighbors for exact squared distance in
six distance lanes, merges matches in a union-find array, and sends each point's cluster ID on a 32-bit
AXI4-Stream. A register ring on its own 200 MHz clock sets the radius, the voxel shift and the minimum cluster
size. The block is built flat in ASAP7 at 1.125 GHz (888 ps) with 13 SRAM macros.

![placed layout](doc/vxc_layout.png)

The picture shows the routed database of the third sign-off run (`make picture`), fill left out: the four hash
banks at the north-west, the parent array along the north edge, the eight point-store banks along the south edge
with their channels, and the lanes (blue) in the middle.

**Status: not signed off.** The third full sign-off run (runs/signoff_third.rst, on the layout of the flow at
commit 188323f) gives SIGNOFF FAIL on two items, listed in signoff/pending: slew on three pins of one scan
flop's net (340.5 ps against 320 ps), and hold in shift mode on one path, from `rst_n` to the core reset
synchronizer (-5.05 ps at FF). Every other group passes: timing in `func`, clocks, equivalence, gate-level
simulation, crossings, LVS, DRC, routing, and the static drop (VDD 1.42%, VSS 1.86%), which now meets the
2.0% goal of the power window after the grid change of runs/signoff_second.rst. The project's scan shift,
reset, clock insertion, SLVT and floorplan checks pass. The causes of both misses are traced in the record
(the ECO's resizer reads no extracted parasitics; the ECO reads the SDC before the parasitics, so the port's
reference register differs from sign-off's); the flow is not yet changed for them. `make signoff` was not the
command of this run: sign-off and the project's checks were started by hand on the final database, as the
record says.
The RTL is frozen at commit 0a12e6e with the outline below; later RTL changes need a reason from a report, a
review or a failing test.

| Outline | Value |
|---|---|
| die | 240.678 x 162.000 um (38,990 um2) |
| core | 236.358 x 157.680 um |
| utilization after routing | 53.4% (cells, taps and macros, third sign-off run) |

## Targets

| Item | Target | Measured | Run |
|---|---|---|---|
| Setup and hold | closed in both modes, on both clocks | setup +28.0 ps; hold +3.8 ps in `func`, -5.05 ps in `shift` (one path, a miss); worst at SS, TT and FF | runs/signoff_third.rst |
| Point input delay | 355 ps | met (sign-off `sdc` and `slack`) | runs/signoff_third.rst |
| Label output delay | 445 ps | met (sign-off `sdc` and `slack`) | runs/signoff_third.rst |
| Ring input and output delay | 2.25 ns in both modes | met (sign-off `sdc` and `slack`) | runs/signoff_third.rst |
| Core clock insertion delay | at most 350 ps, SRAMs included | 311.7 ps largest, 285.9 ps mean, at SS on the final database (scripts/clock_insertion.tcl) | runs/signoff_third.rst |
| SLVT share | at most 32% of instances | 1.3% (scripts/check_slvt.py, final database) | runs/signoff_third.rst |
| Static IR drop | 3% at 1.25 times the peak (2.4%, and 2.0% for the power window) | VDD 1.42%, VSS 1.86% in the workload's window (estimate: SRAM power from the specification) | runs/signoff_third.rst |
| Lane occupancy, dense tile | at least 70% | 75.9% (`test=workload`) | runs/signoff_third.rst |
| Placed cells | about 50,000 | 54,296 on the final database, fill and taps not counted (scripts/check_slvt.py) | runs/signoff_third.rst |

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

Known weaknesses: the load rate falls to 0.50 point per cycle when every slot write lands in one bank; the
unit and top-level benches leave a few mutants of the default draw alive that change nothing at the ports (an
unused fourth write-queue entry, power-only clock-gate enables, a one-cycle label latency); the kit's fast-corner
views of some XOR, XNOR and half-adder cells lack arcs that the slow views have (STA-1111). The project's scan
shift and reset simulations passed on the final netlist of the third sign-off run.
