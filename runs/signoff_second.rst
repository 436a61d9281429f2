Second sign-off run
===================

The flow of runs/signoff_fixes.rst was run from the floorplan to GDS (route, ECO and final stages on eight
threads from commit e8f1d64), and ``make signoff`` ran at commit 3a2a1e4: ``signoff run signoff/vxc.toml
--record -j 12`` and the project's own checks. The sign-off run took 19 minutes. runs/signoff.csv holds its
figures.

Flow
----

* Global route: no overflow, 13.0% of the resources used (M2 34.0%, M3 22.5%, M4 15.4%, M6 7.9%), setup
  -20.7 ps (TNS -347.8 ps) and hold +4.9 ps on global-route parasitics.
* Detailed route: 8,896 violations after the first pass, then 1,185, 544, 7 and 0; 29 minutes on eight
  threads, 25 GB at the peak.
* ECO stage, functional mode only: extraction read setup +25.0 ps, hold -1.7 ps and no slew or capacitance
  miss. Hold repair inserted 9 buffers for 9 endpoints, all scan inputs. The stage took out the wires of
  55,144 nets and routed the layout again from the updated guides: 8,785 violations after the first pass,
  0 after the seventh, 29 minutes. This is the first run of that version of the stage.
* Final database: 54,296 placed cells (fill and taps not counted), 329,862 um of signal wire on M2 to M7
  (M2 94,449, M3 113,004, M4 73,949, M5 15,158, M6 32,654, M7 644), 548,554 vias, check_antennas clean.
  OpenROAD's extracted timing in ``func``: setup +29.1 ps, hold +4.4 ps, the same as sign-off's to 0.1 ps.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   13 of 15 items passed
           fail pending/slew/*: nothing fails under the pending row vxc:electrical:slew/*: remove the row
           fail pending/port_buffers: nothing fails under the pending row vxc:electrical:port_buffers: remove the row
   FAIL  slack        33 of 36 items passed
           fail hold/shift/SS: -0.000383 ns (at least 0), rst_n to u_core_reset.first_stage_reg/D
           fail hold/shift/TT: -0.004241 ns (at least 0), rst_n to u_core_reset.first_stage_reg/D
           fail hold/shift/FF: -0.007351 ns (at least 0), rst_n to u_core_reset.first_stage_reg/D
   FAIL  macros       11 of 12 items passed
           fail pending/lef/fakeram7_2048x39: nothing fails under the pending row vxc:macros:lef/fakeram7_2048x39: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/rule/M9.W.5: nothing fails under the pending row vxc:drc:rule/M9.W.5: remove the row
   PASS  ir           2 of 2 items passed
   FAIL  goals        1 of 2 items passed
           fail ir_drop_pct: 2.1709 (at most 2)
   SIGNOFF FAIL vxc (not signed off): 23 passed; failed: macros, drc, slack, electrical, goals

Every other group passed: lock, size, structure, design, crossings, equiv, bench, coverage, grid, lvs,
placement, parasitics, corners, constrained, exceptions, clocks, sdc, gatesim, rtl, power, routing, mutants.
The four failures of the first run are closed: no pin is over the slew or capacitance limit (worst slew
311.3 ps at SS against 320 ps), no port meets logic without a buffer, the macro abstracts match, and the deck
finds no M9.W.5 marker. Their pending rows were removed. The deck ran on 85 of the die's 425 windows.

The project's own checks all passed: the scan shift simulation through all nine chains (6,519 flops) on the
final netlist, the four-state reset simulation on the RTL and the final netlist, the clock insertion delay
(284.5 ps mean, 309.4 ps largest, limit 350 ps, SRAMs included, at SS on the final database), the SLVT share
(693 of 54,296 instances, 1.3%) and the floorplan check.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - setup slack
     - +29.1 ps, ``func`` SS, ``u_hasher.queue_valid[2]_reg`` to ``u_hasher.g_bank[0].u_bank.u_macro/wd_in[49]``
     - 0 or more
   * - hold slack, ``func``
     - +4.4 ps, FF, ``u_scheduler.data_walk_reg`` to ``u_hasher.commit_base[5]_reg/SI``
     - 0 or more
   * - hold slack, ``shift``
     - -7.4 ps, FF, ``rst_n`` to ``u_core_reset.first_stage_reg/D`` (one endpoint)
     - 0 or more
   * - port register skew, ``clk``
     - 31.6 ps at SS
     - 44.4 ps
   * - clock-pin slew at TT
     - 44.4 ps
     - 60 ps
   * - power in the workload's window
     - 92.0 mW (SRAMs by the specification's estimates)
     -
   * - static drop, VDD and VSS
     - 1.58% and 2.17%
     - 2.4% (limit), 2.0% (goal for the power window)
   * - lane occupancy, ``test=workload``
     - 75.89%
     - 70%

Hold in shift mode
------------------

In shift mode the tester drives ``rst_n`` in step with the shift clock, so the path from the port to the
first stage of the core reset synchronizer has a hold check there, while the functional SDC takes hold off
it. The repair stage repaired shift-mode hold with 10 ps of margin on placement estimates; after routing the
path missed by 7.4 ps at FF, and the ECO stage, which read only the functional SDC, did not see it.

.. code-block:: text

   0.1690   clock clk at the reference register, input external delay 0
   0.1878 v input4575/Y (BUFx2_ASAP7_75t_R)
   0.2069 v u_core_reset.first_stage_reg/D   data arrival
   0.1988 ^ u_core_reset.first_stage_reg/CLK
   0.2143   data required (uncertainty 8.0 ps, hold 7.5 ps)
  -0.0074   slack (VIOLATED)

OpenSTA here keeps one SDC a session: a shift-mode SDC read into a second mode stopped on the reference-pin
input delays that both files set on the same ports. So the ECO stage (flow/eco.tcl) now runs two sessions:
a shift-mode session repairs hold with 5 ps of margin and updates the global routes, then the functional
session repairs slew, capacitance and hold and routes the whole layout again.

Static drop
-----------

The drop limit of 2.4% holds on both rails, but VSS reads 2.17% against the 2.0% goal of the power window.
Worst drop by 24 x 27 um tile (scripts/ir_map.py on the run's voltage files):

.. code-block:: text

   VSS worst drop in % by 24.1 x 27.0 um tile, north at the top
    2.17  1.84  0.88  0.59  0.65  0.59  0.56  0.41  0.52  0.55
    1.89  1.81  1.16  0.72  0.83  0.80  0.64  0.55  0.67  0.67
    2.06  1.76  0.91  0.82  0.92  0.89  0.74  0.69  0.93  1.03
    1.71  1.60  0.99  0.86  1.06  1.10  0.87  0.93  1.26  1.38
    1.34  1.17  0.89  0.97  1.33  1.21  0.99  1.03  1.61  1.63
    1.01  1.03  0.94  1.25  1.43  1.44  1.23  1.18  1.69  2.00

The worst points are at the west and east edges, the worst of all at the VSS pin of the hash bank
``u_hasher.g_bank[0]`` (10.5, 138.6). The VSS bump columns stand at x = 70 and 170 um and the VDD columns at
20, 120 and 220 um, so ground current from the edges runs up to 50 um sideways on M8 and M6 before it meets a
VSS M9 strip; VDD's worst (1.58%) lies between its columns. The first run, with solid 16 um M9, read 1.995%.

What the grid needs was measured, not estimated: four grids were built by pdngen on the routed database of
this run and judged by ``signoff run --only ir`` (scratch configurations, each its own output folder), with
the sources moved to their straps:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as built (M6 pair every 5.4 um, M8 1.6 um)
     - 1.58%
     - 2.17%
   * - M6 pair every 2.7 um
     - 1.45%
     - 1.92%
   * - M6 pair every 2.7 um, M8 1.7 um at the deck's 1.0 um spacing for wide M8
     - 1.42%
     - 1.86%
   * - M6 straps 0.576 um, pair every 5.4 um
     - 1.48%
     - 1.95%

The first line repeats the sign-off figures exactly. The third grid is now in flow/pdn.tcl. M8 cannot widen
further at this pitch, since the deck wants 1 um between wide M8 straps, and M9 runs north-south only. A
further step would need more VSS M9 near the edges, which the bump map does not give. Under the new grid the
VSS map read:

.. code-block:: text

   VSS worst drop in % by 24.1 x 27.0 um tile, north at the top
    1.86  1.62  0.78  0.51  0.56  0.51  0.48  0.35  0.44  0.46
    1.66  1.58  1.08  0.64  0.73  0.70  0.57  0.47  0.58  0.57
    1.78  1.55  0.86  0.74  0.81  0.78  0.66  0.61  0.79  0.89
    1.49  1.41  0.88  0.76  0.95  0.98  0.77  0.82  1.09  1.19
    1.17  1.02  0.80  0.85  1.18  1.07  0.88  0.90  1.41  1.44
    0.89  0.90  0.89  1.08  1.26  1.24  1.07  1.10  1.48  1.72

The experiment rebuilt the grid over routed signal wires, so pdngen left out some vias that the flow places
(PDN-0110 warnings, the same in all four), and it did not check the new grid against the deck. Both are
settled only by a run of the whole flow with it.
