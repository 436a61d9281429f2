Seventh sign-off run: both levels
=================================

``make signoff`` ran in a fresh clone of commit b2c0d1f, with an empty build folder, an empty HOME and the locked
limits beside the clone. It ran the shared synthesis once, then the flows of ``vxc`` and ``vxc_tall`` side by side,
each level in its own build folder, with the detailed routes and ECO sessions of the two levels taking turns on
``build/route.lock``. It was started at 02:59 and make exited with status 2 at 08:41, after 20,502 s.

Result:

* ``vxc_tall``: **SIGNOFF FAIL**, 27 groups passed and one failed: the ``goals`` group, whose power-window goal on
  the static drop (at most 2.0%) read 2.1325%, VSS at SS. Every other group passed, the ``lock`` group, the
  die-area goal and ``macros``, ``routing``, ``drc`` and ``lvs`` on the kit's abstracts of all 13 macros among
  them, and the project's six checks passed on the same database.
* ``vxc``: **no verdict.** The kernel stopped its functional ECO session for lack of memory at 08:32, 63 minutes
  in (below), so ``vxc`` was not rebuilt past the routed database and its sign-off did not run. Its rebuild
  within 2% of release 1.0 is not shown.

Commit b2c0d1f differs from release 1.0 (594aa8e) in shared scripts: the core reset's fanout is built as a
balanced tree at placement (flow/reset_tree.tcl), the tree stage runs ``repair_clock_nets``, the level variable
selects outline, macros, pins, bumps, grid and abstracts, and ``vxc`` is signed off without ``--record``, so that
the ``record`` group compares it with release 1.0.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``vxc``
     - ``vxc_tall``
   * - synthesis (shared)
     - 02:59 to 03:05
     - 
   * - floorplan to the repaired tree
     - 03:05 to 03:39
     - 03:05 to 03:40
   * - global route
     - to 03:44
     - to 03:45
   * - detailed route (8 threads, one level at a time)
     - 03:44 to 04:54, 0 violations
     - 04:54 to 06:05, 0 violations
   * - ECO, ``shift`` session
     - 07:26 to 07:29, 33 hold buffers
     - 06:05 to 06:08, 82 hold buffers
   * - ECO, ``func`` session (routes every net again)
     - 07:29 to 08:32, stopped by the kernel
     - 06:08 to 07:26: 47 drivers sized, 13 hold buffers, 55,136 nets routed again, 0 violations
   * - final, GDS, views, sign-off
     - not run
     - 07:26 to 08:16; power and drop at TT, SS and FF to 08:41

The waits on ``build/route.lock`` were not left to chance: from 04:54 to 06:08 the ``vxc`` ECO's waiting
``flock`` was held stopped, outside the flow, so that ``vxc_tall``'s routing and both of its ECO sessions took the
lock first. Each level builds in its own folder, so the order changes no result.

The ``vxc`` ECO session had 26.6 GB when the kernel stopped it. Beside it ran the main sign-off and the three
corner runs of ``vxc_tall``, and three static drop estimates on placed copies of ``vxc_tall`` that were started
outside the flow at 08:20 (below). Those estimates took the memory that the ECO needed; ``make signoff`` alone had
kept within the machine's 48 GB up to then. Nothing else may run beside a detailed route or an ECO session of
this block.

Sign-off of vxc_tall
--------------------

