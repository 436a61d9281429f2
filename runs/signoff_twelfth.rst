Twelfth sign-off run: the status-crossing run
==============================================

``make signoff`` ran in a fresh clone of commit caee60a with an empty build folder, an empty HOME and the locked
limits beside the clone, from 02:46 to 05:59 (make status 2, from ``vxc``; below). Commit caee60a has the RTL of
commit 96767f3, whose one change is the status handshake of the crossing between ``clk`` and ``ring_clk``
(rtl/vxc_ring_cdc.sv: the holding register is not reset, and after a core reset the first status request waits 31
``clk`` cycles; doc/spec.rst, Resets), with the flow of release 1.2 (commit 1e4f296) unchanged. The later commits
change documents and run records only. Every figure below comes from that clone's build folder.

The RTL change is laid out anew by this run, from synthesis on. No ECO script or metal patch was written for
it, so none is kept.

Result: ``vxc_tall`` gave SIGNOFF PASS, 28 groups passed, and every project check and corner run passed;
``signoff run --release`` on its final database and ``make handoff`` follow in runs/release_1_3.rst. ``vxc``
was held at its detailed route while ``vxc_tall`` routed, took its ECO and signed off; its detailed route,
begun after that, was ended for lack of memory beside the ``--release`` run, and ``vxc`` was then resumed in
the same clone from its global-route database: its ECO ended in one pass with no pin over the slew limit, and
it gave SIGNOFF PASS, 28 groups passed (vxc, below). No ``--release`` run or hand-off of ``vxc`` was made.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``vxc``
     - ``vxc_tall``
   * - synthesis (shared)
     - 02:46 to 02:48; 59,926 cells, 6,953 flip-flops (release 1.2: 59,932 cells)
     - the same
   * - floorplan, placement
     - to 03:11; 54.3% at the floorplan stage; 55,893 cells, 53.9% placed; WNS -34.0 ps on placement
       estimates before the repair stage
     - to 03:12; 48.4% at the floorplan stage; 55,884 cells, 48.2% placed; WNS -34.1 ps
   * - scan, clock tree, repair (placement estimates)
     - setup +20.4 ps, hold +9.8 ps
     - to 03:21; setup +10.2 ps, hold +9.1 ps
   * - global route with repair on its parasitics
     - to 03:24: -27.2 ps before, +10.4 ps after (16 buffers, 60 resized, TNS 0), hold +10.0 ps (78 buffers)
     - to 03:26: -28.1 ps before, +9.8 ps after (12 buffers, 38 resized, TNS 0), hold +10.0 ps (162 buffers)
   * - detailed route (one level at a time)
     - 05:32 to 05:54, ended from outside at 50% of its first iteration; resumed 06:10 to 06:47, 0 violations
       (below)
     - 03:26 to 04:06, 0 violations, 367,630 um, 599,599 vias, peak 27.5 GB
   * - ECO, ``shift`` and functional sessions
     - 06:47 to 07:35, one pass (below)
     - ``shift`` to 04:09, functional 04:09 to 04:50, one pass (below)
   * - final, GDS, views
     - 07:35 to 07:40
     - 04:50 to 04:56; final database sha256 beba1921eddb594c...
   * - ``signoff run --record -j 12``
     - 07:40 to 08:06, SIGNOFF PASS
     - 04:56 to 05:18 (1,301 s), SIGNOFF PASS
   * - corner runs (``--only power,ir`` at TT, SS and FF) and the project's checks
     - from 08:06 (below)
     - 05:18 to 05:31, all passed

The two levels' waits for ``build/route.lock`` were ordered from outside the flow: the lock was held until both
global routes existed, and the ``flock`` of ``vxc``'s detailed route was then held stopped from 03:26 to 05:32, so
that ``vxc_tall`` routed, took its ECO and signed off first. This changes the order of the waits and no input of
any stage.

