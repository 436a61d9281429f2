Tenth sign-off run: the release 1.2 RTL with repair on global-route parasitics
=============================================================================

``make signoff`` ran in a fresh clone of commit b138a85 with an empty HOME and the locked limits beside the clone.
Its build folder was not empty: it held the synthesis, floorplan, placement, scan, clock tree and repair databases
of both levels from the clean-checkout run of commit ba6c1dd (an empty build folder, a fresh clone; stopped in
detailed routing, runs/load_rate_place.rst), copied with their stamps. Between ba6c1dd and b138a85 the RTL and
every script up to the repair stage are unchanged, and make compares stamps by content: the synthesis stamp
recomputed in the clone equalled the copied one, and make redid no stage before global routing. The stages from
global routing on ran in this clone, with the new repair on global-route parasitics of flow/route.tcl. The run
started at 05:52.

Because its early stages were restored, this run is not the release run of release 1.2, which begins with an empty
build folder.

Result: both levels routed clean, and the ``vxc_tall`` ECO found a net over the slew limit that it could not
mend by sizing. That ECO session and the waiting ``vxc`` ECO were stopped at 09:38, ``flow/eco.tcl`` was given a
load split for such nets (commit 0daefa0), and the ``vxc_tall`` level alone was run on from its routed database
in the same clone (below). ``vxc`` has no ECO, final database or sign-off in this run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``vxc``
     - ``vxc_tall``
   * - synthesis (shared) to the repaired tree
     - restored from the ba6c1dd run; repair +17.9 ps setup
     - restored from the ba6c1dd run; repair +20.4 ps setup
   * - global route with repair on its parasitics
     - 05:52 to 06:00: -33.2 ps before, +11.8 ps after (TNS 0), hold +10.0 ps; 21 buffers, 19 resized cells,
       88 hold buffers
     - 05:52 to 06:02: -34.5 ps before, +11.1 ps after (TNS 0), hold +10.1 ps; 26 buffers, 39 resized cells,
       120 hold buffers
   * - detailed route (8 threads, one level at a time)
     - 06:01 to 07:05 (60 min), 0 violations, 364,744 um
     - 07:05 to 08:12 (62 min), 0 violations, 368,276 um
   * - ECO with b138a85's flow/eco.tcl
     - not run: its ``flock`` was held stopped outside the flow from 07:05 to 08:14, so that ``vxc_tall`` took
       ``build/route.lock`` first, and was stopped at 09:38 just after it took the lock
     - 08:12 to 09:38, stopped in its second pass (below)
   * - ECO with 0daefa0's flow/eco.tcl, final, GDS, views, sign-off
     - not run
     - ECO 09:44 to 11:02 in one pass; final 11:04, GDS 11:06, views 11:08; sign-off from 11:09

The repair on global-route parasitics repeated the scratch sessions on the ba6c1dd global routes to the tenth of a
picosecond and buffer for buffer (runs/load_rate_place.rst, eighth pass).

The vxc_tall ECO with b138a85's script
--------------------------------------

On the extracted wires of the routed database, the ``shift`` session read hold at +0.5 ps and added 67 hold
buffers. The functional session read setup +19.8 ps, hold -20.5 ps (the shift session's buffers sit on the old
wires) and 50 pins over the slew limit, and had 21 nets over 70% of it. Its first pass sized 28 drivers in three
rounds, repaired hold with 17 buffers and routed all 58,877 nets again. On the new route's extraction it read setup
+22.7 ps, hold +5.0 ps, and 60 pins over the slew limit, all of them on one net:

.. code-block:: text

   net2780, driven by place2780 (BUFx24_ASAP7_75t_SL, sized up from the L threshold in the first round)
   124 loads (the B pins of 62 NAND2x1 and the A2 pins of 62 OA211x2), a load enable of 62 register bits,
   in a box of 19.4 x 13.0 um (x 107.5 to 126.8, y 133.9 to 146.9)
   worst pin _104144_/A2: 401.0 ps against the limit of 320.0 ps; 60 pins between 325.1 and 401.0 ps

