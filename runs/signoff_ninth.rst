Ninth sign-off run: both levels pass
====================================

``make signoff`` ran in a fresh clone of commit df01ba2, with an empty build folder, an empty HOME and the locked
limits beside the clone. It ran the shared synthesis once, then the flows of ``vxc`` and ``vxc_tall`` side by side,
each level in its own build folder, with the detailed routes and ECO sessions of the two levels taking turns on
``build/route.lock``. It was started at 17:05 and make exited with status 0 at 22:38, after 20,015 s.

Commit df01ba2 differs from commit 92d7570 of the eighth run (runs/signoff_eighth.rst) in one flow script,
flow/reset_tree.tcl, which puts three BUFx2 cells in front of the core reset synchronizer's first stage at
placement in ``vxc`` and none in ``vxc_tall``, and in documents. So ``vxc_tall`` is built by the flow of the
eighth run, and ``vxc`` is rebuilt in full with the one change.

Result:

* ``vxc_tall``: **SIGNOFF PASS**, 28 groups passed, none failed: the ``lock`` group, the die-area goal and the
  drop goal, and ``macros``, ``routing``, ``drc`` and ``lvs`` on the kit's abstracts of all 13 macros among them.
  Its project checks and its power and drop runs at TT, SS and FF passed. Every database that its flow saved is
  byte for byte that of the eighth run (below).
* ``vxc``: **SIGNOFF PASS**, 29 groups passed, none failed, ``record`` among them: it compared the 20 figures of
  release 1.0's rows in runs/signoff.csv and passed each within its tolerance. The hold path that failed in the
  eighth run, ``rst_n`` to ``u_core_reset.first_stage_reg/D`` in ``shift`` mode at FF, reads +40.4 ps (eighth
  run: -4.1 ps). Its project checks and its power and drop runs at TT, SS and FF passed.
* ``signoff run signoff/vxc_tall.toml --release -j 8 --out build/signoff_release_tall`` on the final database of
  ``vxc_tall``: **SIGNOFF PASS**, 29 groups passed, ``record`` among them, nothing named open
  and no group left out. Its report holds ``release`` true and nothing under ``not_run``; its ``record`` group
  compared 20 figures with the rows that the main run's ``--record`` had written in the same clone, and passed
  all 22 items. It took 2,597 s on 8 jobs (21:47 to 22:30), beside the sign-off of ``vxc``.
* ``make handoff LEVEL=vxc_tall`` built the hand-off folder of ``vxc_tall``, 45 files, from the signed-off
  database, with the manifest naming commit df01ba2 and a clean tree.

Both levels pass in one clean-checkout run of one commit, which is what release 1.1 rests on
(runs/release_1_1.rst).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``vxc``
     - ``vxc_tall``
   * - synthesis (shared), floorplan to the repaired tree, global route
     - 17:05 to 17:41
     - 17:05 to 17:42
   * - detailed route (8 threads, one level at a time)
     - 17:41 to 18:32, 0 violations
     - 18:32 to 19:29, 0 violations
   * - ECO, ``shift`` and ``func`` sessions (the second routes every net again)
     - 20:32 to 21:47: 92 hold buffers in the shift session; 2 in the functional session, 55,086 nets
       routed again, 0 violations
     - 19:29 to 20:32, as in the eighth run
   * - final, GDS, views, sign-off
     - 21:47 to 22:29; power and drop at TT, SS and FF and the project's checks to 22:38
     - 20:32 to 21:15; power and drop at TT, SS and FF and the project's checks to 21:35

As in the two runs before, the ``vxc`` ECO's waiting ``flock`` was held stopped outside the flow from 18:32 to
19:32, so that ``vxc_tall``'s routing and both of its ECO sessions took ``build/route.lock`` first. Each level
builds in its own folder, so the order changes no result. Beside ``make signoff``, ``make handoff LEVEL=vxc_tall``
ran from 21:35 to 21:43, during the last twelve minutes of the ``vxc`` ECO session, and the ``--release`` run of
``vxc_tall`` from 21:47, after that session had ended. The machine's memory in use, sampled each minute outside
the flow, peaked at 44.6 GB of 47 at 21:03, the ``vxc`` ECO's route and the ``routing``
group of ``vxc_tall``'s sign-off together (eighth run: 42.9 GB); it leaves little room beside those two.

vxc_tall: the eighth run's layout again
---------------------------------------