.. code-block:: text

   PASS  lock, size, design, structure, crossings, bench, equiv, coverage, lvs, placement, grid, electrical,
         parasitics, slack, corners, gatesim, power, macros, exceptions, constrained, clocks, sdc, rtl, drc, ir,
         mutants, routing
   FAIL  goals        2 of 3 items passed: ir_drop_pct 2.1325 (at most 2)
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL vxc_tall (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The ``ir`` group passed (limit 2.4%); the power-window goal of 2.0% is what failed. ``--record`` wrote 20 rows for
``vxc_tall`` into runs/signoff.csv in the clone. They are not taken into the repository, since the run failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vxc_tall``, seventh run
   * - setup slack, SS ``func`` and ``shift``
     - +5.8 ps and +605.1 ps
   * - hold slack, FF ``func`` and ``shift``; SS
     - +8.3 ps and +8.3 ps; +25.7 ps
   * - worst ``lbl_*`` output, SS ``func``
     - +55.1 ps, ``u_core_reset.second_stage_reg`` to ``lbl_tvalid``
   * - clock insertion (scripts/clock_insertion.tcl, SS)
     - largest 333.3 ps, mean 300.2 ps over 6,314 sinks; the 13 SRAM clock pins up to 310.7 ps (limit 350 ps)
   * - die area (goal at most 45,600 um2), utilization after routing
     - 43,584.1 um2, 47.8%
   * - placed cells, SLVT
     - 54,662, 732 SLVT (1.3%)
   * - wire length, vias, router violations
     - 328,014 um, 549,879, 0
   * - power in the window, TT / SS / FF
     - 92.5 / 87.7 / 102.9 mW
   * - mutants caught, all and control; lane occupancy
     - 27 of 30 and 18 of 20, as in ``vxc``; 75.89%

Static drop at each corner
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Corner
     - VDD
     - VSS
   * - TT (0.70 V)
     - 1.404% (9.8 mV)
     - 1.758% (12.3 mV)
   * - SS (0.63 V), judged by sign-off
     - 1.689% (10.6 mV), at point-store bank 2
     - **2.133% (13.4 mV)**, at hash bank 0 (10.52, 147.79 um)
   * - FF (0.77 V)
     - 1.297% (10.0 mV)
     - 1.514% (11.7 mV)

The drop is largest at SS, the corner that signoff/vxc_tall.toml judges. VSS at SS misses the power window's
goal of 2.0% and the aim of 1.8%; every corner is within the limit of 2.4%. The placed estimate of
runs/vxc_tall_place.rst (uniform activity, another scale) read VSS 14% above that of ``vxc`` (6.17% against
5.40%), much as sign-off now reads it 13% above (2.13% against 1.89%), and that was not taken as a miss. The same
estimate on this run's placed database puts VDD above VSS (5.8% and 5.1%), so it does not rank the two rails
reliably.

Why VSS misses
~~~~~~~~~~~~~~

The worst VSS drop of each 25 x 43 um tile of the die, from sign-off's drop map at SS (mV; north at the top, west
at the left):

.. code-block:: text

   13.4  11.7   7.1   3.7   3.2   2.9   2.0   2.6   4.4   4.7
   12.7  11.3   7.6   3.6   4.6   4.3   3.6   3.8   5.6   5.6
   10.4  10.0   6.3   5.1   6.0   5.7   4.8   4.7   5.8   6.2
    7.7   8.3   6.2   6.9   8.0   7.3   5.7   5.9   7.1

The bump array is centred on the die, so the VSS columns lie at x = 77.3 and 177.3 um. The four hash banks at the
north-west draw 6 mW within 52 um of the west edge, and their ground current runs 67 um east to the first VSS
column, against 60 um in ``vxc`` (whose worst VSS point is the same bank, 1.886%). The east side, with the parent
array, stays at 7 mV or less.

Sign-off's own drop scripts (build/signoff/vxc_tall/ir/VDD.tcl and VSS.tcl, with this run's instance powers at SS)
were then run on copies of the final database whose grid was built again by flow/pdn.tcl with the bump array moved
west, the feed points taken from the rebuilt straps as the sources file is:

