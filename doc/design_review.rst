Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it.
Each finding below was shown with a failing case, the plan or the specification was fixed, and the test or run
named in the last column covers it. Runs of the top-level testbench are named by their plusargs (for example
``test=workload``); unit benches are named by their make target.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Shift 10, radius 1,000 mm: p0 (10,10,900) and p1 (1000,1000,1000) in voxel (0,0,0), p2 (1500,1000,1000)
       in (1,0,0), p3 (10,10,1100) in (0,0,1). Only p0-p3 and p1-p2 match, but one root register per pass
       joins all four.
     - serious
     - One root register per resident, filled at its first match. An event carries the full match mask and
       links the point's root with every distinct matched root. Registers that hold a losing root are
       rewritten.
     - ``test=directed`` (both R1 cases, two clusters each); ``unit-union-find``
   * - R2
     - Two close points alone in one voxel are both loaded as residents, nothing is broadcast, and both are
       labeled noise. At eight lanes 56 of the 120 pairs of a 16-point voxel are never tested.
     - serious
     - Each resident is tested against the residents already held as it is loaded. The model counts C(n,2)
       pairs per voxel.
     - ``test=directed`` (a two-point voxel, a voxel of exactly ``LANES`` points whose only close
       pair lies between residents, a voxel of several passes); ``unit-lanes``
   * - R3
     - One point per cycle, each in a new voxel, needs five accesses on four single-port banks.
     - serious
     - A probe reads one bank pair, writes drain from a write queue into banks not being read, and an
       open-voxel register skips the probe within a voxel. The specification states the guaranteed load rate.
     - ``unit-hasher`` (doc/spec.rst, Load rate); ``test=load_rate`` prints the rates. The shortfall, 0.50
       point per cycle when every write falls in one bank, is listed in signoff/pending
   * - R4
     - A, B, A on consecutive cycles reallocates A's slot before the first write lands. Two new voxels in one
       row claim one empty slot.
     - serious
     - The select stage compares with every insert in flight and with the write queue, by key for appends and
       by row for allocations.
     - ``test=directed`` and ``unit-hasher`` (A A A, A B A, A B B A, two new voxels in one row, spacings 1
       to 4)
   * - R5
     - The dense tile caps lane occupancy at 75.4% with seven lanes and 78.0% with ten, so a 75% goal fails.
     - serious
     - Goal set at 70%. The specification states the modeled ceiling for the chosen ``LANES``.
     - ``test=workload`` prints ``lane_busy_pct``
   * - R6
     - With VDD and VSS alternating on the 50 um array, a uniform-load estimate gives about 3.7% of drop
       against the 2.4% limit at the workload.
     - serious
     - The grid is sized from the bumps down: pads of at least 16 um, wide M9, M8 near maximum width, every
       strap crossing under a pad as a source, full strap density over the lanes. The deck limits M9 to 2 um,
       so each bump column is nine 1.8 um strips, 33.8 um across.
     - static IR estimate on the placed database (runs/place_lanes6.rst, 5.4% with a uniform activity, a
       miss); sign-off ``ir`` 1.995% on the first routed database with solid 16 um M9 (runs/signoff_first.rst);
       with the strips, VDD 1.58% and VSS 2.17%, over the 2.0% goal of the power window
       (runs/signoff_second.rst); with M6 pairs every 2.7 um and 1.7 um M8, VDD 1.42% and VSS 1.86%, within
       the goal (runs/signoff_third.rst), and the same in the clean ``make signoff`` run
       (runs/signoff_fourth.rst)
   * - R7
     - The window from last input to first label averages below the peak, so a layout reading 2.35% there
       reads over 3% at 1.25 times the true peak.
     - serious
     - A separate power window, the middle half of the pair phase. Where the model shows idle lanes there,
       ``ir_drop_pct`` is tightened by the same ratio.
     - ``test=workload`` prints ``power_from_ns`` and ``power_to_ns``; the model's window occupancy of 84.1% sets
       a goal of 2.0% on ``ir_drop_pct`` in signoff/vxc.toml
   * - R8
     - Radius 300 mm with shift 8: two points 257 mm apart lie two voxels apart and are never tested. Also
       reachable by two ring writes with a tile boundary between them.
     - serious
     - A tile is accepted only when the radius is at most 2 to the power of the shift and the shift is at least
       3. The configuration crosses as one word and is fetched at each tile start.
     - ``test=config`` (error status, nothing accepted, the two-write sequence)
   * - R9
     - A core reset at point 1,000 leaves valid slots, the next tile appends to stale lists and a list walk
       loops.
     - serious
     - Every core reset and every tile end clears all 1,024 slots, and ``pt_tready`` stays low until the clear
       is done.
     - ``test=resets`` (core reset at point 1,000, then a tile in the same voxels)
   * - R10
     - A core-only reset returns the core's radius to its reset value while the ring still reads 300. A ring
       write during a held request tears the captured word.
     - serious
     - The core fetches the configuration at each tile start. The ring answers from a holding register that
       changes only while the handshake is idle.
     - ``test=resets`` (each reset alone in each step of the handshake), ``test=config`` (ring write during
       a tile, applied readback); ``unit-ring``
   * - R11
     - Voxel shift 0 to 2 needs a key of 42 to 48 bits, beyond the slot word.
     - moderate
     - Shift of at least 3 (39-bit key). Smaller values set the configuration error.
     - ``test=config``
   * - R12
     - A clock gate closed when ``rst_n`` asserts keeps its synchronously reset registers out of reset.
     - moderate
     - The synchronized reset is ORed into every clock gate's enable. The minimum reset length covers the gated
       registers.
     - ``test=directed`` (idle reset from non-zero state); sign-off ``gatesim``, passed in the first, second and
       fourth sign-off runs (runs/signoff_first.rst, runs/signoff_second.rst, runs/signoff_fourth.rst)
   * - R13
     - ``rst_n`` falls 300 ps after an edge with ``pt_tvalid`` and ``pt_tready`` high, and the point is retired
       by the source but dropped by the reset.
     - moderate
     - Handshake outputs are ANDed with the synchronized reset.
     - ``test=reset_edges``
   * - R14
     - With the parent field in ``rd_out[10:0]`` the chase wire is 123 to 158 um. The turned parent array's M4
       supply stripes run north-south.
     - moderate
     - Parent field in bits 38:28, nearest the address pins. Supply reached from M6 through stacked vias.
     - placed timing of the chase loop at the slow corner, +352.6 ps (runs/place_lanes6.rst)
   * - R15
     - The ring ports fell back to the 2.0 ns shift-mode budget.
     - moderate
     - The ring budget of 2.25 ns applies in both modes.
     - sign-off ``sdc`` in both modes (``signoff run --early`` passes)
   * - R16
     - The cell ceiling of 100,000 lets synthesis hold 150,000 cells.
     - moderate
     - None. The ceiling is twice the estimate because synthesis settings alone move the count by half. The
       planned size is held by the choice of ``LANES`` and the count at placement.
     - cell counts at synthesis and placement (runs/synth_first.rst, runs/place_lanes6.rst)
   * - R17
     - The 350 ps insertion cap is not a sign-off goal.
     - moderate
     - None in the limits. The command's latency figure counts registers only, so a project script measures
       the insertion delay with the 13 SRAM clock pins at the slow corner.
     - scripts/clock_insertion.tcl: 324.6 ps on the repaired database (runs/cts_first.rst), 309.4 ps largest and
       284.5 ps mean on the final database of the second sign-off run (runs/signoff_second.rst), 310.0 ps
       largest and 285.2 ps mean in the fourth (runs/signoff_fourth.rst)
   * - R18
     - About 940 SRAM inputs need up to five hold buffers each, which moves the placed count by up to 4,700.
     - moderate
     - Hold buffers are counted in the placed estimate.
     - cell count after the clock tree and hold repair: 54,287 (runs/signoff_fixes.rst); 54,296 on the final
       database of the second sign-off run, ECO hold buffers included (runs/signoff_second.rst); 54,386 in the
       fourth (runs/signoff_fourth.rst)

