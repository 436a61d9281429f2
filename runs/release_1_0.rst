Release 1.0
===========

Release 1.0 of Thalassa-VXC is commit 594aa8e. It rests on the sixth sign-off run (runs/signoff_sixth.rst):
``make signoff`` in a fresh clone of that commit, with an empty build folder, an empty HOME and the locked limits
beside the clone, started at 13:04 and ended at 16:28. Every figure below comes from that clone's build folder.
The commits after 594aa8e change documents and run records only.

**The block is not ready for hand-off.** The layout connects to the parent array's pins on M5 of a changed
abstract, and every verdict below judged it against that copy; on the kit's abstract the connection fails
(``make parent-trial``, below). The load rate misses one point per cycle when every slot write of a tile falls
in one hash bank. Both stand in signoff/pending.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``: ``signoff run signoff/vxc.toml --record -j 12``
     - **SIGNOFF PASS**, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - ``signoff run signoff/vxc.toml --release -j 3 --out build/signoff_release``, on the same final database,
       started at 15:44 beside the rest of ``make signoff``
     - **SIGNOFF PASS**, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``make signoff``'s corner runs, ``--only power,ir`` at TT, SS and FF
     - PARTIAL (groups left out by ``--only``); power and ir passed at each corner

The ``--release`` run named no item as open and left no group out (its report: ``release`` true, nothing
under ``not_run``). It ran every group of the main run, and ``record`` as well, which compared 22 figures with
runs/signoff.csv and passed all of them within its tolerances. That file was the one that the main run's
``--record`` had written in the same clone 57 minutes before, so the comparison is of this run with the sixth
run itself; the file is taken into the repository unchanged with this record. The release run took 5,020 s on 3
jobs beside the rest of ``make signoff``, most of it in ``drc`` (4,774 s).

The two items of signoff/pending, ``load_rate`` and ``parent_pin_access``, are the project's own rows: their keys
name no check of the command, so neither verdict judges them. Both stay open in this release, and the block is
not ready for hand-off while the second stands.

The project's checks
--------------------

Run by ``make signoff`` on the same database:

.. code-block:: text

   scan_shift       pass   SCAN PASS: 6519 of 6519 scan flops on nine chains, shifted in simulation
                           of the final netlist (scripts/scan_shift_sim.py)
   reset            pass   RTL and netlist
   clock_insertion  pass   all sinks 6314, mean 284.4 ps, largest 309.1 ps, limit 350 ps
   slvt             pass   695 of 54384 instances, 1.3% (limit 32%)
   floorplan        pass   core 236.358 x 157.680 um, 13 macros

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
   * - setup slack, SS ``func`` and ``shift``
     - +27.8 ps and +636.1 ps
   * - hold slack, FF ``func`` and ``shift``
     - +8.9 ps and +8.9 ps
   * - smallest port slack, setup and hold
     - +29.7 ps (``pt_*`` inputs, SS) and +11.4 ps (``pt_*`` inputs, FF)
   * - clock insertion of ``clk``, SS and FF (hand-off timing)
     - 309.1 ps and 213.0 ps
   * - static drop, VDD and VSS, TT / SS / FF
     - 1.68% and 1.55% / 1.96% and 1.89% / 1.54% and 1.33%
   * - power in the window, TT / SS / FF
     - 92.0 / 87.3 / 102.1 mW
   * - die area, utilization
     - 38,989.8 um2 (goal at most 38,990), 53.4%
   * - placed cells
     - 54,384
   * - router violations
     - 0
   * - mutants caught, all and control
     - 27 of 30 and 18 of 20
   * - lane occupancy, dense tile
     - 75.89% (goal at least 70%)
   * - load rate: random, scattered, one bank
     - 0.70, 1.0, 0.50 points per cycle (open)

Hand-off
--------

``make handoff`` ran in the clone after ``make signoff`` and wrote 45 files into build/handoff in 395 s (inputs
3 s, views 27 s, SPEF 50 s, timing 260 s, drop 51 s, the rest under 2 s each). Its first step checked that the
database and GDS are the ones that the sign-off report was made on, and that the report says PASS. The manifest
gives commit 594aa8e and the database's checksum, and notes the tree as not clean with one path changed:
runs/signoff.csv, which ``--record`` wrote during the run and which is taken into the repository with this
record. None of the files is committed.

