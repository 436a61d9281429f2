Third sign-off run
==================

The flow of commit 188323f (the grid with M6 pairs every 2.7 um and 1.7 um M8, and the ECO stage with its
shift-mode session) was run from the floorplan to GDS with ``make gds views``. The sign-off command
(``signoff run signoff/vxc.toml --record -j 12``) and the project's five checks were then started by hand on
that final database, not through ``make signoff``: by then flow/eco.tcl had been changed, and make would have
run the ECO stage again (see "Second ECO attempt" below; that change is reverted at commit bca12b2, so the
committed flow is again the one that made this layout). runs/signoff.csv holds the run's figures.

Flow
----

* Placement and repair as in the second run (setup +42.5 ps placed; +15.7 ps and hold +10.0 ps after repair,
  estimates): the grid above M5 does not change them.
* Global route: no overflow, 13.4% of the resources used; M6 has 622,715 tracks' worth of resource against
  723,125 with the old grid, and uses 8.8% of it. Setup -27.0 ps (TNS -390.5 ps), hold +4.9 ps.
* Detailed route: 9,035, 1,160, 505, 13 and 0 violations; 31 minutes on eight threads, 25.7 GB at the peak;
  331,060 um of wire.
* ECO, shift session: worst shift-mode hold +0.9 ps at ``u_hasher.g_bank[2].u_bank.u_macro/wd_in[35]``, and
  +3.8 ps on ``rst_n`` to ``u_core_reset.first_stage_reg/D``; hold repair with 5 ps of margin inserted 6
  buffers and read +5.5 ps after them.
* ECO, functional session: 6 pins over the slew limit (worst 335.0 ps), setup +27.7 ps, hold -1.7 ps.
  ``repair_design`` found 2 of the 6 and inserted 2 buffers; hold repair inserted 1. The layout was routed
  again (0 violations) and read 3 pins over the slew limit (worst 340.5 ps), setup +28.0 ps, hold +3.8 ps.

Sign-off
--------

.. code-block:: text

   PASS  grid, placement, lvs, parasitics, corners, macros, gatesim, power, rtl, constrained, exceptions,
         clocks, sdc, drc, routing, ir and the other groups
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 3 pins over; worst _088891_/A1 0.3405 ns (at most 0.32), u_point_store.read_point[0][73]_reg/SI 0.3339 ns (at most 0.32)
           fail slew/shift/SS: 3 pins over; the same pins
   OPEN  slack        35 of 36 items passed
           fail hold/shift/FF: -0.00505 ns (at least 0), rst_n to u_core_reset.first_stage_reg/D; 1 of 13912 endpoints miss
   FAIL  goals        2 of 3 items passed
           ir_drop_pct: 1.8596 (at most 2), pass; fail pending/ir_drop_pct: nothing fails under the pending row
   SIGNOFF FAIL vxc (not signed off): 25 passed; failed: electrical, goals; open: slack

25 groups passed; "goals" failed only on its stale pending row, which is removed. The new grid passed the deck
(258 rules, 85 of 425 windows) and the grid check, and the static drop is now VDD 1.42% and VSS 1.86%, under the
2.0% goal of the power window, the same figures that the grid experiment of runs/signoff_second.rst predicted.
The project's checks passed on this final database: scan shift through all nine chains, reset (RTL and
netlist), clock insertion delay 311.7 ps largest and 285.9 ps mean (limit 350 ps), SLVT 1.3%, floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - setup slack
     - +28.0 ps, ``func`` SS, ``u_core_reset.second_stage_reg`` to ``u_point_store.read_point[1][127]_reg/D``
     - 0 or more
   * - hold slack, ``func``
     - +3.8 ps, FF
     - 0 or more
   * - hold slack, ``shift``
     - -5.05 ps, FF, ``rst_n`` to ``u_core_reset.first_stage_reg/D`` (one endpoint)
     - 0 or more
   * - slew
     - 340.5 ps at ``_088891_/A1``, 3 pins over, one net
     - 320 ps
   * - port register skew, ``clk``, SS
     - 31.8 ps
     - 44.4 ps
   * - clock-pin slew at TT
     - 44.6 ps
     - 60 ps
   * - power in the workload's window
     - 92.0 mW
     -
   * - static drop, VDD and VSS
     - 1.42% and 1.86%
     - 2.4% (limit), 2.0% (goal)

.. code-block:: text

   VSS worst drop in % by 24.1 x 27.0 um tile, north at the top (scripts/ir_map.py)
    1.86  1.63  0.78  0.51  0.56  0.51  0.48  0.35  0.44  0.46
    1.66  1.58  1.09  0.64  0.73  0.70  0.57  0.47  0.58  0.57
    1.78  1.55  0.87  0.74  0.81  0.78  0.66  0.61  0.80  0.89
    1.49  1.41  0.88  0.77  0.95  0.98  0.77  0.82  1.09  1.19
    1.17  1.02  0.80  0.85  1.19  1.07  0.88  0.90  1.41  1.44
    0.89  0.90  0.89  1.08  1.27  1.24  1.07  1.10  1.48  1.72

Shift-mode hold on ``rst_n``
----------------------------

OpenROAD's shift session read this path at +3.8 ps and repaired it to 5 ps or more; sign-off reads -5.05 ps at
FF on the rerouted layout. The two differ in the reference register of the port's input delay, which the SDC
takes from ``at_mean_arrival clk``, the register nearest the mean clock arrival at the time the SDC is read:

.. code-block:: text

   OpenROAD (SDC read before the parasitics, three corners loaded):
     178.76 ^ u_scheduler.row_key[134]_reg/CLK   reference
     220.68 v u_core_reset.first_stage_reg/D     arrival      slack +4.0 ps
   sign-off (one corner loaded):
     169.70 ^ u_point_store.queue[2][1]_reg/CLK  reference
     211.70 v u_core_reset.first_stage_reg/D     arrival      slack -5.05 ps

The ECO sessions read the SDC before the extracted parasitics, so the helper chose its register on arrivals
without wires, over three corners. Read after the parasitics, on the same layout, OpenROAD put the path at
-2.2 ps, 3 ps from sign-off. With a shift-mode margin of 10 ps, 95 endpoints would get hold buffers there
(1,087 at 15 ps). The flow has not yet been changed for this.

Slew on one scan flop's net
---------------------------

All three slew misses lie on net ``_038026_``, driven by ``u_point_store.read_point[0][16]_reg/QN``
(``SDFHx1``) into ``_088891_/A1`` and the scan input of ``u_point_store.read_point[0][73]_reg``. The resizer
does not read the extracted parasitics: with no estimate of its own it judges slew on wire-load models
(EST-0027), which is why ``repair_design`` found 2 of 6 misses here and 1 of 42 on the first layout. On
global-route parasitics the same pin reads 231.9 ps against 340.5 ps extracted.

Second ECO attempt
------------------

The functional session was changed to size up, on the extracted wires, the driver of each net over the slew
limit (a trial on the final database moved ``read_point[0][16]_reg`` to ``SDFHx2`` and left no pin over),
and to run ``repair_design`` on global-route parasitics. Rerun from the routed database, it sized up two
flops, ``repair_design`` added 5 buffers and hold repair its own, and the incremental global route then
stopped with GRT-0116 (congestion left), so no database was written. The cause was not found in this
session; the change is reverted.
