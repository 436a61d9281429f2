Release 1.2
===========

Release 1.2 of Thalassa-VXC is commit 1e4f296, level ``vxc_tall``: the RTL of the load-rate change (the 10-bit
home slot, the eight-entry write queue with a drain per bank, the forward compares at the issue and the
scheduler's row buffer loaded on every walk read; doc/spec.rst, Voxels and hashing and Load rate) in the
derivative's outline, where the parent array stands and every macro is read on the kit's own abstract. It rests
on the eleventh sign-off run (runs/signoff_eleventh.rst): ``make signoff`` in a fresh clone of that commit, with
an empty build folder, an empty HOME and the locked limits beside the clone, started at 12:12. Every figure below
comes from that clone's build folder. The commits after 1e4f296 change documents and run records only.

Release 1.2 is made for ``vxc_tall`` alone. ``vxc`` has no sign-off on this RTL: in the same run its ECO's first
pass left 49 pins over the slew limit on nets whose drivers have no larger drive, its second pass was still
routing when the run was stopped, and releases 1.0 (commit 594aa8e) and 1.1 (commit df01ba2) stand for it
(Not run, below). ``vxc_tall`` still starts below the requirements' outline (signoff/pending,
``outline_vxc_tall``), and the load rate stays at 0.50 point per cycle when every slot write of a tile lands in
one hash bank (signoff/pending, ``load_rate``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, ``vxc_tall``: ``signoff run signoff/vxc_tall.toml --record -j 12``
     - **SIGNOFF PASS**, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - ``signoff run signoff/vxc_tall.toml --release -j 8 --out build/signoff_release_tall``, on the same final
       database, started at 17:35 beside the ``vxc`` ECO
     - **SIGNOFF PASS**, 29 passed, ``record`` among them; not applicable: frozen, antenna, rebuilt, levels,
       faults
   * - ``make signoff``'s corner runs of ``vxc_tall``, ``--only power,ir`` at TT, SS and FF
     - PARTIAL (groups left out by ``--only``); power and ir passed at each corner
   * - ``make signoff``, ``vxc``
     - no verdict: stopped in its ECO's second pass (runs/signoff_eleventh.rst)

The ``--release`` run named no item as open and left no group out (its report: ``release`` true, nothing under
``not_run``). It ran every group of the main run, and ``record`` as well, which compared the figures with the rows
that the main run's ``--record`` had written into runs/signoff.csv in the same clone and passed all 22 items;
those rows equal the tenth run's, so the file is unchanged. It took 2,714 s on 8 jobs, from 17:35 to 18:21,
beside the ``vxc`` ECO and the hand-off, most of it in ``routing`` (2,640 s) and ``drc`` (2,567 s), side by
side. Its mutants read as the main run's: 27 of 30 caught, 1 proved equivalent, and 19 of 20 in control logic.

The two project rows of signoff/pending that name ``vxc_tall``, ``load_rate`` (now the one-bank case alone) and
``outline_vxc_tall``, name no check of the command, so no verdict judges them; both stay open in this release.

The project's checks
--------------------

Run by ``make signoff`` on the final database of ``vxc_tall``:

.. code-block:: text

   scan_shift       pass   SCAN PASS: 6944 of 6944 scan flops on the chains (scripts/scan_shift_sim.py)
   reset            pass   RTL and netlist
   clock_insertion  pass   all sinks 6739, mean 292.3 ps, largest 319.8 ps, limit 350 ps; the 13 SRAM clock
                           pins at most 295.8 ps, the parent array's 269.5 ps
   slvt             pass   875 of 58485 instances, 1.5% (limit 32%)
   floorplan        pass   core 250.290 x 166.860 um, 13 macros, parent array MX, its clock pin 2.076 um above
                           the core's south edge
   abstracts        pass   15 OpenROAD logs of build/vxc_tall, 13 of them read LEFs, every one the kit's
                           abstract of the parent array

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``vxc_tall``)
     - Release 1.1 (``vxc_tall``)
   * - setup slack, SS ``func`` and ``shift``
     - +23.9 ps and +669.7 ps
     - +3.3 ps and +605.6 ps
   * - hold slack, FF ``func`` and ``shift``
     - +5.0 ps and +5.0 ps
     - +8.6 ps and +8.6 ps
   * - worst output, SS
     - +70.6 ps (``pt_tready``, from the core reset's second stage)
     - +56.7 ps (``lbl_tvalid``)
   * - clock insertion of ``clk``, SS
     - 319.8 ps largest, 292.3 ps mean
     - 332.4 ps largest, 301.0 ps mean
   * - static drop, VDD and VSS, TT / SS / FF
     - 1.38% and 1.31% / 1.66% and 1.59% / 1.22% and 1.13%
     - 1.37% and 1.33% / 1.65% and 1.61% / 1.23% and 1.16%
   * - power in the window, TT / SS / FF
     - 91.8 / 87.2 / 101.9 mW
     - 92.5 / 87.7 / 102.9 mW
   * - die area, utilization after routing
     - 43,584.1 um2 (goal at most 45,600), 49.1%; 48.4% at the floorplan stage (requirements: 53%)
     - 43,584.1 um2, 47.8%; 47.3% at the start
   * - placed cells, SLVT
     - 58,485, 1.5%
     - 54,662, 1.3%
   * - wire length, vias, router violations
     - 368,350 um, 598,325, 0
     - 328,030 um, 0 violations
   * - mutants caught, all and control; lane occupancy
     - 27 of 30 (1 proved equivalent) and 19 of 20; 75.77% (goal at least 70%)
     - 27 of 30 and 18 of 20; 75.89%
   * - load rate: ``random_01``, ``load_scatter``, ``load_one_bank``
     - 0.817 (goal 0.776), 1.0 (goal 0.95), 0.513 (bound 0.50, open)
     - 0.70, 1.0, 0.50 points per cycle

Power in the window fell by 0.5 mW at SS although the hasher grew by about 3,900 cells: the queue's entry fields
sit behind a clock gate that is open only in the load phase, and the scheduler's list registers no longer take
their enable from the hash banks' read data.

Hand-off
--------

``make handoff LEVEL=vxc_tall`` ran in the clone from 17:56 to 18:05, after the sign-off and corner runs of
``vxc_tall`` and beside its ``--release`` run and the ``vxc`` ECO, and wrote 45 files into build/handoff/vxc_tall
in 548 s (inputs 5 s, views 45 s, SPEF 75 s, timing 348 s, drop 59 s, the rest under 4 s each). Its first step
checked that the database and GDS are the ones that the sign-off report was made on, and that the report says
PASS. The manifest gives commit 1e4f296, a clean tree, and the database's checksum (sha256 90e76cdb...), the
database of the tenth run as well. None of the files is committed.

.. code-block:: text

   gds/vxc.gds                                       125,985,314 bytes
   netlist/vxc.v, netlist/vxc_pg.v                   final netlist without and with supply pins
   lef/vxc.lef                                       abstract with pins, obstructions, VDD and VSS on M9
   lib/vxc_ss.lib, lib/vxc_ff.lib                    timing models, one session a corner, func mode
   spef/vxc_ss.spef, spef/vxc_ff.spef                one extraction (the kit has one RC model)
   sdc/vxc_func.sdc, sdc/vxc_shift.sdc               and each resolved by OpenROAD (*_resolved.sdc)
   pins/, bumps/, grid/, power/, timing/, ir/, logs/ as in release 1.1
   MANIFEST.txt                                      every file, its checksum, step and log, and the commit

The folder has the same files as that of release 1.1. The scripts that make the outline, pins, bumps and grid
(flow/floorplan.tcl, flow/bumps.py, flow/pdn.tcl) and the SDC are unchanged since commit df01ba2, so the block's
boundary is that of release 1.1 (bump site A1 at (14.305, 10.590) um); the two folders were not compared file
by file, since that of release 1.1 is not kept. doc/integration.rst
(Derivative vxc_tall) carries this run's figures.

Not run
-------

* CI was not run in this clone. The landing CI of commit 1e4f296 passed in 1,651 s.
* ``vxc``: no ECO result, final database or sign-off on this RTL. Its first ECO pass read setup +4.2 ps, hold
  +8.4 ps and 49 pins over the 320 ps slew limit (worst 350.5 ps) on the new route, on nets whose BUFx24 drivers,
  sized up on the old wires in that pass, have no larger drive; its second pass split two nets and routed all
  nets again, and the run was stopped there so that this release could land within the session
  (runs/signoff_eleventh.rst). The drop of ``vxc`` at SS against the power window's 2.0% is therefore not
  measured on this RTL.
* The DRC deck ran on the windows that sign-off draws, not on the whole die.
* ASAP7 has no LVS deck: LVS traced the GDS's metal and vias to the cells' pins and extracted no device.
* Timing at TT, and timing models of the ``shift`` mode, were not made for the hand-off.
* The SRAM timing views are typical only and their power is the specification's estimate, so paths through the
  SRAMs and every power and drop figure are estimates; the SS and FF parasitics come from the kit's single RC
  model.
