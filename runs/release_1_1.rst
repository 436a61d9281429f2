Release 1.1
===========

Release 1.1 of Thalassa-VXC is commit df01ba2, level ``vxc_tall``: the same design in a taller outline of the
same 3:2 shape, in which the parent array stands and every macro is read on the kit's own abstract
(doc/spec.rst, Derivative vxc_tall). It rests on the ninth sign-off run (runs/signoff_ninth.rst): ``make
signoff`` in a fresh clone of that commit, with an empty build folder, an empty HOME and the locked limits beside
the clone, started at 17:05 and ended at 22:38 (20,015 s, make status 0). Both levels passed in that run. Every figure below comes from
that clone's build folder. The commits after df01ba2 change documents and run records only.

``vxc_tall`` is the level that chip integration takes: its layout connects to every macro on the kit's abstract
and places no condition on the memory. It does not meet the requirements' outline: it starts at 47.3%
utilization against 53%, because the smallest 3:2 core that holds the standing parent array is set by the
array's height (signoff/pending, ``outline_vxc_tall``). The load rate stays open at both levels.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, ``vxc_tall``: ``signoff run signoff/vxc_tall.toml --record -j 12``
     - **SIGNOFF PASS**, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - ``make signoff``, ``vxc``: ``signoff run signoff/vxc.toml -j 12``, its ``record`` group comparing with
       the rows of release 1.0
     - **SIGNOFF PASS**, 29 passed, ``record`` among them; not applicable: frozen, antenna, rebuilt, levels,
       faults
   * - ``signoff run signoff/vxc_tall.toml --release -j 8 --out build/signoff_release_tall``, on the same final
       database, started at 21:47 beside the rest of ``make signoff``
     - **SIGNOFF PASS**, 29 passed, ``record`` among them; not applicable: frozen, antenna, rebuilt, levels,
       faults
   * - ``make signoff``'s corner runs of ``vxc_tall``, ``--only power,ir`` at TT, SS and FF
     - PARTIAL (groups left out by ``--only``); power and ir passed at each corner

The ``--release`` run named no item as open and left no group out (its report: ``release`` true, nothing under
``not_run``). It ran every group of the main run, and ``record`` as well, which compared 20 figures with the rows
that the main run's ``--record`` had written into runs/signoff.csv in the same clone and passed all 22 items; those
rows equal the eighth run's, so the file is unchanged. It took 2,597 s on 8 jobs, from 21:47 to 22:30, beside the
sign-off of ``vxc``, most of it in ``routing`` (2,585 s) and ``drc`` (2,338 s), side by side.

``vxc`` passed in the same run with its ``record`` group comparing all 20 recorded figures with release 1.0 and
finding each within 2% (runs/signoff_ninth.rst), so release 1.0 stays buildable from this commit.

The two project rows of signoff/pending that name ``vxc_tall``, ``load_rate`` (both levels) and
``outline_vxc_tall``, name no check of the command, so no verdict judges them; both stay open in this release.
``parent_pin_access`` names ``vxc`` alone.

The project's checks
--------------------

Run by ``make signoff`` on the final database of ``vxc_tall``:

.. code-block:: text

   scan_shift       pass   SCAN PASS: 6519 of 6519 scan flops on nine chains, shifted in simulation of the
                           final netlist (scripts/scan_shift_sim.py)
   reset            pass   RTL and netlist
   clock_insertion  pass   all sinks 6314, mean 301.0 ps, largest 332.4 ps, limit 350 ps; the 13 SRAM clock
                           pins, the parent array's among them, at most 311.6 ps
   slvt             pass   732 of 54662 instances, 1.3% (limit 32%)
   floorplan        pass   core 250.290 x 166.860 um, 13 macros, parent array MX, its clock pin 2.076 um above
                           the core's south edge
   abstracts        pass   15 OpenROAD logs of build/vxc_tall, 13 of them read LEFs, every one the kit's
                           abstract of the parent array

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``vxc_tall``)
     - Release 1.0 (``vxc``)
   * - setup slack, SS ``func`` and ``shift``
     - +3.3 ps and +605.6 ps
     - +27.8 ps and +636.1 ps
   * - hold slack, FF ``func`` and ``shift``
     - +8.6 ps and +8.6 ps
     - +8.9 ps and +8.9 ps
   * - worst label output, SS
     - +56.7 ps (``lbl_tvalid``)
     - not in its record; +55.6 ps (``lbl_tvalid``) in the ninth run
   * - clock insertion of ``clk``, SS
     - 332.4 ps largest, 301.0 ps mean
     - 309.1 ps largest, 284.4 ps mean
   * - static drop, VDD and VSS, TT / SS / FF
     - 1.37% and 1.33% / 1.65% and 1.61% / 1.23% and 1.16%
     - 1.68% and 1.55% / 1.96% and 1.89% / 1.54% and 1.33%
   * - power in the window, TT / SS / FF
     - 92.5 / 87.7 / 102.9 mW
     - 92.0 / 87.3 / 102.1 mW
   * - die area, utilization after routing
     - 43,584.1 um2 (goal at most 45,600), 47.8%; 47.3% at the start (requirements: 53%)
     - 38,989.8 um2, 53.4%
   * - placed cells, SLVT
     - 54,662, 1.3%
     - 54,384, 1.3%
   * - wire length, router violations
     - 328,030 um, 0
     - 331,150 um, 0
   * - mutants caught, all and control; lane occupancy
     - 27 of 30 and 18 of 20; 75.89% (goal at least 70%)
     - the same
   * - load rate: random, scattered, one bank
     - 0.70, 1.0, 0.50 points per cycle (open)
     - the same

Hand-off
--------

``make handoff LEVEL=vxc_tall`` ran in the clone from 21:35 to 21:43, after the sign-off and corner runs of
``vxc_tall`` and beside the last minutes of the ``vxc`` ECO session, and wrote 45 files into
build/handoff/vxc_tall in 448 s (inputs 2 s, views 33 s, SPEF 67 s, timing 295 s, drop 40 s, the rest under 2 s
each). Its first step checked that the database and GDS are the ones that the sign-off report was made on, and
that the report says PASS. The manifest gives commit df01ba2, a clean tree, and the database's checksum (sha256
26761201...), the same database as in the eighth run's hand-off. None of the files is committed.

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

* CI was not run in this clone. The landing CI of commit df01ba2 passed in 1,513 s (both levels placed side by
  side, ``signoff run --early`` and the floorplan check on each).
* The DRC deck ran on 94 of the die's 468 windows of ``vxc_tall`` (85 of 425 of ``vxc``), as sign-off draws
  them; the rest were not checked.
* ASAP7 has no LVS deck: LVS traced the GDS's metal and vias to the cells' pins and extracted no device.
* Timing at TT, and timing models of the ``shift`` mode, were not made for the hand-off.
* The SRAM timing views are typical only and their power is the specification's estimate, so paths through the
  SRAMs and every power and drop figure are estimates; the SS and FF parasitics come from the kit's single RC
  model.
* ``--release`` and ``make handoff`` of ``vxc``: release 1.1 hands off ``vxc_tall``, and ``vxc`` is not ready for
  hand-off while the parent array's pin access stands in signoff/pending.
* No layout picture was drawn from this run. The final database of ``vxc_tall`` is byte for byte the eighth
  run's, and doc/vxc_tall_layout.png was drawn from that database.

