Eleventh sign-off run: the release 1.2 run
==========================================

``make signoff`` ran in a fresh clone of commit 1e4f296 with an empty build folder, an empty HOME and the locked
limits beside the clone, from 12:12 until it was stopped at 18:21 (22,149 s; make status 143, from the stop). Commit 1e4f296 has the RTL of commit
ba6c1dd and the flow of commit 0daefa0 (the repair on global-route parasitics and the ECO's load split); the
commits after it change documents and run records only. Every figure below comes from that clone's build folder.

Result: ``vxc_tall`` repeated the tenth run byte for byte and gave SIGNOFF PASS; ``signoff run --release`` passed on
its final database and ``make handoff`` built its folder, so release 1.2 is made for ``vxc_tall``
(runs/release_1_2.rst). ``vxc`` has no verdict: its ECO's first pass left 49 pins over the slew limit on the new
route, and its second pass was still routing when the run was stopped.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``vxc``
     - ``vxc_tall``
   * - synthesis (shared)
     - 12:12 to 12:15
     - the same
   * - floorplan, placement, scan, clock tree, repair
     - 12:15 to 12:49; placed database byte for byte that of the ba6c1dd run and of the tenth run (sha256)
     - 12:15 to 12:50; the same
   * - global route with repair on its parasitics
     - to 12:56: +11.8 ps after the repair (TNS 0), hold +10.0 ps
     - to 13:00: +11.1 ps after the repair (TNS 0), hold +10.1 ps
   * - detailed route (8 threads, one level at a time)
     - 12:56 to 14:01, 0 violations, 364,744 um; routed database byte for byte the tenth run's
     - 14:01 to 15:17, 0 violations, 368,276 um; routed database byte for byte the tenth run's
   * - ECO, ``shift`` and functional sessions
     - ``shift`` 16:29 to 16:33; functional from 16:33, first pass to about 17:57, second pass stopped in its route
       (below)
     - 15:17 to 16:29, one pass (below)
   * - final, GDS, views
     - not reached
     - 16:31 to 16:37; final database byte for byte the tenth run's (sha256 90e76cdb...)
   * - ``signoff run --record -j 12``
     - not reached
     - 16:37 to 17:28, SIGNOFF PASS
   * - corner runs (``--only power,ir`` at TT, SS and FF) and the project's checks
     - not reached
     - 17:28 to 17:35, all passed

The two levels' waits for ``build/route.lock`` were ordered from outside the flow: the ``flock`` of the ``vxc``
ECO was held stopped from 14:01 to 15:20, so that ``vxc_tall`` routed and took its ECO first and its sign-off,
``--release`` run and hand-off could run beside the ``vxc`` ECO. This changes the order of the waits and no
input of any stage.

vxc_tall
--------

Every stage repeated the tenth run (runs/signoff_tenth.rst), whose stages up to the repaired tree had been restored
from an earlier run: the placed, routed and final databases are byte for byte the same. The global-route
database alone differs in its bytes from the tenth run's, while its log matches line for line but for run times,
and the detailed route made from it is the same. The ECO's ``shift``
session read hold +0.5 ps on the routed wires and added 67 hold buffers; the functional session read setup
+19.8 ps, hold -20.5 ps and 50 pins over the slew limit, sized 28 drivers in three rounds, moved the 50 slow loads
of net2780 (whose BUFx24 at SLVT has no larger drive) to one BUFx12f, repaired hold with 17 buffers and routed
all 58,872 nets again, and on that route's extraction read

.. code-block:: text

   slew violations 0, capacitance violations 0, setup slack 23.9 ps, hold slack 5.0 ps
   worst slack 253.4 ps at _065490_/A2, limit 320.0 ps, 0 pins over

``signoff run signoff/vxc_tall.toml --record -j 12``:

.. code-block:: text

   PASS  lock, size, design, structure, crossings, equiv, bench, coverage, lvs, grid, placement, macros, power,
         gatesim, parasitics, electrical, slack, corners, rtl, drc, ir, constrained, clocks, exceptions, sdc,
         mutants, routing, goals
   N/A   rebuilt, frozen, antenna, levels, faults, record
   SIGNOFF PASS vxc_tall: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup  +23.9 ps SS func   u_hasher.g_bank[2].u_bank.u_macro/rd_out[27] to u_hasher.commit_base[10]_reg/D
   hold   +5.0 ps FF, func and shift   pt_tdata[30] (input port) to u_point_in.skid_point[30]_reg/D
   output +70.6 ps SS (pt_tready, from the core reset's second stage); shift setup +669.7 ps
   power in the window at SS 87.16 mW; static drop at SS 1.66% (VDD), 1.59% (VSS)
   58,485 placed cells, 49.1% utilization, wire 368,350 um, 598,325 vias, 0 router and DRC violations
   load rate random_01 0.817, load_scatter 1.0, one bank 0.513; lane occupancy 75.77%
   mutants 27 of 30 caught and 1 proved equivalent (90%, at least 85), 19 of 20 in control logic (95%)

The survivors are mutants 0 (``config_accept`` stuck at 1), 4 and 15 and, in control logic, 92, each argued in
runs/mutant_survivors.rst. The tenth run, on the same final database, set mutant 0 aside by the command's rule
and redrew it, and read 28 of 30 (93.3%); this run kept it as a survivor and read 27 of 30, the count of release 1.1's record (runs/release_1_1.rst).

The ``--record`` wrote the same 20 rows of ``vxc_tall`` into runs/signoff.csv as the tenth run, so that file
is unchanged by it. The routing group took 2,364 s, the longest.

Corner runs, ``signoff run signoff/vxc_tall.toml --only power,ir -D power_corner=C -j 4`` (PARTIAL, since
``--only`` leaves the other groups out; power and ir passed at each):

.. code-block:: text

   corner  power in the window  drop VDD (limit 2.4%)  drop VSS
   TT      91.79 mW             1.38%                  1.31%
   SS      87.16 mW             1.66%                  1.59%
   FF      101.90 mW            1.22%                  1.13%

The largest drop at every corner is under the aim of 1.8% of the derivative (release 1.1: 1.65% and 1.61% at
SS). The worst VDD point at TT and SS is point-store bank 5's macro, the worst VSS point hash bank 0's macro.

The project's checks on the same database:

.. code-block:: text

   scan_shift       pass   SCAN PASS: 6944 of 6944 scan flops on the chains, held against the scan stage's list
   reset            pass   RTL and netlist
   clock_insertion  pass   all sinks 6739, mean 292.3 ps, largest 319.8 ps, limit 350 ps; the 13 SRAM clock
                           pins at most 295.8 ps (point-store bank 6), the parent array's 269.5 ps
   slvt             pass   875 of 58485 instances, 1.5% (limit 32%)
   floorplan        pass   core 250.290 x 166.860 um, 13 macros, 48.2% at the floorplan stage, parent array MX
   abstracts        pass   15 OpenROAD logs, 13 of them read LEFs, every one the kit's abstract

Beside the run, on the same final database: ``signoff run signoff/vxc_tall.toml --release -j 8 --out
build/signoff_release_tall`` from 17:35 to 18:21, SIGNOFF PASS, 29 groups passed, ``record`` 22 of 22, nothing
named open; ``make handoff LEVEL=vxc_tall`` from 17:56 to 18:05, 45 files (runs/release_1_2.rst). The layout
picture doc/vxc_tall_layout.png was drawn from this final database.

vxc
---

The ECO's ``shift`` session read hold -6.7 ps on the routed wires and added 43 hold buffers (16:29 to 16:33). The
functional session took the lock at 16:33 and read, on the routed wires:

.. code-block:: text

   slew violations 55, capacitance violations 0, setup slack 4.4 ps, hold slack -8.2 ps
   44 nets over 70% of the slew limit

Its first pass sized 44, 9 and 7 drivers in three rounds. Six placement buffers went from BUFx10 to BUFx12, BUFx24 and
BUFx24 at SLVT over the three rounds, and place2716 from a BUFx24 to SLVT in the first, after which none of them
has a larger drive. After the rounds, on the same old wires, only net3383 had loads over the limit, and its 10 slow loads
moved to a BUFx12f at (16.92, 53.49) um. The pass repaired hold with 13 buffers and routed all 58,764 nets
again (to 17:53, 71 min). On that route's extraction:

.. code-block:: text

   slew violations 49, capacitance violations 0, setup slack 4.2 ps, hold slack 8.4 ps
   worst slew 350.5 ps at _104353_/B, limit 320.0 ps, 49 pins over
   no larger drive or lower threshold: place2716, place2532, place4626, place4743, place2356, place3383
   (each a BUFx24 at SLVT), reset_tree_source (a BUFx16f at SLVT)

The pins over the limit are, as in ``vxc_tall``'s net2780 of the tenth run, the B pins of NAND2 and the A2 pins
of OA211 cells, the load enable of a register bank. On the old wires the sizing rounds had brought these nets
under the limit; the new route, in ``vxc``'s denser outline, made them longer, and the load split looks only at
the wires of the pass that sizes. The second pass sized 9, 2 and 1 drivers, moved 38 loads of net2716 to a
BUFx12f at (124.72, 93.09) um and 11 loads of net2532 to one at (21.87, 54.25) um, and began to route all nets
again at about 18:00. The run was stopped there, at 18:21 with the first iteration of that route at 80%, so that this record could land within the session;
the stage would have stopped with an error after a third pass still over the limit.

Setup at +4.2 to +4.4 ps on the routed wires, before any sign-off, is also much thinner than the +11.8 ps of
the global routes' repair: the routes of the denser outline lengthen the paths that the repair judged.

So ``vxc`` has no final database, sign-off, drop or power on this RTL, and its ``record`` rows in
runs/signoff.csv are still those of release 1.0.

What follows for the flow, not yet tried: split the load enables at the repair stage already, by a fanout
limit on the placement buffers, so that no ECO pass has to size a driver up to the largest cell on wires that
its own route then replaces; or let the ECO's split also take nets whose driver has no larger drive once their
slew passes a margin below the limit.

Not run
-------

* CI was not run in this clone. The landing CI of commit 1e4f296 passed in 1,651 s.
* The DRC deck ran on the windows that sign-off draws, not on the whole die.
