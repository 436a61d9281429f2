# Thalassa-VXC

Thalassa-VXC is the voxel-grid Euclidean clusterer of a robotics lidar SoC. It takes the non-ground points of a
lidar tile (up to 2,048, one per cycle on a 64-bit AXI4-Stream), quantizes each to a voxel, keeps the voxels in a
1,024-slot hash table, tests every point pair in a voxel and its 13 forward neighbors for exact squared distance in
six distance lanes, merges matches in a union-find array, and sends each point's cluster ID on a 32-bit
AXI4-Stream. A register ring on its own 200 MHz clock sets the radius, the voxel shift and the minimum cluster
size. The block is built flat in ASAP7 at 1.125 GHz (888 ps) with 13 SRAM macros.

![placed layout](doc/vxc_layout.png)

The picture shows the routed database of the second sign-off run (`make picture`), fill left out: the four hash
banks at the north-west, the parent array along the north edge, the eight point-store banks along the south edge
with their channels, and the lanes (blue) in the middle.

**Status: not signed off.** The second full sign-off run (runs/signoff_second.rst, commit 3a2a1e4) gives
SIGNOFF FAIL on two items, listed in signoff/pending: hold in shift mode on one path, from `rst_n` to the core
reset synchronizer (-7.4 ps at FF), and the static VSS drop of 2.17% against the 2.0% goal of the power window
(the 2.4% limit holds). The four failures of the first run (runs/signoff_first.rst) are closed. Every other
group passes, and so do the project's scan shift, reset, clock insertion, SLVT and floorplan checks. The flow
has since been changed for both items: the ECO stage repairs shift-mode hold in a session of its own, and the
grid pairs M6 straps every 2.7 um and widens M8 to 1.7 um, which read 1.86% on the same layout. Those changes
have not yet been through a sign-off run.
The RTL is frozen at commit 0a12e6e with the outline below; later RTL changes need a reason from a report, a
review or a failing test.

| Outline | Value |
|---|---|
| die | 240.678 x 162.000 um (38,990 um2) |
| core | 236.358 x 157.680 um |
| utilization after routing | 53.4% (cells, taps and macros, second sign-off run) |

## Targets

| Item | Target | Measured | Run |
|---|---|---|---|
| Setup and hold | closed in both modes, on both clocks | setup +29.1 ps; hold +4.4 ps in `func`, -7.4 ps in `shift` (one path, a miss); worst at SS, TT and FF | runs/signoff_second.rst |
| Point input delay | 355 ps | met (sign-off `sdc` and `slack`) | runs/signoff_second.rst |
| Label output delay | 445 ps | met (sign-off `sdc` and `slack`) | runs/signoff_second.rst |
| Ring input and output delay | 2.25 ns in both modes | met (sign-off `sdc` and `slack`) | runs/signoff_second.rst |
| Core clock insertion delay | at most 350 ps, SRAMs included | 309.4 ps largest, 284.5 ps mean, at SS on the final database (scripts/clock_insertion.tcl) | runs/signoff_second.rst |
| SLVT share | at most 32% of instances | 1.3% (scripts/check_slvt.py, final database) | runs/signoff_second.rst |
| Static IR drop | 3% at 1.25 times the peak (2.4%, and 2.0% for the power window) | VDD 1.58%, VSS 2.17% in the workload's window, a miss of the 2.0% goal (estimate: SRAM power from the specification) | runs/signoff_second.rst |
| Lane occupancy, dense tile | at least 70% | 75.9% (`test=workload`) | runs/signoff_second.rst |
| Placed cells | about 50,000 | 54,296 on the final database, fill and taps not counted | runs/signoff_second.rst |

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
shift and reset simulations passed on the final netlist of the second sign-off run.
