Eighth sign-off run: both levels
================================

``make signoff`` ran in a fresh clone of commit 92d7570, with an empty build folder, an empty HOME and the locked
limits beside the clone. It ran the shared synthesis once, then the flows of ``vxc`` and ``vxc_tall`` side by side,
each level in its own build folder, with the detailed routes and ECO sessions of the two levels taking turns on
``build/route.lock``. It was started at 10:00 and make exited with status 2 at 16:15, after 22,535 s.

Commit 92d7570 differs from commit b2c0d1f of the seventh run (runs/signoff_seventh.rst) in flow/bumps.py, which
puts the bump array of ``vxc_tall`` 13 um west of centre, in signoff/vxc_tall_sources.toml, written again from
that floorplan, and in documents. The bump map of ``vxc`` is unchanged. From release 1.0 (594aa8e) it differs in
the shared scripts that the seventh run's record lists: the core reset's fanout built as a balanced tree at
placement, ``repair_clock_nets`` in the tree stage, and the level variable.

Result:

* ``vxc_tall``: **SIGNOFF PASS**, 28 groups passed, none failed: the ``lock`` group, the die-area goal and the
  drop goal, and ``macros``, ``routing``, ``drc`` and ``lvs`` on the kit's abstracts of all 13 macros among them.
  The project's six checks passed on the same database, and the power and drop runs at TT, SS and FF passed.
* ``vxc``: **SIGNOFF FAIL** on one item of ``slack``: hold in ``shift`` mode at FF, ``rst_n`` to
  ``u_core_reset.first_stage_reg/D``, -4.1 ps; 1 of 13,912 endpoints. The other 28 groups passed, ``record``
  among them: it compared 20 figures of ``vxc`` with those of release 1.0 in runs/signoff.csv and found each
  within its tolerance of 2% (below).
* ``signoff run signoff/vxc_tall.toml --release`` on the final database of ``vxc_tall``: **SIGNOFF PASS**, 29 groups
  passed, ``record`` among them, nothing named open and no group left out.
* ``make handoff LEVEL=vxc_tall`` built the hand-off folder of ``vxc_tall``, 45 files, from the signed-off
  database (below).

Release 1.1 is not made. It asks for SIGNOFF PASS of both levels from one clean-checkout run, and ``vxc`` failed
in this one. ``vxc_tall`` at commit 92d7570 is signed off by the command and handed off, and it is the level that
chip integration is to take, but it is not a release until a clean-checkout run of one commit passes both.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``vxc``
     - ``vxc_tall``
   * - synthesis (shared)
     - 10:00 to 10:05
     - 
   * - floorplan to the repaired tree
     - 10:05 to 10:40
     - 10:05 to 10:41
   * - global route
     - to 10:46
     - to 10:47
   * - detailed route (8 threads, one level at a time)
     - 10:47 to 11:54, 0 violations
     - 11:54 to 12:52, 0 violations
   * - ECO, ``shift`` session
     - 14:02 to 14:06, 33 hold buffers
     - 12:52 to 12:55, 82 hold buffers
   * - ECO, ``func`` session (routes every net again)
     - 14:06 to 15:17: 2 hold buffers, 55,114 nets routed again, 0 violations
     - 12:55 to 14:02: 13 hold buffers, 55,133 nets routed again, 0 violations
   * - final, GDS, views, sign-off
     - 15:17 to 15:42; power and drop at TT, SS and FF and the project's checks to 16:15
     - 14:02 to 14:55; power and drop at TT, SS and FF and the project's checks to 15:08

As in the seventh run, the ``vxc`` ECO's waiting ``flock`` was held stopped outside the flow from 11:54 to
12:55, so that ``vxc_tall``'s routing and both of its ECO sessions took ``build/route.lock`` first. Each level
builds in its own folder, so the order changes no result. Nothing was run beside ``make signoff`` while a
detailed route or an ECO session ran, except ``make handoff`` of ``vxc_tall`` from 15:08 (below), during the last nine
minutes of the ``vxc`` ECO; the machine's memory in use, sampled each minute outside the flow, peaked at 42.9 GB
at 14:32, the ``vxc`` ECO's route and the ``routing`` group of ``vxc_tall``'s sign-off together.