.. code-block:: text

   gds/vxc.gds                                       109,865,100 bytes
   netlist/vxc.v, netlist/vxc_pg.v                   final netlist without and with supply pins
   lef/vxc.lef                                       abstract with pins, obstructions, VDD and VSS on M9
   lib/vxc_ss.lib, lib/vxc_ff.lib                    timing models, one session a corner, func mode
   spef/vxc_ss.spef, spef/vxc_ff.spef                one extraction (the kit has one RC model)
   sdc/vxc_func.sdc, sdc/vxc_shift.sdc               and each resolved by OpenROAD (*_resolved.sdc)
   pins/vxc_pins.csv, vxc_pins_by_edge.txt, vxc_outline.csv
   bumps/vxc_bumps.csv, bumps/bump_array.txt         15 sites, origin of the 50 um array at (20.339, 31.000) um
   grid/grid.txt, grid/shapes.csv, grid/vias.csv     the grid as built
   power/workload.txt                                the workload and its power window
   timing/ss_func.rpt, ss_shift.rpt, ff_func.rpt, ff_shift.rpt, summary.txt
   ir/TT.txt, ir/SS.txt, ir/FF.txt, ir/summary.txt   drop of VDD and VSS with maps
   logs/ (15 files)                                  each step's log and the step table
   MANIFEST.txt                                      every file, its checksum, step and log, and the commit

The pins and outline equal those of the fourth sign-off run's hand-off, file for file. doc/integration.rst
carries this run's figures.

Parent array on the kit's abstract
----------------------------------

``make parent-trial`` ran in the clone after ``make signoff`` and took 42 minutes (16:37 to 17:19), its two
sign-off runs side by side on 4 jobs each. It puts the release database back on the kit's abstract of ``fakeram7_2048x39``, drops a
V4 via onto each of the 89 wired M4 pins (three pins are spare read bits without wires), and runs
``signoff run --only macros,routing,lvs,drc`` with the kit's abstract named under ``[[macro]]``.

.. list-table::
   :header-rows: 1

   * - Check
     - Kit's VIA45 centred on each pin
     - Own via below the macro edge
   * - ``macros``, ``lvs``, ``drc``
     - pass (11 of 11, 7 of 7, 3 of 3)
     - pass (11 of 11, 7 of 7, 3 of 3)
   * - ``routing``, shorts into the macro's M4 obstruction
     - 178
     - 267
   * - ``routing``, other M4 rules
     - 89 minimum area, 68 spacing and 23 corner spacing to the macro's supply pins, 1 end-of-line keep-out
     - 267 rectangle-only, 68 spacing, 18 enclosure, 1 end-of-line keep-out
   * - verdict
     - SIGNOFF FAIL (routing)
     - SIGNOFF FAIL (routing)

The centred via gives the same counts as on the fourth run's layout. The via below the edge is now judged by
sign-off itself; on the fourth layout only the router's checker over the edge strip had judged it. Every
failure lies between the via's M4 and the macro's abstract, so the connection to the kit's pins still waits on
the condition on the memory in doc/integration.rst (Parent array pin access).

Not run
-------

* CI was not run on commit 594aa8e alone. ``.ci/run`` on commit f195618 (594aa8e with this record and the
  sixth run's record), in a fresh clone with an empty HOME and nothing else running, gave 6 passed and 0 failed
  in 1,951 s: unit benches 306 s and sign-off groups 853 s beside the place step's 1,660 s, then the flow's
  checks 185 s, ``--early`` 100 s and the floorplan check 5 s. That is over the requirements' aim of 20
  minutes.
* The DRC deck ran on 85 of the die's 425 windows, as sign-off draws them; the rest were not checked.
* ASAP7 has no LVS deck: LVS traced the GDS's metal and vias to the cells' pins and extracted no device.
* Timing at TT, and timing models of the ``shift`` mode, were not made.
