Sixth sign-off run
==================

``make signoff`` ran in a fresh clone of commit 594aa8e, with an empty build folder, an empty HOME and the
locked limits beside the clone. It rebuilt every stage from synthesis to GDS and the timing views, ran
``signoff run signoff/vxc.toml --record -j 12``, the power and drop groups at TT, SS and FF, and the project's
five checks. It was started at 13:04, the sign-off command gave its verdict at 16:11, and make exited with
status 0 at 16:28, after 12,223 s. Commit 594aa8e differs from the fifth run's commit 8e3d553 in the ECO stage
(commit 24e1233, which writes each pass's database before the extraction that checks it) and in documents.

Result: **SIGNOFF PASS**, 28 groups passed, the ``lock`` group among them, with the die-area goal judged. The
parent array is routed against the copy of its abstract with the signal pins on M5, and this stays a listed
miss (signoff/pending, row ``parent_pin_access``; runs/parent_access_trial.rst).

.. code-block:: text

   PASS  lock, size, structure, design, crossings, equiv, bench, coverage, grid, placement, lvs, electrical,
         parasitics, corners, slack, gatesim, macros, exceptions, constrained, clocks, sdc, power, rtl, drc,
         ir, routing, mutants, goals
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vxc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``N/A`` groups have nothing to judge: the configuration freezes nothing, ASAP7 has no antenna rules, no
view is rebuilt, no macro is a hardened block, no fault is listed, and ``record`` writes the figures without
comparing them. The ``drc`` group ran the deck on 85 of the die's 425 windows, as in every earlier run.

The ECO's patches
-----------------

The final DEF holds 92,976 patch rectangles in its NETS section, and ``routing`` no longer notes that no wire
has a patch. The ECO log shows the database written (15:39:23) before the extraction of the same pass started.
The routing, DRC and LVS failures of the fifth run are gone: ``routing`` 0 router violations, ``drc`` 3 of 3
items, ``lvs`` 7 of 7 items.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth run
     - Fifth run (stripped database)
   * - setup slack, ``func`` SS
     - +27.8 ps
     - +27.8 ps
   * - setup slack, ``shift`` SS
     - +636.1 ps
     - not read
   * - hold slack, FF, both modes
     - +8.9 ps
     - +8.9 ps
   * - hold slack, SS, both modes
     - +22.5 ps
     - not read
   * - power at SS in the window (judged)
     - 87.3 mW
     - 87.3 mW
   * - static drop at SS (judged), VDD and VSS
     - 1.957% (12.3 mV) and 1.886% (11.9 mV)
     - the same
   * - die area (goal at most 38,990 um2)
     - 38,989.8 um2
     - 38,989.8 um2
   * - placed cells, utilization
     - 54,384, 53.4%
     - 54,384, 53.4%
   * - wire length
     - 331,150 um
     - 331,115 um
   * - router violations counted by ``routing``
     - 0
     - 30,588
   * - mutants caught, all and control
     - 27 of 30 (90%), 18 of 20 (90%)
     - the same
   * - line and branch coverage
     - 99.8% and 99.8%
     - not read
   * - clock insertion (sign-off figure), skew
     - 265.5 ps, 53.9 ps
     - not read
   * - lane occupancy, dense tile (goal at least 70%)
     - 75.89%
     - 75.89%

The flow is deterministic on pinned thread counts: every stage up to the ECO's route gave the fifth run's
figures and violation counts, and the ECO's own log repeats them (below).

Static drop at each corner
--------------------------

The corner runs of ``make signoff`` (``signoff run --only power,ir -D power_corner=...`` into
build/signoff_corners) gave:

.. list-table::
   :header-rows: 1

   * - Corner
     - VDD
     - VSS
     - Power in the window
   * - TT (0.70 V)
     - 1.675% (11.7 mV)
     - 1.552% (10.9 mV)
     - 92.0 mW
   * - SS (0.63 V), judged by sign-off
     - 1.957% (12.3 mV)
     - 1.886% (11.9 mV)
     - 87.3 mW
   * - FF (0.77 V)
     - 1.538% (11.8 mV)
     - 1.332% (10.3 mV)
     - 102.1 mW

Every corner is within the 2.4% limit and the power window's 2.0% goal. VDD at SS keeps only 0.04% of
margin. The worst VDD point lies at the clock buffer of point-store bank 4 (157.41, 4.05 um), the worst VSS
point at hash bank 0 (10.52, 138.58 um). The SRAM power is the specification's estimate at every corner, so
every figure in this table is an estimate.

ECO and slew
------------

The ECO repairs slew on the extracted wires of each new layout and routes again until no pin is over the
limit, at most three passes. Detailed route of the placed layout: 13,630, 1,447, 662, 11 and 0 violations. The
shift session found hold at -2.6 ps on the extracted wires, 95 endpoints under its 10 ps margin, and inserted 40
hold buffers. The functional session sized 41, 5 and 3 drivers, inserted 2 hold buffers and routed all
54,894 nets again (13,398, 1,500, 755, 11 and 0 violations).

.. list-table::
   :header-rows: 1

   * - Extracted wires
     - Pins over 320 ps
     - Worst slew
     - Setup, hold (SS, FF; stage's own view)
   * - routed layout
     - 6
     - 335.7 ps
     - +25.4 ps, -1.0 ps
   * - after pass 1
     - 0
     - 283.1 ps at ``_088736_/B1``
     - +27.8 ps, +8.9 ps

One pass was enough. Sign-off's ``electrical`` group passed all 13 items on its own extraction.

The project's checks
--------------------

.. code-block:: text

   scan_shift       pass   SCAN PASS (build/signoff_checks/scan_shift.log)
   reset            pass   RTL and netlist
   clock_insertion  pass   all sinks 6314, mean 284.4 ps, largest 309.1 ps, limit 350 ps;
                           macros 13, mean 273.2 ps, largest 307.7 ps
   slvt             pass   695 of 54384 instances, 1.3% (limit 32%)
   floorplan        pass   core 236.358 x 157.680 um, 13 macros

Mutants
-------

27 of 30 mutants drawn over all modules and 18 of 20 in control logic were caught. The survivors are 0, 4, 14,
92 and 106, as in the fifth run; none changes a port (runs/mutant_survivors.rst). Mutant 14 is caught by
``make unit-clock-gates``, which sign-off does not count.

Records
-------

``--record`` wrote runs/signoff.csv in the clone, and the file is taken into the repository unchanged.
runs/runs.csv has the run's final row.

Not run
-------

* The ``--release`` run, ``make handoff`` and ``make parent-trial`` ran on this run's final database afterwards;
  runs/release_1_0.rst gives their results.
* CI was not run at commit 594aa8e by itself; the fifth run's record gives the last CI time.