Findings on the specification
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Both resets end, the core fetches an illegal word and holds ``pt_tready`` low, and a later write of a
       legal word is never fetched, so the block hangs. With a legal word fetched when the previous tile ends, a
       write in the idle gap is not applied to the next tile.
     - serious
     - The word is fetched when ``pt_tvalid`` is seen in idle, and fetched again for as long as it is illegal.
     - ``test=config`` (an illegal word released by a write, a write in the idle gap)
   * - S2
     - An asynchronously asserted reset synchronizer output drops ``pt_tready`` at an arbitrary phase, inside
       the source's setup window, and can glitch a clock gate.
     - moderate
     - Both synchronizers pass assertion and release through two plain flops, so every reset, gate enable and
       port AND changes only after an edge. The minimum reset length is four cycles of its clock.
     - ``test=reset_edges``; ``test=resets``
   * - S3
     - A core reset during the return of a handshake lets a new request meet the old acknowledge, so the core
       can capture an old radius with a new shift.
     - serious
     - The synchronizer flops and the status holding register are not reset, and the core raises a request only
       when it sees the acknowledge low. After a core reset the first status request waits 31 cycles, which
       covers a request from before the reset for a ``ring_clk`` period of up to ten ``clk`` periods
       (specification, Resets), so no reset length is needed for either handshake.
     - ``test=resets`` (resets in each cycle of the configuration handshake); ``test=status_reset`` (reads of
       the applied copies with a core reset at each of 112 cycles of the status rounds); ``unit-ring`` (a
       monitor of the status holding register and of each capture, with core resets at every cycle of the
       handshake, at 5 and 8 ns); the twelfth sign-off run laid this RTL out anew and signed off ``vxc_tall``,
       its ``crossings``, ``bench`` and ``gatesim`` groups and the project's reset simulation among the passes
       (runs/signoff_twelfth.rst); ``vxc`` signed off on it in the same run
   * - S4
     - A younger point of another voxel overtakes a point that needs a second probe step and takes its slot,
       so labels depend on input gaps. Four-read points every cycle overrun the hasher.
     - serious
     - Probes resolve strictly in arrival order. Younger points wait, ``pt_tready`` may fall for it, and the
       guaranteed load rate counts probe steps.
     - ``unit-hasher``; ``test=gaps`` (the same tiles with and without input gaps, the second-probe case)