An earlier start of this run, on a clone of commit 96767f3 fast-forwarded to caee60a before any stage that the
later commits touch, was ended by a machine shutdown in the ``vxc_tall`` ECO. Its logs went with the machine;
the figures it had printed up to there (the global routes' repair, the detailed route's 599,599 vias and
0 violations, and the ECO's first readings) are those of this run.

vxc_tall
--------

The ECO's ``shift`` session read hold +2.9 ps on the routed wires, under the 10 ps margin, and added 104 hold
buffers. The functional session read, on the routed wires:

.. code-block:: text

   slew violations 3, capacitance violations 0, setup slack 9.3 ps, hold slack -1.0 ps
   34 nets over 70% of the slew limit

It sized 34, 7 and 6 drivers in three rounds, split no net, repaired hold with 4 buffers and routed all 59,094
nets again. On that route's extraction:

.. code-block:: text

   slew violations 0, capacitance violations 0, setup slack 14.3 ps, hold slack 9.4 ps
   pass 1: worst slew 312.9 ps at _101366_/B, limit 320.0 ps, 0 pins over

``signoff run signoff/vxc_tall.toml --record -j 12``:

.. code-block:: text

   PASS  lock, size, structure, design, crossings, equiv, bench, placement, coverage, lvs, grid, electrical,
         parasitics, slack, corners, macros, clocks, constrained, sdc, exceptions, power, gatesim, rtl, drc, ir,
         mutants, routing, goals
   N/A   rebuilt, frozen, antenna, levels, faults, record
   SIGNOFF PASS vxc_tall: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup  +14.3 ps SS func   u_hasher.queue_bank[0][0]_reg to u_hasher.g_bank[0].u_bank.u_macro/wd_in[30]
   hold   +9.4 ps FF, func and shift   u_point_store.queue_read[0]_reg to u_point_store.queue_used[1]_reg/D
   shift setup +674.6 ps (u_ring_cdc.status_holding[31]_reg to u_ring_cdc.ring_status[31]_reg, max delay)
   output +55.8 ps SS (lbl_tvalid, from the core reset's second stage); input ports: setup +85.4 ps
   (lbl_tready, SS), hold +10.7 ps (ring_in_data[23], FF)
   power in the window at SS 87.16 mW; static drop at SS 1.66% (VDD), 1.59% (VSS)
   58,594 placed cells, 49.1% utilization, wire 367,628 um, 599,778 vias, 0 router and DRC violations
   load rate random_01 0.817, load_scatter 1.0, one bank 0.513; lane occupancy 75.77%
   mutants 27 of 30 caught and 1 proved equivalent (90%, at least 85), 19 of 20 in control logic (95%)

The worst setup path runs from a bank-select register of the hasher's write queue, behind the queue's clock
gate, through the drain selection of bank 0 and a 31-load placement buffer into hash bank 0's write data
(excerpt of build/signoff/vxc_tall/timing/func/SS/setup.rpt):

.. code-block:: text

   0.2949 ^ u_hasher.queue_bank[0][0]_reg/CLK (SDFHx1_ASAP7_75t_L)
   0.3563 v u_hasher.queue_bank[0][0]_reg/QN (SDFHx1_ASAP7_75t_L)
   0.4276 v place4653/Y (BUFx2_ASAP7_75t_L)          fanout 9
   0.6011 v _058845_/Y (OR4x1_ASAP7_75t_L)
   0.6503 v place2815/Y (BUFx5_ASAP7_75t_L)          fanout 31
   0.8015 v _059157_/Y (OA222x2_ASAP7_75t_R)
   0.9220 v _059159_/Y (OA211x2_ASAP7_75t_R)
   1.0522 ^ u_hasher.g_bank[0].u_bank.u_macro/wd_in[30] (fakeram_256x64)
   1.0665   data required time (clock at the macro 1.1372, uncertainty 25 ps, setup 50 ps)
   0.0143   slack (MET)

Release 1.2 closed at +23.9 ps on a hash bank's read into the select stage. The status crossing is not on
either path; the new layout from synthesis on places the hasher differently, and this run's margin is 9.6 ps
thinner. The survivors of the mutants are 0, 4 and 15 and, in control logic, 92, as in release 1.2
(runs/mutant_survivors.rst).

The ``--record`` wrote the 20 rows of ``vxc_tall`` into runs/signoff.csv; nine of them changed (setup 0.014305
against 0.02385 ns, hold 0.009421 against 0.004975 ns, synthesis cells 59,926 against 59,932, timed endpoints
29,712 against 29,692, wire length 367,628 against 368,350 um, cell area, power and the power window's times
within 0.1%).

Corner runs, ``signoff run signoff/vxc_tall.toml --only power,ir -D power_corner=C -j 4`` (PARTIAL, since
``--only`` leaves the other groups out; power and ir passed at each):

.. code-block:: text

   corner  power in the window  drop VDD (limit 2.4%)  drop VSS
   TT      91.79 mW             1.38%                  1.31%
   SS      87.16 mW             1.66%                  1.59%
   FF      101.93 mW            1.21%                  1.12%

The project's checks on the same database:

.. code-block:: text

   scan_shift       pass   SCAN PASS: 6949 of 6949 scan flops on the chains, held against the scan stage's list
   reset            pass   RTL and netlist (scripts/reset_sim.py)
   clock_insertion  pass   all sinks 6744, mean 296.8 ps, largest 317.4 ps, limit 350 ps; the 13 SRAM clock
                           pins 270.2 to 291.1 ps (point-store bank 6 the latest)
   slvt             pass   949 of 58594 instances, 1.6% (limit 32%)
   floorplan        pass   core 250.290 x 166.860 um, 13 macros, 48.2% on the placed database, parent array MX
   abstracts        pass   15 OpenROAD logs, 13 of them read LEFs, every one the kit's abstract

The layout picture doc/vxc_tall_layout.png was drawn from this final database (``make picture LEVEL=vxc_tall
PICTURE_ODB=build/vxc_tall/final/vxc_final.odb``).

vxc
---

Up to its global route ``vxc`` read as in the eleventh run: its global routes +10.4 ps after their repair,
against +11.8 ps there. Its detailed route waited for the lock until ``vxc_tall`` had signed off and began at
05:32, beside the ``--release`` run of ``vxc_tall``. A watch on the machine's memory, set for that pairing, ended
it at 05:54, when less than 5 GB was left (the router at 26.0 GB, 50% of its first iteration), so that the
release run went on; ``vxc``'s make then failed, and so did ``make signoff``, with status 2.

After the release run and the hand-off, ``make LEVEL=vxc signoff-level`` in the same clone, with the same
empty-HOME environment, resumed ``vxc`` at 06:10 from its global-route database, whose stamps were unchanged:

.. code-block:: text

   detailed route   06:10 to 06:47, 0 violations, 366,745 um, 596,757 vias, peak 26.4 GB
   ECO shift        to 06:49: hold +5.4 ps on the routed wires, 56 hold buffers
   ECO functional   06:49 to 07:35; on the routed wires:
                    slew violations 38, capacitance violations 0, setup slack 22.1 ps, hold slack -9.9 ps
                    43 nets over 70% of the slew limit
                    pass 1: sized 43, 8 and 8 drivers; place2409 (BUFx24 at SLVT) and reset_tree_source
                    (BUFx16f at SLVT) have no larger drive; 23 loads of net3221 moved to a BUFx12f at
                    (23.25, 97.16) um; 5 hold buffers; 58,767 nets routed again; on that route's extraction:
                    slew violations 0, capacitance violations 0, setup slack 21.3 ps, hold slack 7.8 ps
                    worst slew 284.7 ps at _065431_/B, limit 320.0 ps, 0 pins over
   final, GDS, views  07:35 to 07:40
   signoff run signoff/vxc.toml --record -j 12   from 07:40

``signoff run signoff/vxc.toml --record -j 12`` (07:40 to 08:06):

.. code-block:: text

   SIGNOFF PASS vxc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup  +21.3 ps SS func   u_hasher.queue_bank[1][0]_reg to u_hasher.g_bank[3].u_bank.u_macro
   hold   +6.1 ps (the smallest over the corners and modes); at FF +8.0 ps, pt_tdata[43] to
          u_point_in.skid_point[43]_reg/D
   shift setup +614.6 ps
   power in the window at SS 86.79 mW; static drop at SS 1.96% (VDD), 1.87% (VSS), goal 2.0% passed
   58,283 placed cells, 54.9% utilization, wire 366,701 um, 596,729 vias, 0 router and DRC violations
   load rate random_01 0.817, load_scatter 1.0, one bank 0.513; mutants 90% and 95% in control logic

The ``--record`` wrote the 20 rows of ``vxc`` into runs/signoff.csv, in place of those of release 1.0. The
corner runs and the project's checks of ``vxc`` follow the sign-off in the same make (08:06 to 08:21), all passed:

.. code-block:: text

   scan_shift       pass   SCAN PASS: 6949 of 6949 scan flops on the chains
   reset            pass   RTL and netlist
   clock_insertion  pass   all sinks 6744, mean 289.1 ps, largest 311.8 ps, limit 350 ps
   slvt             pass   858 of 58283 instances, 1.5% (limit 32%)
   floorplan        pass   core 236.358 x 157.680 um, 13 macros, 53.9% on the placed database
   corner  power in the window  drop VDD  drop VSS   (power and ir passed at each)
   TT      91.42 mW             1.68%     1.54%
   SS      86.79 mW             1.96%     1.87%
   FF      101.45 mW            1.54%     1.32%

The eleventh run's ``vxc`` ECO left load enables of about 124 pins over the slew limit after their BUFx24
drivers had been sized on wires that its own route then replaced (runs/signoff_eleventh.rst). One of the two
flow changes that record names was tried here on the ``vxc`` placement, in a separate build folder from this
run's synthesis: a fanout limit of 40 (``set_max_fanout``) before the placement stage's ``repair_design``. It
found 101 fanout violations and inserted 133 BUFx2 in 102 nets, and the placed database read WNS -188.8 ps and
TNS -10,085 ps on placement estimates, against -34.0 ps and -337 ps without it, through chains of the new
buffers. It was stopped there and is not in the flow. The other change, a load split in the ECO that also takes
nets whose driver has no larger drive once their slew passes 70% of the limit, is not tried. In this run's
``vxc`` ECO the first pass already left no pin over the limit (above), so this RTL's layout did not need it.

Ring periods beside the run
---------------------------

The status holdoff rests on the ratio of the clocks (doc/spec.rst, Resets). The top-level testbench binary that
this run's ``bench`` group built (build/signoff/vxc_tall/bench/obj/bench) ran ``+test=status_reset +seed=10
+period_ns=0.888`` with ``+ring_period_ns`` set, beside the ``--release`` run:

.. code-block:: text

   ring period (ns)   5     8.88  12    14    14.5  15    16    17    18    19    20    30
   result             pass  pass  pass  pass  pass  pass  pass  FAIL  FAIL  FAIL  FAIL  FAIL
   passing runs: "0 of 112 reset offsets failed"
   failing runs: "FAIL watchdog: the run did not finish" at 160,000 ns (at 17 ns during offset 107 of 112;
                 no offset before it printed a failure)

Beyond ten ``clk`` periods (8.88 ns) the specification gives no promise, and from 17 ns this test does not end
within its watchdog, so it says nothing there. Zero-delay simulation cannot show a word torn by a capture inside
the path delay of a load.

CI
--

``.ci/run`` in a second fresh clone of commit caee60a with an empty HOME, beside this run's synthesis and
placement: ``ci: 12 passed, 0 failed or not run, of 12 steps``, 1,676 s (unit 209 s, the sign-off groups 538 s,
synthesis 139 s, placement 1,370 s and 1,388 s).

Not run
-------

* ``--release`` and ``make handoff`` of ``vxc``; ``vxc`` is not ready for hand-off in any case (parent array
  pin access, signoff/pending).
* The DRC deck ran on the 94 windows that sign-off draws, not on the whole die.
* ASAP7 has no LVS deck: LVS traced the GDS's metal and vias to the cells' pins and extracted no device.
* The SRAM timing views are typical only and their power is the specification's estimate, so paths through the
  SRAMs and every power and drop figure are estimates; the SS and FF parasitics come from the kit's single RC
  model.
