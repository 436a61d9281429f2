Release 1.3
===========

Release 1.3 of Thalassa-VXC is commit caee60a, level ``vxc_tall``: the RTL of release 1.2 with the status
handshake of the crossing between ``clk`` and ``ring_clk`` mended (rtl/vxc_ring_cdc.sv: the status holding
register is not reset and is loaded only when a request is raised, and after a core reset the first status
request waits 31 ``clk`` cycles; doc/spec.rst, Resets), in the derivative's outline, where the parent array
stands and every macro is read on the kit's own abstract. The flow is that of release 1.2. It rests on the
twelfth sign-off run (runs/signoff_twelfth.rst): ``make signoff`` in a fresh clone of that commit, with an empty
build folder, an empty HOME and the locked limits beside the clone, started at 02:46. Every figure below comes
from that clone's build folder. The commits after caee60a change documents and run records only.

In the RTL of release 1.2 a core reset during a status round cleared the status holding register while the ring
side's synchronizer still held the request from before the reset, so the ring copies of the status read zeros
for up to five ring cycles, and the ring side's acknowledge of that old request could complete the core's first
new request, after which the handshake ran one request out of step. On that RTL the top-level
``test=status_reset`` failed 28 of its 112 reset offsets, and the monitor of ``make unit-ring`` failed in every
class that it checks (the holding register's stability, the capture's credit, a stale acknowledge, the counts
and a late sample); on the RTL of release 1.3 both pass (commit 26022ed, which added them).

The mend was laid out anew from synthesis; no ECO script or metal patch was written for it. Ports, pins,
outline, bumps, grid and constraints are those of release 1.2. Chip integration gains one condition:
``ring_clk`` must run from the assertion of ``rst_n`` until 31 cycles of ``clk`` after its release, with a
period of more than four and at most ten ``clk`` periods (doc/integration.rst, Clocks and resets).