Changes after the review
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - ID
     - Case
     - Severity
     - Decision
     - Covered by
   * - C1
     - The plan gave each lane a second resident register so the next pass loads while the current one
       streams. A pass's residents are also the head of the previous pass's stream, so loading them early
       tests a lane twice in one cycle or broadcasts each point twice.
     - moderate
     - One resident register per lane. Residents load at one per two cycles, the rate of one list walk, with
       no other item broadcast meanwhile. The dense tile's ceiling falls to 84.1% at six lanes (from 87.3%),
       72.6% at seven, 91.6% at eight, 81.7% at nine and 73.8% at ten, every value above the 70% goal. Six
       lanes measure 75.9%.
     - ``test=workload``; the model's ceiling

Findings on the signed-off layout
---------------------------------

The layout of the fourth sign-off run was read as a block that goes to chip integration, and L1 to L7 come
from that reading; L8 came from the fifth sign-off run. Each finding below names the run or check that covers
its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - ID
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The locked limits hold the outline fixed at RTL freeze (die area at most 38,990 um2), while the
       floorplan derived the outline from each netlist's cell area.
     - moderate
     - flow/floorplan.tcl sets the core to 236.358 x 157.680 um, and doc/spec.rst (Floorplan) keeps the
       derivation from 53% utilization.
     - the ``lock`` and ``goals`` groups of the sixth sign-off run (runs/signoff_sixth.rst)
   * - L2
     - The layout reaches the parent array's pins on M5 of a changed abstract. With the kit's abstract, whose
       pins are on M4, 89 wires end above their pins with nothing down to them.
     - serious
     - Not fixed. Three ways to reach the kit's M4 pins each break the macro's obstruction or the M4 rules,
       and the array cannot stand in the fixed outline. The item is listed in signoff/pending, and the block
       is not ready for hand-off on that account.
     - ``make parent-trial`` (runs/parent_access_trial.rst; on the release database, runs/release_1_0.rst)
   * - L3
     - Sign-off computed the power and static drop at TT alone. At SS the fixed SRAM power draws the most
       current, and VSS dropped 2.26%, over the 2.0% goal of the power window.
     - serious
     - M8 carries two VSS straps for each VDD strap. Sign-off judges the drop at SS, and ``make signoff``
       also runs the power and drop groups at TT, SS and FF.
     - the sixth sign-off run and its corner runs (runs/signoff_sixth.rst)
   * - L4
     - Seven of the 51 drawn mutants survived the testbench (0, 4, 14, 92, 93, 101, 106).
     - moderate
     - New directed cases catch 93 and 101, and a clock-gate unit testbench catches 14. 0, 4, 92 and 106
       change no port, argued in full and, for 0, 4 and 106, proved by induction on the unit.
     - ``test=directed``; ``unit-clock-gates``; runs/mutant_survivors.rst
   * - L5
     - The ECO sized drivers over 70% of the slew limit, a share taken from one net, and then routed every
       net again, so the final slew rested on that guess.
     - moderate
     - The ECO repeats sizing, repair and the full route on the extracted wires of each new layout until no
       pin is over the limit.
     - the ECO log of the sixth sign-off run (runs/signoff_sixth.rst)
   * - L6
     - CI took 37 minutes against an aim of 20.
     - minor
     - The unit benches and the sign-off groups run beside the flow through placement.
     - ``.ci/run`` (runs/signoff_fifth.rst gives the time)
   * - L7
     - The fourth run's record named the folder of the locked limits.
     - minor
     - The record speaks of the locked limits.
     - reading runs/signoff_fourth.rst
   * - L8
     - The ECO stage of the fifth sign-off run wrote its database after the extraction that checks slew, which
       drops the router's patches: ``routing``, ``drc`` and ``lvs`` failed on that database.
     - serious
     - The stage writes each pass's database right after detailed routing, and its branches that change nothing
       copy their input database.
     - the ``routing``, ``drc`` and ``lvs`` groups of the sixth sign-off run (runs/signoff_sixth.rst)