Sign-off of vxc_tall
--------------------

.. code-block:: text

   PASS  lock, design, size, structure, crossings, equiv, bench, coverage, lvs, placement, grid, electrical,
         parasitics, slack, corners, power, macros, gatesim, rtl, constrained, clocks, exceptions, sdc, ir, drc,
         mutants, routing, goals
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vxc_tall: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``goals``: ``bench_lane_busy_pct`` 75.89 (at least 70), ``die_area_um2`` 43,584 (at most 45,600),
``ir_drop_pct`` 1.6486 (at most 2). ``--record`` wrote 20 rows for ``vxc_tall`` into runs/signoff.csv in the
clone; they are taken into the repository unchanged with this record. ``record`` is not applicable in a run that
writes it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vxc_tall``, eighth run
     - seventh run (array centred)
   * - setup slack, SS ``func`` and ``shift``
     - +3.3 ps and +605.6 ps
     - +5.8 ps and +605.1 ps
   * - hold slack, FF ``func`` and ``shift``; SS
     - +8.6 ps and +8.6 ps; +26.4 ps
     - +8.3 ps and +8.3 ps; +25.7 ps
   * - worst ``lbl_*`` output, SS ``func``
     - +56.7 ps, ``u_core_reset.second_stage_reg`` to ``lbl_tvalid``
     - +55.1 ps
   * - clock insertion (scripts/clock_insertion.tcl, SS)
     - largest 332.4 ps, mean 301.0 ps over 6,314 sinks; the 13 SRAM clock pins 279.1 to 311.6 ps
     - largest 333.3 ps, mean 300.2 ps; SRAM clock pins up to 310.7 ps
   * - die area (goal at most 45,600 um2), utilization after routing
     - 43,584.1 um2, 47.8%
     - the same
   * - placed cells, SLVT
     - 54,662, 732 (1.3%)
     - 54,662, 732 (1.3%)
   * - wire length, vias, router violations
     - 328,030 um, 549,142, 0
     - 328,014 um, 549,879, 0
   * - power in the window, TT / SS / FF
     - 92.5 / 87.7 / 102.9 mW
     - 92.5 / 87.7 / 102.9 mW
   * - mutants caught, all and control; lane occupancy
     - 27 of 30 and 18 of 20; 75.89%
     - the same

Static drop at each corner
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Corner
     - VDD
     - VSS
     - seventh run, VDD and VSS
   * - TT (0.70 V)
     - 1.369% (9.6 mV), at point-store bank 5
     - 1.326% (9.3 mV), at hash bank 0
     - 1.404% and 1.758%
   * - SS (0.63 V), judged by sign-off
     - **1.649% (10.4 mV)**, at point-store bank 5 (168.03, 23.06 um)
     - 1.613% (10.2 mV), at hash bank 0 (10.52, 147.79 um)
     - 1.689% and 2.133%
   * - FF (0.77 V)
     - 1.235% (9.5 mV), at the clock buffer of point-store bank 5
     - 1.157% (8.9 mV), at the clock buffer of point-store bank 3
     - 1.297% and 1.514%

The drop is largest at SS, the corner that signoff/vxc_tall.toml judges, and there VDD is now the larger rail.
Both rails are under the aim of 1.8%, 10% under the power window's goal of 2.0%, at every corner. The bump trial
of the seventh run's record read VDD 1.61% and VSS 1.65% at SS on that run's database with this array; this
run, with its own route and ECO over the moved M9 strips, reads 1.65% and 1.61%. The worst VSS point is still
hash bank 0 by the north-west corner, 3.2 mV (0.52 points) lower than in the seventh run.

Checks and paths
----------------

The project's checks on the same database:

.. code-block:: text

   scan_shift       pass   SCAN PASS: 6519 of 6519 scan flops on nine chains, shifted in simulation of the
                           final netlist
   reset            pass   RTL and netlist
   clock_insertion  pass   all sinks 6314, mean 301.0 ps, largest 332.4 ps, limit 350 ps; macros 13, mean
                           293.6 ps, largest 311.6 ps (u_point_store.g_bank[6])
   slvt             pass   732 of 54662 instances, 1.3% (limit 32%)
   floorplan        pass   core 250.290 x 166.860 um, 13 macros, parent array MX with its clock pin 2.076 um
                           above the core's south edge
   abstracts        pass   15 OpenROAD logs of build/vxc_tall, 13 of them read LEFs, every one the kit's
                           abstract of the parent array

Worst setup path, SS, ``func`` (sign-off's timing/func/SS/setup.rpt, group ``clk``; times in ns):

.. code-block:: text

   u_hasher.g_bank[0].u_bank.u_macro/clk        0.3056   clock through the hasher's gate and four delay cells
   .../u_macro/rd_out[63] (fakeram_256x64)      0.5454   read access 0.240
   _093676_/Y (OR4x1)                           0.6355
   _093677_/Y (NAND2x1)                         0.7062
   place2820/Y (BUFx3, fanout 19)               0.7734
   place2815/Y (BUFx5, fanout 61)               0.8850
   place2812/Y (BUFx3, fanout 43)               0.9943
   _094356_/Y (OA211x2)                         1.1024   u_scheduler.row_list[1]_reg/D
   required (capture clock 1.1467, uncertainty 0.025, CRPR 0.0043, setup 0.020)   1.1058
   slack                                        +0.0033

It is the seventh run's path, 2.5 ps shorter in margin. It is limited by the hash bank's read: 240 ps of access
on the typical-only SRAM view, then a decode that fans out to about 120 of the scheduler's list registers through
three placement buffers in series (557 ps from the read data to the register, 287 ps of it in the three
buffers). The bank's clock passes the hasher's clock gate and four delay cells, which the tree put there to
balance the gate against the registers. The margin is thin; the ECO's own extraction read +3.3 ps as well.

Worst hold path, FF, ``func`` and ``shift`` alike (timing/func/FF/hold.rpt and timing/shift/FF/hold.rpt):

.. code-block:: text

   u_scheduler.tile_points[7]_reg/CLK            0.1746   register tree, clkbuf_leaf_33
   u_scheduler.tile_points[7]_reg/QN             0.2027
   hold5463/Y (BUFx2, ECO hold buffer)           0.2170
   u_lane_array.g_pair[1].g_member[0].u_lane.axis[129]_reg/SI   0.2171
   capture clock 0.2018 (lane clock gate, clkbuf_leaf_4_lane_clk) + uncertainty 0.008 - CRPR 0.0063
     + hold 0.0050 = 0.2085
   slack                                         +0.0086

It is a scan shift hop from a register on the free clock to a lane register behind the lane's clock gate, whose
clock arrives 27 ps later; the ECO put one hold buffer in it. The ECO repairs hold to a 10 ps margin on its own
extraction of the routed wires and then routes every net again, after which its extraction read +8.6 ps, as
sign-off's does.

Sign-off of vxc
---------------

.. code-block:: text

   PASS  lock, size, structure, design, crossings, equiv, bench, coverage, placement, lvs, electrical,
         parasitics, corners, grid, power, macros, gatesim, rtl, constrained, clocks, exceptions, sdc, ir, drc,
         mutants, routing, goals, record
   FAIL  slack        35 of 36 items passed
         fail hold/shift/FF: -0.004148 ns (at least 0), rst_n to u_core_reset.first_stage_reg/D; 1 of 13912
         endpoints miss, by 0.004148 ns in all
   N/A   frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL vxc (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt,
   levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vxc``, eighth run
     - release 1.0 (sixth run)
   * - setup slack, SS ``func`` and ``shift``
     - +30.5 ps and +633.4 ps
     - +27.8 ps and +636.1 ps
   * - hold slack, FF ``func`` and ``shift``
     - +9.2 ps and **-4.1 ps**
     - +8.9 ps and +8.9 ps
   * - hold slack, TT ``shift``
     - +4.0 ps, the same path
     - 
   * - static drop at SS, VDD and VSS
     - 1.957% and 1.886%
     - 1.96% and 1.89%
   * - power in the window, SS
     - 87.28 mW
     - 87.27 mW
   * - cell area, placed cells, utilization after routing
     - 7,976.3 um2, 54,575, 53.5%
     - 7,949.4 um2, 54,384, 53.4%
   * - wire length, router violations
     - 333,322 um, 0
     - 331,150 um, 0

The ``record`` group compared the 20 figures of release 1.0's rows and passed each (cell area 7,976.3 against
7,949.4 um2 within 159, wire length 333,322 against 331,150 um within 6,620, power 87.279 against 87.267 mW
within 1.75; setup slack +30.5 against +27.8 ps and hold slack -4.1 against +8.9 ps, each within 17.8 ps,
2% of the period; the others equal). So the rebuild of ``vxc`` after the shared changes stays within the
record's 2% of release 1.0 in every recorded figure; the hold figure, within it, is the miss below.

The project's checks and corner runs of ``vxc`` on the same database all passed: scan shift (6519 of 6519 flops),
reset (RTL and netlist), clock insertion (6,314 sinks, mean 284.2 ps, largest 307.6 ps; the 13 SRAM clock pins
at most 306.1 ps), SLVT (697 of 54,575, 1.3%), floorplan (core 236.358 x 157.680 um); drop VDD and VSS at TT
1.68% and 1.55%, SS 1.96% and 1.89%, FF 1.54% and 1.33%; power 92.0 / 87.3 / 102.2 mW at TT / SS / FF.

The one miss, FF ``shift`` (sign-off's timing/shift/FF/hold.rpt; times in ns):

.. code-block:: text

   launch: the register of mean clock arrival, u_union_find.write_word[16]_reg/CLK   0.1684
   input external delay                          0.0000   (shift mode: at least 0 after that register's clock)
   rst_n (in)                                    0.1689
   hold5920/Y (BUFx2, the shift session's hold buffer)   0.1807
   input4575/Y (BUFx2, port buffer)              0.2019
   u_core_reset.first_stage_reg/D                0.2103
   capture clock 0.1990 (register tree, clkbuf_leaf_188) + uncertainty 0.008 + hold 0.0074 = 0.2144
   slack                                        -0.0041

In ``shift`` mode the SDC times ``rst_n`` for hold from the register whose clock arrives at the mean of the
core's clock tree, and the first stage of the reset synchronizer, by the ``rst_n`` pin on the south edge, takes
its clock 31 ps after it. (In ``func`` mode the path has no hold check and a bound of one core period.) The ECO's
shift session read -3.6 ps on this path on the routed wires, added one hold buffer and left it at +10.0 ps, the
margin that it keeps; the functional session then routed every net again, the clock nets among them, and on the
new wires the path read -4.1 ps. The move of 14 ps is more than the 10 ps margin, which was set when OpenROAD
and sign-off read this path 3 ps apart on one layout (runs/signoff_third.rst); the move between two routes
of the layout is larger. A margin of 15 ps in the shift session would have put hold buffers on 1,087 endpoints
of the third layout, against 95 at 10 ps (the same record), so the margin is left as it is and this one path
gets its delay where it starts. ``vxc_tall``'s path of the same kind passed.

Fix, for the next run: flow/reset_tree.tcl puts three BUFx2 cells in front of the first stage's D pin at
placement, on nets kept from repair, so that the path starts with about three buffers' delay of hold margin
(about 35 ps at FF) before any ECO, in both levels. The path's only other check is the one-period bound of
``func`` mode, which it meets by far. The repair stage of ``vxc_tall`` already reads the path at -51 ps on placement estimates and buffers it to its 10 ps margin, so there the three buffers would only
stand in for the repair's; ``vxc_tall`` gets none, and its flow is the signed-off one unchanged. A placement of
``vxc_tall`` with three buffers, made to see this, read the path at -15.9 ps before repair, against -50.8 ps
without, so the three buffers give about 35 ps on placement estimates. At the commit that adds them, the placed
database of ``vxc_tall`` is byte for byte that of this run, and on the placed ``vxc`` the CI's checks,
``signoff run --early`` and the floorplan check pass. Its repair stage, run with the buffers, lists no hold miss on the path, as before (the slack is not printed there). No routed run has been made with them.

Release run and hand-off of vxc_tall
------------------------------------

``signoff run signoff/vxc_tall.toml --release -j 8 --out build/signoff_release_tall`` ran in the clone on the
same final database, started at 15:17 after the ``vxc`` ECO had ended, beside the sign-off of ``vxc``.
It gave **SIGNOFF PASS**, 29 groups passed, not applicable: frozen, antenna, rebuilt, levels, faults. Its report
holds ``release`` true and nothing under ``not_run``. Its ``record`` group compared 20 figures with the rows that
the main run's ``--record`` had written in the same clone two hours before and passed all 22 items, so it compares
this run with itself; those rows are taken into runs/signoff.csv unchanged with this record. It took 3,008 s on 8
jobs, most of it in ``routing`` (2,994 s) and ``drc`` (2,615 s), side by side.

``make handoff LEVEL=vxc_tall`` ran in the clone at 15:08, after the sign-off and corner runs of ``vxc_tall``
and beside the last minutes of the ``vxc`` ECO session, and wrote 45 files into build/handoff/vxc_tall in 363 s
(inputs 2 s, views 26 s, SPEF 54 s, timing 226 s, drop 46 s, the rest under 2 s each). Its first step checked
that the database and GDS are the ones that the sign-off report was made on, and that the report says PASS. The
manifest gives commit 92d7570 and the database's checksum (sha256 26761201...), and notes the tree as not clean
with one path changed: runs/signoff.csv, which ``--record`` wrote during the run and which is taken into the
repository with this record. None of the files is committed.

.. code-block:: text

   gds/vxc.gds                                       121,641,078 bytes
   netlist/vxc.v, netlist/vxc_pg.v                   final netlist without and with supply pins
   lef/vxc.lef                                       abstract with pins, obstructions, VDD and VSS on M9
   lib/vxc_ss.lib, lib/vxc_ff.lib                    timing models, one session a corner, func mode
   spef/vxc_ss.spef, spef/vxc_ff.spef                one extraction (the kit has one RC model)
   sdc/vxc_func.sdc, sdc/vxc_shift.sdc               and each resolved by OpenROAD (*_resolved.sdc)
   pins/vxc_pins.csv, vxc_pins_by_edge.txt, vxc_outline.csv
   bumps/vxc_bumps.csv, bumps/bump_array.txt         20 sites, 12 VDD and 8 VSS, site A1 at (14.305, 10.590) um
   grid/grid.txt, grid/shapes.csv, grid/vias.csv     the grid as built
   power/workload.txt                                the workload and its power window
   timing/ss_func.rpt, ss_shift.rpt, ff_func.rpt, ff_shift.rpt, summary.txt
   ir/TT.txt, ir/SS.txt, ir/FF.txt, ir/summary.txt   drop of VDD and VSS with maps
   logs/ (15 files)                                  each step's log and the step table
   MANIFEST.txt                                      every file, its checksum, step and log, and the commit

The folder has the same files as that of release 1.0. Its top cell and files keep the name ``vxc``, which the
manifest notes, so the folder must not be mixed with that of another level. doc/integration.rst (Derivative
vxc_tall) carries this run's figures.

Not run
-------

* ``--release`` and ``make handoff`` of ``vxc``: its sign-off failed.
* A routed run with the reset synchronizer's delay buffers; the next clean-checkout ``make signoff`` is to show
  them.
* The DRC deck ran on 94 of the 468 windows of ``vxc_tall`` and 85 of 425 of ``vxc``, as sign-off draws them;
  the rest were not checked. ASAP7 has no LVS deck: LVS traced the GDS's metal and vias to the cells' pins.