Release 1.3 is made for ``vxc_tall`` alone. ``vxc`` was held at its detailed route while ``vxc_tall`` signed
off, that route was ended for lack of memory beside the ``--release`` run, and ``vxc`` was then resumed in the
same clone and signed off on this RTL (runs/signoff_twelfth.rst); it had no ``--release`` run and stays not
ready for hand-off (parent array pin access). ``vxc_tall`` still starts below the requirements' outline
(signoff/pending, ``outline_vxc_tall``), and the load rate stays at 0.50 point per cycle when every slot write of
a tile lands in one hash bank (signoff/pending, ``load_rate``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, ``vxc_tall``: ``signoff run signoff/vxc_tall.toml --record -j 12``
     - **SIGNOFF PASS**, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - ``signoff run signoff/vxc_tall.toml --release -j 8 --out build/signoff_release_tall``, on the same final
       database, started at 05:32 beside ``vxc``'s detailed route
     - **SIGNOFF PASS**, 29 passed, ``record`` among them; not applicable: frozen, antenna, rebuilt, levels,
       faults
   * - ``make signoff``'s corner runs of ``vxc_tall``, ``--only power,ir`` at TT, SS and FF
     - PARTIAL (groups left out by ``--only``); power and ir passed at each corner
   * - ``make signoff``, ``vxc``: ended at its detailed route for lack of memory; resumed with ``make LEVEL=vxc
       signoff-level`` in the same clone, ``signoff run signoff/vxc.toml --record -j 12``
     - **SIGNOFF PASS**, 28 passed (runs/signoff_twelfth.rst); no ``--release`` run

The ``--release`` run named no item as open and left no group out (its report: ``release`` true, nothing under
``not_run``). It ran every group of the main run, and ``record`` as well, which compared the figures with the rows
that the main run's ``--record`` had written into runs/signoff.csv in the same clone and passed all 22 items.
It took 1,658 s on 8 jobs, from 05:32 to 06:00, beside ``vxc``'s detailed route until that was ended at 05:54
(runs/signoff_twelfth.rst), most of it in ``routing`` (1,646 s) and ``drc`` (1,434 s), side by side. Its mutants
read as the main run's: 27 of 30 caught, 1 proved equivalent, and 19 of 20 in control logic, with the survivors
0, 4, 15 and 92 (runs/mutant_survivors.rst).

The two project rows of signoff/pending that name ``vxc_tall``, ``load_rate`` (the one-bank case) and
``outline_vxc_tall``, name no check of the command, so no verdict judges them; both stay open in this release.

The project's checks
--------------------

Run by ``make signoff`` on the final database of ``vxc_tall``:

.. code-block:: text

   scan_shift       pass   SCAN PASS: 6949 of 6949 scan flops on the chains (scripts/scan_shift_sim.py)
   reset            pass   RTL and netlist (scripts/reset_sim.py)
   clock_insertion  pass   all sinks 6744, mean 296.8 ps, largest 317.4 ps, limit 350 ps; the 13 SRAM clock
                           pins 270.2 to 291.1 ps
   slvt             pass   949 of 58594 instances, 1.6% (limit 32%)
   floorplan        pass   core 250.290 x 166.860 um, 13 macros, parent array MX, its clock pin 2.076 um above
                           the core's south edge
   abstracts        pass   15 OpenROAD logs of build/vxc_tall, 13 of them read LEFs, every one the kit's
                           abstract of the parent array

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``vxc_tall``)
     - Release 1.2 (``vxc_tall``)
   * - setup slack, SS ``func`` and ``shift``
     - +14.3 ps and +674.6 ps
     - +23.9 ps and +669.7 ps
   * - hold slack, FF ``func`` and ``shift``
     - +9.4 ps and +9.4 ps
     - +5.0 ps and +5.0 ps
   * - worst output, SS
     - +55.8 ps (``lbl_tvalid``, from the core reset's second stage)
     - +70.6 ps (``pt_tready``, from the core reset's second stage)
   * - clock insertion of ``clk``, SS
     - 317.4 ps largest, 296.8 ps mean
     - 319.8 ps largest, 292.3 ps mean
   * - static drop, VDD and VSS, TT / SS / FF
     - 1.38% and 1.31% / 1.66% and 1.59% / 1.21% and 1.12%
     - 1.38% and 1.31% / 1.66% and 1.59% / 1.22% and 1.13%
   * - power in the window, TT / SS / FF
     - 91.8 / 87.2 / 101.9 mW
     - 91.8 / 87.2 / 101.9 mW
   * - die area, utilization after routing
     - 43,584.1 um2 (goal at most 45,600), 49.1%; 48.4% at the floorplan stage (requirements: 53%)
     - 43,584.1 um2, 49.1%; 48.4% at the floorplan stage
   * - placed cells, SLVT
     - 58,594, 1.6%
     - 58,485, 1.5%
   * - wire length, vias, router violations
     - 367,628 um, 599,778, 0
     - 368,350 um, 598,325, 0
   * - mutants caught, all and control; lane occupancy
     - 27 of 30 (1 proved equivalent) and 19 of 20; 75.77% (goal at least 70%)
     - the same
   * - load rate: ``random_01``, ``load_scatter``, ``load_one_bank``
     - 0.817 (goal 0.776), 1.0 (goal 0.95), 0.513 (bound 0.50, open)
     - the same

The setup path of release 1.3 is not that of release 1.2: the new layout from synthesis on places the hasher
differently, and the thinnest path is now the write queue's drain into hash bank 0's write data, 9.6 ps thinner
than release 1.2's (runs/signoff_twelfth.rst has the path).

Hand-off
--------

``make handoff LEVEL=vxc_tall`` ran in the clone from 06:00 to 06:05, after the ``--release`` run, and wrote 45
files into build/handoff/vxc_tall in 304 s (views 23 s, SPEF 58 s, timing 187 s, drop 30 s, the rest under
2 s each). Its first step checked that the database and GDS are the ones that the sign-off report was made on,
and that the report says PASS. The manifest gives commit caee60a, a clean tree, and the database's checksum
(sha256 beba1921...). Before it ran, the two files that the run itself had written into the clone's tree, the
``--record`` rows of runs/signoff.csv and the picture of ``make picture``, were copied out for the record and
set back to the commit's content, so that the tree was clean. None of the hand-off files is committed.

.. code-block:: text

   gds/vxc.gds                                       126,203,376 bytes
   netlist/vxc.v, netlist/vxc_pg.v                   final netlist without and with supply pins
   lef/vxc.lef                                       abstract with pins, obstructions, VDD and VSS on M9
   lib/vxc_ss.lib, lib/vxc_ff.lib                    timing models, one session a corner, func mode
   spef/vxc_ss.spef, spef/vxc_ff.spef                one extraction (the kit has one RC model)
   sdc/vxc_func.sdc, sdc/vxc_shift.sdc               and each resolved by OpenROAD (*_resolved.sdc)
   pins/, bumps/, grid/, power/, timing/, ir/, logs/ as in release 1.2
   MANIFEST.txt                                      every file, its checksum, step and log, and the commit

The folder has the same files as that of release 1.2. The scripts that make the outline, pins, bumps and grid
(flow/floorplan.tcl, flow/bumps.py, flow/pdn.tcl) and the SDC are unchanged since commit df01ba2, so the
block's boundary is that of releases 1.1 and 1.2 (bump site A1 at (14.305, 10.590) um); the folders were not
compared file by file, since that of release 1.2 is not kept. doc/integration.rst (Derivative vxc_tall)
carries this run's figures.

Not run
-------

* CI was not run in this clone. ``.ci/run`` in a second fresh clone of caee60a passed in 1,676 s
  (runs/signoff_twelfth.rst).
* ``vxc``: no ``--release`` run and no hand-off (runs/signoff_twelfth.rst).
* The DRC deck ran on the 94 windows that sign-off draws, not on the whole die.
* ASAP7 has no LVS deck: LVS traced the GDS's metal and vias to the cells' pins and extracted no device.
* Timing at TT, and timing models of the ``shift`` mode, were not made for the hand-off.
* Timing is signed off at 888 ps on ``clk`` and 5 ns on ``ring_clk`` only; the other periods of the interface
  description's range, and the status holdoff's condition on their ratio, rest on the specification's argument
  and on zero-delay simulation.
* The SRAM timing views are typical only and their power is the specification's estimate, so paths through the
  SRAMs and every power and drop figure are estimates; the SS and FF parasitics come from the kit's single RC
  model.