The placed, clock tree, repaired, routed, ECO and final databases of ``vxc_tall`` are byte for byte those of the
eighth run (sha256 compared; the final database is sha256 26761201...). The GDS differs in 156 records of its
12,591,761, all of them the date fields of the library and structure headers (BGNLIB, BGNSTR); every other record
is equal. So the sign-off, corner runs and project checks of ``vxc_tall`` read the figures of the eighth run, and
they did:

.. code-block:: text

   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
         macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
         constrained, exceptions, goals
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vxc_tall: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup  +3.3 ps SS func   u_hasher.g_bank[0].u_bank.u_macro/rd_out[63] to u_scheduler.row_list[1]_reg/D
   hold   +8.6 ps FF, both modes   u_scheduler.tile_points[7]_reg/QN to
          u_lane_array.g_pair[1].g_member[0].u_lane.axis[129]_reg/SI
   label output +56.7 ps SS (lbl_tvalid); drop SS VDD 1.649%, VSS 1.613% (TT 1.37/1.33, FF 1.23/1.16)
   power 92.5 / 87.7 / 102.9 mW at TT / SS / FF; 54,662 placed cells; wire 328,030 um; 549,142 vias; 0 router
   violations; die 43,584.1 um2 (goal at most 45,600)

   scan_shift pass (6519 of 6519 flops); reset pass; clock_insertion pass (6314 sinks, mean 301.0 ps, largest
   332.4 ps); slvt pass (732 of 54662, 1.3%); floorplan pass (core 250.290 x 166.860 um); abstracts pass
   (15 logs, 13 read LEFs, each the kit's abstract of the parent array)

``--record`` wrote the 20 rows of ``vxc_tall`` into runs/signoff.csv in the clone, equal to those that the eighth
run wrote, so the file in the clone is unchanged from the commit. The worst setup and hold paths of ``vxc_tall``
and what limits them are excerpted in runs/signoff_eighth.rst; they are the same paths at the same slack.

Sign-off of vxc
---------------

.. code-block:: text

   PASS  lock, size, structure, design, crossings, equiv, bench, placement, coverage, electrical, parasitics,
         corners, slack, lvs, grid, power, macros, gatesim, constrained, clocks, exceptions, sdc, drc, rtl, ir,
         mutants, routing, goals, record
   N/A   rebuilt, frozen, antenna, levels, faults
   SIGNOFF PASS vxc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vxc``, ninth run
     - eighth run
     - release 1.0 (sixth run)
   * - setup slack, SS ``func`` and ``shift``
     - +25.5 ps and +632.6 ps
     - +30.5 ps and +633.4 ps
     - +27.8 ps and +636.1 ps
   * - hold slack, FF ``func`` and ``shift``
     - +8.3 ps and +8.3 ps
     - +9.2 ps and -4.1 ps
     - +8.9 ps and +8.9 ps
   * - hold slack of ``rst_n`` to the reset synchronizer's first stage, FF ``shift``
     - +40.4 ps
     - -4.1 ps
     - 
   * - worst ``lbl_*`` output, SS
     - +55.6 ps (``lbl_tvalid``)
     - 
     - 
   * - static drop at SS, VDD and VSS (judged)
     - 1.957% and 1.886%
     - 1.957% and 1.886%
     - 1.96% and 1.89%
   * - power in the window, SS
     - 87.28 mW
     - 87.28 mW
     - 87.27 mW
   * - cell area, placed cells, utilization after routing
     - 7,976.8 um2, 54,581, 53.5%
     - 7,976.3 um2, 54,575, 53.5%
     - 7,949.4 um2, 54,384, 53.4%
   * - wire length, vias, router violations
     - 333,311 um, 551,562, 0
     - 333,322 um, 0
     - 331,150 um, 0

The ``record`` group passed all 22 items: setup +25.5 against +27.8 ps and hold +8.3 against +8.9 ps, each
within 17.8 ps (2% of the period); cell area 7,976.8 against 7,949.4 um2 within 159; wire length 333,311 against
331,150 um within 6,620; power 87.278 against 87.267 mW within 1.75; the others equal. So ``vxc``, rebuilt in
full after every change to the shared scripts since release 1.0, stays within the record's 2% of release 1.0 in
every recorded figure, and signs off. Its rows in runs/signoff.csv stay those of release 1.0, since this run
compared with them and did not write them.

The project's checks of ``vxc`` on the same database passed: scan shift (6519 of 6519 flops on nine chains),
reset (RTL and netlist), clock insertion (6,314 sinks, mean 285.0 ps, largest 308.6 ps; the 13 SRAM clock pins
263.2 to 306.9 ps), SLVT (696 of 54,581, 1.3%), floorplan (core 236.358 x 157.680 um).Its power and drop runs passed at each corner: drop VDD and VSS at TT
1.68% and 1.55%, SS 1.96% and 1.89%, FF 1.54% and 1.33%; power 92.0 / 87.3 / 102.2 mW at TT / SS / FF.

Worst setup path of ``vxc``, SS ``func`` (sign-off's timing/func/SS/setup.rpt; times in ns):

.. code-block:: text

   u_scheduler.next_count[0]_reg/CLK             0.2846   the register of mean clock arrival
   input external delay                          0.3550   the point input's budget of 355 ps
   pt_tvalid (in)                                0.6412
   input4539/Y (BUFx2, port buffer)              0.6920
   _088161_/Y (NAND2x1)                          0.7823
   _088162_/Y (OR3x2, fanout 23)                 0.8766
   place2516/Y (BUFx2, fanout 22)                0.9689
   _088399_/Y (NAND2x1)                          0.9968
   _088400_/Y (OA211x2)                          1.0433
   hold5079/Y (BUFx2, ECO hold buffer)           1.0745   u_point_in.skid_point[15]_reg/D
   required (capture clock 1.1432, uncertainty 0.025, setup 0.018)   1.1001
   slack                                        +0.0255

It is an input path: ``pt_tvalid`` arrives 355 ps after the clock of the register of mean arrival, the point
input's budget, and the skid buffer's load enable built from it fans out to the skid register's bits through an
OR3 and a placement buffer (fanout 23 and 22). The last cell is an ECO hold buffer (31 ps), which the scan hop into
the same register needs at FF. What limits the path is the input budget and the enable's fanout: the logic takes
433 ps of the 459 ps that the budget leaves. Release 1.0's smallest port setup slack was +29.7 ps on the same ``pt_*`` inputs.

Worst hold path of ``vxc``, FF, ``func`` and ``shift`` alike:

.. code-block:: text

   u_hasher.store_word[1]_reg/CLK                0.1712   hasher clock gate and its three delay cells
   u_hasher.store_word[1]_reg/QN                 0.2013
   hold4960/Y (BUFx2, ECO hold buffer)           0.2184
   _055193_/Y (INVx4), place3295/Y (BUFx2)       0.2480
   u_point_store.g_bank[3].u_bank.u_macro/wd_in[1]   0.2510
   required (bank clock 0.1868, uncertainty 0.008, CRPR 0.0022, SRAM hold 0.050)   0.2426
   slack                                        +0.0083

It is the write data of a point-store bank: the SRAM view asks 50 ps of hold, and the ECO put one hold buffer in
front of the write bus's inverter to keep the 10 ps margin of its own extraction, which sign-off reads as +8.3 ps.

The reset synchronizer's first stage
------------------------------------

In ``shift`` mode the SDC times ``rst_n`` for hold from the register of mean clock arrival, and the first stage of
the core reset synchronizer takes its clock about 30 ps after it. In the eighth run the path came out at -4.1 ps
after the ECO's functional session routed every net again. flow/reset_tree.tcl now puts three BUFx2 cells in
front of the first stage's D pin at placement, on nets kept from repair. In this run the ECO's shift session found 92 hold
misses on the routed wires and buffered them; its log, which names only the five worst endpoints, does not name
this path and was not searched further. Sign-off reads the path at +40.4 ps at FF ``shift`` (the first stage to the second stage: +15.2 ps). In ``func`` mode the path
has no hold check and a bound of one core period, which it meets by 686 ps at SS.

Not run
-------

* A layout picture of this run: ``vxc_tall``'s final database is the eighth run's, whose picture is
  doc/vxc_tall_layout.png; ``vxc``'s picture stays that of release 1.0.
* ``--release`` and ``make handoff`` of ``vxc``: release 1.1 hands off ``vxc_tall``; ``vxc`` is not ready for
  hand-off (parent array pin access).
* The DRC deck ran on 94 of the 468 windows of ``vxc_tall`` and 85 of 425 of ``vxc``, as sign-off draws them;
  the rest were not checked. ASAP7 has no LVS deck: LVS traced the GDS's metal and vias to the cells' pins.