The net had the same driver and 124 loads in the repair stage's database, and on the global-route parasitics of
the scratch session (runs/load_rate_place.rst, eighth pass) ``report_check_types -max_slew -violators`` listed no
pin of ``vxc_tall``, before or after the repair. A BUFx24 at the lowest threshold has no larger
drive, so the second pass sized two other drivers, routed every net again, and could not mend this one; the
stage stops with an error after its third pass. It was stopped in the second pass's routing.

Commit 0daefa0 adds a step to each pass, after the sizing rounds: the loads that are over the limit, on a net
whose driver has no larger drive, move to a new BUFx12f at their centroid (insert_buffer). In a scratch session
on the first functional extraction (the shift session's database and its SPEF), with place2780 sized to the
SLVT threshold as the first round does, the step moved the net's 50 pins over the limit to one buffer at
(124.20, 140.58) um and left no pin over the limit on the old wires.

vxc_tall with 0daefa0
---------------------

``make LEVEL=vxc_tall signoff-level`` in the same clone, updated to commit 0daefa0, redid the ECO's two sessions
(its stamp follows flow/eco.tcl) from the routed database and went on to the final database and sign-off.

The ``shift`` session repeated the first attempt's (hold +0.5 ps on the routed wires, 67 hold buffers). The
functional session read the routed wires as before (setup +19.8 ps, hold -20.5 ps, 50 pins over the slew limit),
sized the same 28 drivers in three rounds, then moved net2780's 50 pins over the limit to a BUFx12f at
(124.20, 140.58) um, repaired hold with 17 buffers and routed all 58,872 nets again (0 violations). On that route's
extraction:

.. code-block:: text

   slew violations 0, capacitance violations 0, setup slack 23.9 ps, hold slack 5.0 ps
   worst slew 253.4 ps at _065490_/A2 (limit 320.0 ps), 0 pins over

so the stage ended after its first pass. The final stage read setup +23.9 ps (TNS 0) and hold +9.6 ps at its own
extraction.

``signoff run signoff/vxc_tall.toml --record -j 12`` on that final database, from 11:09:

.. code-block:: text

   PASS  lock, size, structure, design, crossings, equiv, bench, coverage, lvs, parasitics, electrical, slack,
         corners, placement, grid, macros, gatesim, constrained, clocks, exceptions, sdc, rtl, power, drc,
         mutants, ir
         routing, goals
   N/A   rebuilt, frozen, antenna, levels, faults, record
   SIGNOFF PASS vxc_tall: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup  +23.9 ps SS func   u_hasher.g_bank[2].u_bank.u_macro (read data) to u_hasher.commit_base[10]_reg
          (release 1.1: +3.3 ps)
   hold   +5.0 ps FF, func and shift   pt_tdata[30] (input port) to u_point_in.skid_point[30]_reg
          (release 1.1: +8.6 ps)
   shift setup +669.7 ps; static drop at SS: VDD 1.66%, VSS 1.59% (release 1.1: 1.65% and 1.61%)
   power in the window at SS 87.16 mW (release 1.1: 87.67 mW); 58,485 placed cells, 49.1% utilization
   wire 368,350 um, 598,325 vias, 0 router violations, 0 DRC violations; die 43,584.1 um2
   load rate random_01 0.817, load_scatter 1.0, one bank 0.513; lane occupancy 75.77%
   mutants 93.3% of all, 95.0% in control logic

The worst setup path is the hash bank's read into the select stage; the queue's take decision and the
union-find's chase into the parent array, the worst paths at global routing before its repair, are no longer
the worst.

The run ended at 11:43 (``--record`` wrote the 20 rows of ``vxc_tall`` into runs/signoff.csv in the clone; they
are committed, in place of release 1.1's). The corner runs of power and drop at TT, SS and FF and the project's
checks (scan shift, reset, clock insertion, SLVT, floorplan, abstracts) were still running when this record was
written, and none of their results is read here; ``vxc`` was not run on.

Not run
-------

* The ECO, final database and sign-off of ``vxc`` on this RTL.
* The project's checks and the TT and FF power and drop runs of ``vxc_tall`` (not read).
* ``--release`` and ``make handoff`` of ``vxc_tall``: release 1.2 is made by a run that begins with an empty
  build folder.