Findings on the derivative vxc_tall
-----------------------------------

The plan of the derivative ``vxc_tall`` was reviewed in the same way, with the requirements, the plan, the locked
limits and the project as it stood. The last column names the run or check that covers each fix, and what the
eighth sign-off run (runs/signoff_eighth.rst), the second clean-checkout ``make signoff`` of both levels, showed
of it. That run signed ``vxc_tall`` off and failed ``vxc`` on one hold path in ``shift`` mode, so the rows that
need both levels stay open. The seventh run before it (runs/signoff_seventh.rst) failed ``vxc_tall`` on its drop
goal and gave ``vxc`` no verdict.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - ``make signoff`` stays on ``vxc``, so the project's clock insertion, SLVT, scan, reset and floorplan
       checks and the TT and FF drop runs never see ``vxc_tall``, and its ``--release`` has no recorded figures
       to compare. In R0 the parent array's clock pin is 164.7 um up its edge, about 295 um from the clock port
       against 179 um in ``vxc``, whose insertion margin is 41 ps.
     - serious
     - ``make signoff`` runs both levels, each with ``--record`` into its own record, its corner runs and the
       project's checks. The array stands in MX with its pins still west, so its clock pin is 1.9 um above its
       south end, about 134 um from the ``clk`` port in the floorplan (doc/spec.rst, Derivative vxc_tall).
     - the clean-checkout ``make signoff`` of both levels; scripts/clock_insertion.tcl on the clock tree and
       final databases of ``vxc_tall``, the parent array's clock pin included. Eighth run: the project's checks
       and corner runs ran on both levels and passed; ``vxc_tall`` clock insertion 332.4 ps at most, the 13 SRAM
       clock pins at most 311.6 ps; ``vxc_tall`` wrote its own 20 record rows, which its ``--release`` run
       compared; ``vxc`` failed one shift-mode hold path (its project checks and corner runs passed). Ninth
       run (commit df01ba2, runs/signoff_ninth.rst): both levels SIGNOFF PASS, the project's checks and corner
       runs of both passed, ``vxc_tall`` with the same figures; its ``--release`` run compared its own
       recorded rows and passed 22 of 22 (closed)
   * - D2
     - ``make handoff`` and ``make ci`` read only ``vxc``, whose layout has 89 opens on the kit's abstract, so
       the wrong block would be delivered and the shared stages reach ``vxc_tall`` untested.
     - serious
     - ``make handoff`` builds a folder for each level. CI places both levels side by side and runs
       ``signoff run --early`` and the floorplan check on each.
     - the CI log with both levels (landing CI of commit 92d7570 passed in 2,042 s); the hand-off manifest of
       ``vxc_tall`` from the eighth run, 45 files from the signed-off database (runs/signoff_eighth.rst), and
       from the ninth run, release 1.1, 45 files, commit df01ba2, clean tree (runs/release_1_1.rst); the landing
       CI of commit df01ba2 passed in 1,513 s (closed)
   * - D3
     - "Only the floorplan and the grid differ" is false. Every stage's setup and the GDS merge read the turned
       abstract unless told otherwise, the floorplan check holds the core and parent orientation of ``vxc``,
       and the sign-off sources hold the 15 bumps of ``vxc`` where the derivative has 20. ``vxc_tall`` would
       route to M5 pins again.
     - serious
     - The level also selects the parent array's abstract (setup, GDS merge, ``[[macro]]``), the floorplan
       check's figures and the sign-off sources. Nothing in the ``vxc_tall`` build reads a changed abstract.
     - sign-off ``macros``, ``lvs``, ``routing`` and ``drc`` of ``vxc_tall`` on the kit's abstract in the
       clean-checkout ``make signoff``; scripts/check_abstracts.py on build/vxc_tall. Eighth run: all four
       groups passed with no abstract named, and the check passed (15 logs, 13 read LEFs, each the kit's); the
       ninth run repeated both (closed)
   * - D4
     - A rebuild of ``vxc`` through placement cannot see a change to the clock tree, repair, route or final
       scripts, and the margins of release 1.0 are thin (drop 1.96% against 2.0% at SS, setup +27.8 ps, hold
       +8.9 ps).
     - serious
     - After the last change to a shared script, the clean-checkout ``make signoff`` rebuilds ``vxc`` in full,
       and its ``record`` group holds its figures within 2% of those of release 1.0.
     - the ``vxc`` verdict and ``record`` group of that run, which ``make signoff`` now runs without
       ``--record`` so that the group compares. Eighth run: ``vxc`` was rebuilt in full and its ``record`` group
       passed, each of 20 figures within 2% of release 1.0 (setup +30.5 ps against +27.8, power 87.28 against
       87.27 mW; outside the record, drop at SS 1.96% as in release 1.0); its verdict is FAIL on one hold path of ``shift`` mode,
       -4.1 ps. Ninth run, the clean-checkout ``make signoff`` of commit df01ba2 after the last change to a
       shared script (flow/reset_tree.tcl): ``vxc`` rebuilt in full, SIGNOFF PASS, ``record`` 22 of 22 (setup
       +25.5 ps against +27.8, hold +8.3 ps against +8.9, power 87.28 against 87.27 mW, drop at SS 1.957%),
       and the reset synchronizer's ``shift`` hold path at +40.4 ps (closed)
   * - D5
     - ``vxc_tall`` starts below the requirements' 53% utilization (47.3% at its floorplan stage), and a SIGNOFF
       PASS against its own limits would read as meeting the requirements.
     - serious
     - signoff/pending holds a row for the derivative's outline. The specification derives the outline and
       states the miss and its cause (Derivative vxc_tall). The README and the integration notes say that
       ``vxc_tall`` does not meet the requirements' outline and why, and give its own outline, bump origin and
       pin table.
     - the ``outline_vxc_tall`` row of signoff/pending; the README's targets table for both levels, which
       shows the starting utilization of ``vxc_tall`` as not met

Findings on the load-rate change
--------------------------------

The plan of the load-rate change (release 1.2: the 10-bit home, the eight-entry write queue with a drain per
bank, and the lookup path) was reviewed with the requirements, the plan, the locked limits and the project as it
stood, by working sequences of points through the changed hasher cycle by cycle and recomputing the rate
targets with a cycle model of the probe, queue and drain schedule. LR6 was found by reading the top-level
testbench. The rows are numbered LR to keep them apart from the layout findings above.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - LR1
     - Every allocation lands in the first bank of its pair, so in the distinct-homes tile a pair-0 point reads
       and writes bank 0, 512 bank-0 accesses for 256 points. ``random_01`` writes 753, 215, 907 and 154 points
       into banks 0 to 3, and eight entries with a drain per bank give about 0.90 where 0.95 is needed.
     - serious
     - The home becomes a 10-bit slot whose bit 0, the parity of the window, picks the first bank of each pair.
       The windows are unchanged, so labels and overflows are unchanged (doc/spec.rst, Voxels and hashing). The
       one-bank tile is rebuilt for the new home with 128 voxels.
     - ``make unit-hasher`` (seed 1): random points 0.995, distinct homes 0.994. ``random_01`` writes 451, 517,
       502 and 559 points into banks 0 to 3 (model). ``test=load_rate`` gives 0.817 for ``random_01`` against
       its allowed 0.817, and the goal ``bench_load_rate_random`` of both levels holds it to 0.776. The
       eleventh sign-off run, the clean-checkout ``make signoff`` of release 1.2, judged the goals of
       ``vxc_tall``: ``bench_load_rate_random`` 0.817 (at least 0.776) and ``bench_load_rate_scatter`` 1.0 (at
       least 0.95) passed (runs/signoff_eleventh.rst). The goals of ``vxc`` were not judged: its run stopped in
       the ECO
   * - LR2
     - The random-key target counted later-step points, but each later step costs two cycles and a point needs
       about 1.4 on average, so the bound was below the target in 189 of 200 random tiles.
     - serious
     - The bound is ``n / (n + 2L)`` with ``L`` the later probe steps. The unit testbench prints ``L`` and holds
       the rate to 95% of the bound.
     - ``make unit-hasher`` (seed 1): 75 later steps, bound 0.773, rate 0.771; seeds 2 to 4 also pass
   * - LR3
     - The worst ``vxc`` setup paths of the second and fourth runs ran from ``queue_valid`` through the
       reservation, issue and drain choice to a hash bank's ``wd_in``. An eight-entry choice per bank behind the
       issue would add an adder, a priority level and an 8:1 multiplexer, and a reservation "less those that
       drain" depends on the issue that it decides.
     - serious
     - Each bank's entry is chosen from registers and its word driven on the data pins in every cycle. The
       issue reaches only the enables, write strobes and address selects. The reservation counts only the
       drains outside the candidate's pair.
     - placed timing at SS of both levels with the bank data pins' worst path, and the global routes of ba6c1dd
       at -33.2/-34.5 ps before and +11.8/+11.1 ps after the repair on their parasitics (runs/load_rate_place.rst);
       ``vxc_tall``'s final database at +23.9 ps in the tenth run (runs/signoff_tenth.rst); sign-off ``slack``
       of ``vxc_tall`` in the eleventh run, which began with an empty build folder: passed, +23.9 ps at SS on a
       hash bank's read into the select stage (runs/signoff_eleventh.rst). ``vxc`` in that run: +4.2 ps at its
       ECO's first new route, no sign-off (open). Twelfth run, the status-crossing RTL laid out anew:
       ``vxc_tall`` passed at +14.3 ps at SS, from a bank-select register of the queue through bank 0's drain
       selection to its ``wd_in`` (runs/signoff_twelfth.rst)
   * - LR4
     - M(K), N(Z), P(K) issue in consecutive cycles with K in the other pair. M merges into entry E while E
       drains its old word (head L) beside P's read. If P forwards from the drained copy, it links to L with
       count n+1 and M drops out of the list.
     - moderate
     - The key is compared in the issue cycle with the entries valid then, and the forwarded word is read at
       the select stage from the matched entry's registers, which a drain leaves in place and a merge at
       that edge rewrites with the newer word.
     - ``make unit-hasher`` case c (P links to M with count n+2, 6 of 9 timings reach the event) and case b;
       500 random tiles against the model
   * - LR5
     - A lookup register of about 252 bits clocking through the pair phase adds about 2.4 mW, 2.75% of the
       87.3 mW window, and takes the SS drop of ``vxc`` from 1.957% to about 2.01% against 2.0%.
     - moderate
     - No lookup register is added. The scheduler's row buffer loads on every walk read, so the bank outputs
       no longer reach its enable. The queue's entry fields sit behind a clock gate that is open only in the
       load phase.
     - drop at SS of ``vxc_tall`` in the tenth run: 1.66% (VDD) and 1.59% (VSS), against 1.65% and 1.61% in
       release 1.1 (runs/signoff_tenth.rst); eleventh run, which began with an empty build folder: ``vxc_tall``
       87.16 mW in the window at SS (release 1.1: 87.67 mW), drop 1.66% and 1.59%, the goal of 2.0% passed
       (runs/signoff_eleventh.rst). The power and drop of ``vxc`` on this RTL are not measured: its run stopped
       in the ECO (open)
   * - LR6
     - The directed run checks the first-label latency of ``r2_pair`` against 311 cycles taken from the frozen
       RTL, which the specification does not state. A lookup cycle added by the path fix would fail it, and
       changing the number would be a test changed to pass.
     - moderate
     - The specification derives the latency from the pipeline (Throughput, Label latency). The lookup path is
       fixed without a cycle, so the derived figure is 311, as before.
     - ``test=directed`` holds the derived figure; a copy with 312 failed