.. list-table::
   :header-rows: 1

   * - Bump array
     - Site A1 (um)
     - VDD at SS
     - VSS at SS
   * - centred (this run; the rebuilt grid gives sign-off's figures)
     - (27.305, 10.590)
     - 1.69%
     - 2.13%
   * - 7 um west
     - (20.305, 10.590)
     - 1.67%
     - 1.93%
   * - 10 um west
     - (17.305, 10.590)
     - 1.62%
     - 1.77%
   * - 12 um west
     - (15.305, 10.590)
     - 1.65%
     - 1.67%
   * - 13 um west
     - (14.305, 10.590)
     - 1.61%
     - 1.65%
   * - 15 um west
     - (12.305, 10.590)
     - 1.67%
     - 1.63%

The trials were run outside the flow and their scripts are not part of the project: a copy of flow/pdn.tcl that
reads the final database, removes the special wires of VDD and VSS and writes a copy, with flow/bumps.py's map
moved by the shift; then sign-off's two scripts with that copy and its feed points put in. The rebuilt grid with
the array centred gives sign-off's figures to the two decimals that the solver prints, so the trials differ from
the run in the bump array and the M9 strips under it alone. Cells, signal wires, M8 to M1 straps and instance
powers are the run's. The first trials went on placed copies with the flow's estimate (flow/ir.tcl, uniform
activity), which put VDD above VSS there, and were left for sign-off's scripts.

flow/bumps.py now puts the array of ``vxc_tall`` 13 um west of centre, site A1 at (14.305, 10.590) um, where
the larger of the two rails is least; ``vxc`` keeps its centred array. The first column then has eight M9 strips
from x 0.505 um, since the ninth would lie west of the die. signoff/vxc_tall_sources.toml is written again from
the floorplan of that commit and equals the trial's feed points. No full run has been made with it: the next
clean-checkout ``make signoff`` is to show the drop, the ``grid`` and ``drc`` groups over the moved strips, and
``vxc``.

Checks and paths
----------------

The project's checks on the same database:

.. code-block:: text

   scan_shift       pass   SCAN PASS: 6519 of 6519 scan flops on nine chains, shifted in simulation of the
                           final netlist
   reset            pass   RTL and netlist
   clock_insertion  pass   all sinks 6314, mean 300.2 ps, largest 333.3 ps, limit 350 ps; macros 13, largest
                           310.7 ps (u_point_store.g_bank[6])
   slvt             pass   732 of 54662 instances, 1.3% (limit 32%)
   floorplan        pass   core 250.290 x 166.860 um, 13 macros, parent array MX with its clock pin 2.076 um
                           above the core's south edge
   abstracts        pass   16 OpenROAD logs of build/vxc_tall, 13 of them read LEFs, every one the kit's
                           abstract of the parent array

Worst setup path, SS, ``func`` (sign-off's timing/func/SS/setup.rpt, group ``clk``; times in ns):

.. code-block:: text

   u_hasher.g_bank[0].u_bank.u_macro/clk        0.3053   clock through the hasher's gate and four delay cells
   .../u_macro/rd_out[63] (fakeram_256x64)      0.5451   read access 0.240
   _093676_/Y (OR4x1)                           0.6349
   _093677_/Y (NAND2x1)                         0.7056
   place2820/Y (BUFx3, fanout 19)               0.7726
   place2815/Y (BUFx5, fanout 61)               0.8836
   place2812/Y (BUFx3, fanout 43)               0.9908
   _094356_/Y (OA211x2)                         1.0996   u_scheduler.row_list[1]_reg/D
   required (capture clock 1.1463, uncertainty 0.025, setup 0.020)   1.1055
   slack                                        +0.0058

It is limited by the hash bank's read: 240 ps of access on the typical-only SRAM view with its 10% derate, then a
decode that fans out to about 120 of the scheduler's list registers through three placement buffers in series
(555 ps from the read data to the register, 285 ps of it in the three buffers). The hash bank's clock passes the hasher's clock gate and four delay
cells, which the tree put there to balance the gate against the registers.

Worst hold path, FF, ``func`` and ``shift`` alike (timing/func/FF/hold.rpt and timing/shift/FF/hold.rpt):

.. code-block:: text

   u_scheduler.radius_sq[25]_reg/CLK             0.1748   register tree, clkbuf_leaf_30
   u_scheduler.radius_sq[25]_reg/QN              0.2205
   u_lane_array.g_pair[1].g_member[0].u_lane.tree_rows[3][26]_reg/SI   0.2216
   capture clock 0.2076 (lane clock gate, clkbuf_leaf_0_lane_clk) + uncertainty 0.008 - CRPR 0.0063
     + hold 0.0039 = 0.2133
   slack                                         +0.0083

It is a scan shift hop with no cell between the two flops, from a register on the free clock to a lane register
behind the lane's clock gate, whose clock arrives 33 ps later. The ECO repairs hold with a 10 ps margin on the
routed wires and then routes every net again; its own extraction of the new route read +8.3 ps, as sign-off's
does, and +5.8 ps of setup.

Not run
-------

* ``vxc`` was not signed off (above): its ECO, final stage, sign-off, corner runs and checks, and the comparison
  of its figures with release 1.0.
* ``--release`` and ``make handoff`` of ``vxc_tall``: the release run cannot pass with the goal failed, and the
  hand-off's first step stops on a sign-off report that is not PASS.
* The layout picture doc/vxc_tall_layout.png is of this run's final ``vxc_tall`` database, fill left out.
