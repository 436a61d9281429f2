# Thalassa-VXC

Thalassa-VXC is the voxel-grid Euclidean clusterer of a robotics lidar SoC. It takes the non-ground points of a
lidar tile (up to 2,048, one per cycle on a 64-bit AXI4-Stream), quantizes each to a voxel, keeps the voxels in a
1,024-slot hash table, tests every point pair in a voxel and its 13 forward neighbors for exact squared distance in
six distance lanes, merges matches in a union-find array, and sends each point's cluster ID on a 32-bit
AXI4-Stream. A register ring on its own 200 MHz clock sets the radius, the voxel shift and the minimum cluster
size. The block is built flat in ASAP7 at 1.125 GHz (888 ps) with 13 SRAM macros.

![placed layout](doc/vxc_layout.png)

The picture shows the routed database (`make picture`), fill left out: the four hash banks at the north-west,
the parent array along the north edge, the eight point-store banks along the south edge with their channels,
the lanes (blue) in the middle, and the 16 um bump pads (orange outlines) on the 50 um array.

**Status: not signed off.** The first full sign-off run on the routed database (runs/signoff_first.rst,
commit df912ea) gives SIGNOFF FAIL on four items, listed in signoff/pending: the M9 width rule at the bump pads,
the abstract of the turned parent array, slew on 39 to 42 data pins with no repair after routing, and 13 unbuffered
ports. Timing, hold, clocks, IR drop, equivalence, gate-level simulation, crossings, LVS and routing pass.
The flow has since been changed for each of the four (runs/signoff_fixes.rst): one tie cell for each constant
input and an ECO stage after routing, buffers at every port, one abstract of the parent array from the first
stage on, and M9 built from 1.8 um strips. The changed flow has been run through the tree and hold repair, not
yet through routing and sign-off, so the four items stay open.
The RTL is frozen at commit 0a12e6e with the outline below; later RTL changes need a reason from a report, a
review or a failing test.

| Outline | Value |
|---|---|
| die | 240.678 x 162.000 um (38,990 um2) |
| core | 236.358 x 157.680 um |
| utilization after routing | 53.5% (cells, taps and macros) |

## Targets

| Item | Target | Measured | Run |
|---|---|---|---|
| Setup and hold | closed in both modes, on both clocks | setup +31.9 ps, hold +1.2 ps, worst over `func` and `shift` at SS, TT and FF | runs/signoff_first.rst |
| Point input delay | 355 ps | met (sign-off `sdc` and `slack`) | runs/signoff_first.rst |
| Label output delay | 445 ps | met (sign-off `sdc` and `slack`) | runs/signoff_first.rst |
| Ring input and output delay | 2.25 ns in both modes | met (sign-off `sdc` and `slack`) | runs/signoff_first.rst |
| Core clock insertion delay | at most 350 ps, SRAMs included | 324.6 ps at SS on the repaired database (scripts/clock_insertion.tcl); sign-off latency 263.7 ps on the routed one | runs/cts_first.rst |
| SLVT share | at most 32% of instances | 1.3% (scripts/check_slvt.py, repaired database) | runs/cts_first.rst |
| Static IR drop | 3% at 1.25 times the peak (2.4%, and 2.0% for the power window) | 1.995% in the workload's window (estimate: SRAM power from the specification) | runs/signoff_first.rst |
| Lane occupancy, dense tile | at least 70% | 75.9% (`test=workload`) | runs/signoff_first.rst |
| Placed cells | about 50,000 | 54,312 after the tree and hold repair | runs/signoff_first.rst |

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
shift and reset simulations passed on the previous routed netlist and were not rerun on this one.
