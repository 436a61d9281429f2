Load-rate RTL judged at placement
=================================

The RTL of release 1.2 (the 10-bit home, the eight-entry write queue with a drain per bank, the per-bank select
and the scheduler's row buffer) was synthesized and placed on both levels in the build folder of the working
checkout with ``make synth`` and ``make LEVEL=... place``, six times while the hasher's select stage was
reworked. The fourth pass is the RTL of commit 37f08b5, whose place-stage log holds the new reports of
flow/place.tcl (hash bank data, hash lookup), and the sixth that of commit ba6c1dd. Figures use ideal clocks
and placement parasitics at SS,
with the scan flops, clock gates, uncertainty and derates of constraints/vxc_func.sdc, as in the flow's own
report at the end of the place stage. Endpoint lists were read from the placed databases with
``report_checks -group_path_count 40 -endpoint_path_count 1`` after ``set_estimates`` and
``estimate_parasitics -placement``. The working checkout routed nothing; a clean-checkout run of 37f08b5 reached
global routing (below).

Size
----

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (ninth run)
     - fourth pass (37f08b5)
     - sixth pass (ba6c1dd)
   * - hasher cells, synthesis
     - 6,368
     - 9,911
     - 10,303
   * - cells, synthesis
     - 56,174
     - 59,701
     - 59,932
   * - flip-flops
     - 6,523
     - 6,830
     - 6,948
   * - starting utilization, ``vxc`` / ``vxc_tall``
     - 53.0% / 47.3%
     - 54.2% / 48.4%
     - 54.3% / 48.4%
   * - placed cells, taps aside, ``vxc`` / ``vxc_tall``
     - 52,521 / 52,467
     - 55,800 / 55,574
     - 55,788 / 55,820
   * - utilization after placement, ``vxc`` / ``vxc_tall``
     - 52.6% / 47.0%
     - 53.9% / 48.0%
     - 53.9% / 48.2%

The hasher grew by about 3,900 cells against the 1,500 of the plan. Most of the growth is the four drain
selections, each an 8:1 choice of a 71-bit entry (word and row), the 288 added entry registers with their load
multiplexers, and the forward and slot compares over eight entries. The sixth pass adds the 117 key registers of the point buffer. The outline is fixed, so the
starting utilization of ``vxc`` rose to 54.3%.

Timing at placement
-------------------

.. list-table::
   :header-rows: 1

   * - Pass
     - ``vxc``
     - ``vxc_tall``
     - worst path
   * - release 1.1 (ninth run)
     - +47.5 ps
     - +27.0 ps
     -
   * - 1: first queue RTL, slot words chosen by a bank multiplexer ahead of the compare
     - -39.4 ps
     - not read
     - hash bank read, key compare, slot decision, ``commit_next``
   * - 2: compares per bank, slot decisions after a multiplexer of the compare bits
     - -58.5 ps
     - -66.4 ps
     - the same
   * - 3: decisions per bank, forwarded terms from registers
     - -12.5 ps
     - -52.7 ps
     - hash bank read, key compare, retry, ``unissued``
   * - 4: retry per pair from the mismatch of each bank, ``unissued`` derived
     - -16.7 ps
     - -6.0 ps
     - ``vxc``: reset synchronizer to ``lbl_tvalid``; ``vxc_tall``: bank read to ``point_count``

In the first two passes the head and count of the open voxel passed seven gates after the key compare, through
the slot decision, the forwarding multiplexer and the register's load multiplexer. The second pass also let the
reservation reach the eighth queue entry, which does not touch this path. The third pass takes the append and
allocation decisions per bank, from each bank's compare and that of the other bank of its pair, with the
forwarded head and count from registers. That moved the worst path to the retry, which reached the buffer
counters through four more gates. The fourth pass writes the retry as the mismatch of both banks of the probed
pair against terms gathered from registers, and drops the ``unissued`` counter, which always equalled
``point_count`` less the point in the select stage.

Worst paths of the fourth pass, ``vxc_tall``::

    rd_out[55] (fakeram_256x64)      239.8
    XNOR2x2, OR4x1, OR5x1, OR4x1      484.9   key compare of bank 2
    BUFx6f, AO21x1, OR3x1             607.9   mismatch, pair held by other keys
    OA211x2, OA211x2, OA21x2, OR2x2   756.9   retry and the count update
    ... point_count[1]_reg/D          835.6   slack -6.0

    hash bank data:   queue_valid[0] -> g_bank[2] wd_in[37]    slack +120.5
    hash lookup:      g_bank[2] rd_out -> u_scheduler.walk_row  slack +125.5

In ``vxc`` the worst hash select path ends at ``point_count`` with -1.3 ps, and those into the open-voxel
register have +2.6 ps or more. Its worst path, -16.7 ps, runs from the core reset's second
synchronizer stage through the reset tree's short branch (135 ps of wire) and the ``lbl_tvalid`` gate (106 ps) to
the port, as in the placement runs of ``vxc_tall`` (runs/vxc_tall_place.rst), where the repair stage closed it.

The paths into the hash banks' data pins, which the plan moved off the issue decision, have +115.9 ps
(``vxc``) and +120.5 ps (``vxc_tall``). The lookup path of release 1.1's worst ``vxc_tall`` endpoint, bank read
into the scheduler's list registers, is no longer among the 40 worst endpoints, and the worst path out of the
bank reads into the scheduler has +110.5 ps and +125.5 ps.

Clean-checkout run of 37f08b5, stopped at global routing
--------------------------------------------------------

``make signoff`` ran in a fresh clone of commit 37f08b5 (empty build folder and HOME, the locked limits beside
it) from 01:55 and was stopped at 02:45, after the global routing of both levels, because the estimate there
left too little for the step to extracted wires. ``.ci/run`` ran in a second fresh clone beside it and passed
its 12 steps in 2,066 s.

.. list-table::
   :header-rows: 1

   * - Stage, worst setup at SS
     - ``vxc``
     - ``vxc_tall``
     - ``vxc`` / ``vxc_tall``, release 1.1 (ninth run)
   * - after repair, placement parasitics
     - +8.8 ps
     - +8.1 ps
     - +18.9 ps / +27.8 ps
   * - global routing estimate
     - -27.7 ps (TNS -454.6 ps)
     - -14.5 ps (TNS -260.1 ps)
     - +0.1 ps / -10.9 ps
   * - sign-off
     - not reached
     - not reached
     - +25.5 ps / +3.3 ps

Release 1.1 gained 14 to 25 ps from the global routing estimate to sign-off, which would leave both levels
near zero. The two worst paths at global routing were new::

    vxc:      select_key[7]_reg (clock 334.2, QN 448.1, 13 loads per bit), buffer, XOR2, OR4, OR4, OR4,
              OR5 (825.3, the compare with a queue entry), AND4, AND5, AND2, AND4 (forward), buffer,
              AO221, AO221, OA211 -> store_word[51]_reg/D 1180.5, slack -27.7
    vxc_tall: commit_bank[0]_reg, XNOR2, AND4, AND5, AND4 (slot compare with an entry), NOR2, AND4, AND3,
              NAND2, OR3, OR2, AO21 (the free-entry chain), two buffers, NAND2, OA211
              -> queue_head[1][21]_reg/D 1131.2, slack -14.5

The forward compares ran from the select stage's key register, which also drives the four bank compares,
against every entry, and the forward decision then gated the bank path's head and count. The queue's free
entry was chosen behind the slot compares, one entry after another.

Fifth pass
----------

The forward compares move to the issue cycle: the key being issued is compared with the entries valid in that
cycle and with the slot write that the open voxel makes at the same edge, and the hits are registered. The
select stage reads the matched entry's registers, which hold the newest word of that slot at that time,
whether the entry drained (it keeps its registers) or a merge rewrote it at that edge, so the copy flags of
drained entries are no longer needed. The lowest free entry is found from the valid bits alone, beside the slot
compares. flow/repair.tcl repairs setup to a margin of 20 ps instead of 5, to cover the fall from the repair
estimate to global routing that this run showed.

The sixth pass keeps each point's key in the point buffer from the hash, on the queue's clock, so that the
issue's compares start from a register instead of the voxel shift. It is the RTL of commit ba6c1dd.

.. list-table::
   :header-rows: 1

   * - Pass
     - ``vxc``
     - ``vxc_tall``
     - worst paths
   * - 5: forward compares at the issue, free entry from the valid bits
     - -7.5 ps
     - +0.7 ps
     - ``vxc``: reset to ``lbl_tvalid``, hash paths +33.7 ps and more; ``vxc_tall``: the issue's compare
       into ``select_queue_hit``, the open-voxel register +15.9 ps
   * - 6: the key kept in the point buffer
     - -59.8 ps
     - -32.2 ps
     - bank read, key compare, append decision, head and count into the open-voxel register; the retry
       into ``point_count`` and ``head_ptr``

The sixth pass changed no gate between the banks and the open-voxel register, yet synthesis and placement gave
that path 50 to 90 ps less than in the fifth. Its worst instance in ``vxc`` runs through 11 cells after the
bank read, with 82 and 78 ps on an OR3 and an AO222 that drive long wires and a 39 ps buffer ahead of the
register. The select logic of the last four passes lies between -60 and +34 ps at placement for the same
function, so the placement figure of this stage does not decide it. The repair stage, with its setup margin
now 20 ps, and the routed database do.

A clean-checkout ``make signoff`` of commit ba6c1dd was started at 03:41 in a fresh clone, with ``.ci/run`` in
a second clone beside it, which passed its 12 steps in 1,900 s. The run placed both levels exactly as the
working checkout had (-59.8 and -32.2 ps), and the repair stage with its 20 ps margin brought them to +17.9 ps
(``vxc``, a hash bank's data pin) and +20.4 ps (``vxc_tall``, a hash bank's address), against +8.8 and +8.1 ps
for 37f08b5 with 5 ps. Global routing then read -33.2 ps (TNS -771.8 ps) and -34.5 ps (TNS -607.3 ps)::

    vxc:      commit_bank[0]_reg (clock 342.4, QN 456.3), XOR2, OR4, OR4, OR5 (706.1, the slot compare with
              an entry), AND4, AND3, INV, OR3, OR2, AO21 (917.0, merge or free entry), BUFx6f, BUFx10,
              NAND2 (104.8 ps into its load), OA211 -> queue_count[0][40]_reg/D 1172.1 on queue_clk, slack -33.2
    vxc_tall: u_union_find.queue_popped_reg, XNOR2, BUFx10, AND2 (144.8 ps), AO21, OA211, OR3, AO21, AND3,
              AOI211, OA33, AO31, BUFx6f -> u_parent addr_in[10] 1143.4, slack -34.5;
              commit_row[5]_reg to queue_head[1][18]_reg, the same queue path, -32.2

The forward compare left the worst paths. The queue's take decision is now the hasher's worst: the open-voxel
register's slot is compared with every entry, the merge-or-allocate choice follows, and the choice then loads
72 bits in each entry, all in one cycle. The union-find's chase into the parent array's address, which the
plan gives 568 ps for wire and one multiplexer, reached -34.5 ps in ``vxc_tall`` through a 145 ps AND2 on a
long wire; in release 1.1 it was not among the worst paths at this stage. Release 1.1 gained 14 to 25 ps from
global routing to sign-off, which would leave both levels about 10 to 20 ps short. The run was stopped at
04:56 in the detailed routing of ``vxc``, which was not read.

Seventh pass
------------

Commit ddef5d2 took the slot compare out of the commit cycle. The select stage already compares its row with
every entry for each bank, and it now registers beside the open voxel the entry that will hold the chosen slot
in the commit cycle: an entry of that slot that does not drain at the edge, or the entry that the open voxel's
write of the same slot takes at that edge. The commit merged into that entry or took the lowest free one.
``make unit-hasher`` (seed 1), whose monitor checks that every merge takes the entry of its slot and that no
two valid entries hold one slot, and ``make bench`` pass with the same rates, and the CI sign-off groups passed
on it (survivors 0, 4, 15 and 92).

Placed in the working checkout, ``vxc_tall`` read -47.4 ps (TNS -651.7 ps) against -32.2 ps for ba6c1dd. The
new register took the worst seven endpoints: its input waits for the bank decision (``select_slot_bank``),
then selects among the per-entry slot matches and adds the open voxel's take, all in the select cycle, which
is already the hasher's tightest. The change moved the compare from the commit cycle into the select cycle
rather than removing it, so it was reverted (commit 22cbea2), and the RTL of the branch is again that of
ba6c1dd. ``vxc`` was not placed.

Eighth pass: repair on global-route parasitics
----------------------------------------------

The two worst paths of the ba6c1dd global routes both gained delay on wires that the repair stage had judged
by placement estimates. In ``vxc`` the queue's take decision (``u_hasher.commit_bank[0]_reg`` to
``u_hasher.queue_count[0][40]_reg``) spends 830 ps in 14 stages, with a 104.8 ps NAND2 at the end of the load
fanout, and is launched on ``hasher_clk`` 53 ps after ``queue_clk`` captures it (late and early derates
included; 7.6 ps given back by reconvergence). In ``vxc_tall`` the union-find's ``queue_popped_reg`` reaches the
parent array's ``addr_in[10]`` through a 144.8 ps AND2x2 on a long wire, and the array's clock pin is reached
55 ps before the launching register (31.3 ps given back). Both levels had read +17.9/+20.4 ps after repair.

The flow had no repair after global routing. In a scratch session on each global-route database of the
clean run of ba6c1dd (6 threads: openroad, ``estimate_parasitics -global_routing``, then ``repair_timing``
for setup with a 10 ps margin and for hold with 10 ps between ``global_route -start_incremental`` and
``-end_incremental``, with ``detailed_placement`` in between):

.. list-table::
   :header-rows: 1

   * - Level
     - before: setup / TNS / hold, ps
     - after: setup / TNS / hold, ps
     - buffers, resized cells, hold buffers
     - time
   * - vxc
     - -33.2 / -771.8 / +3.8
     - +11.8 / 0.0 / +10.0
     - 21, 19 (15 threshold swaps), 88
     - 82 s
   * - vxc_tall
     - -34.5 / -607.3 / -5.3
     - +11.1 / 0.0 / +10.1
     - 26, 39 (34 threshold swaps), 120
     - 153 s

The incremental global routes closed without overflow, and no slew or capacitance violator was listed
afterwards. The step is now in flow/route.tcl, ahead of antenna repair. The clock-branch imbalances named above
are left as they are: the repair absorbs them, and the branch balancing of flow/cts.tcl (one buffer a round,
14 ps window) is unchanged.

Sign-off groups of CI
---------------------

``signoff run signoff/vxc.toml --only lock,design,bench,coverage,mutants``, as ``make ci`` runs it in a fresh
clone, passed on both commits. Every new hasher unit test passed beside it (``make unit``).

.. list-table::
   :header-rows: 1

   * - Commit
     - lines / branches covered
     - mutants caught, all / control
     - survivors
   * - 37f08b5
     - 99.85% / 99.79%
     - 90.0% / 95.0%
     - 0, 4, 15, 92
   * - ba6c1dd
     - 99.85% / 99.80%
     - 93.3% / 95.0%
     - 4, 15, 92

No survivor lies in the changed hasher or scheduler logic. Mutants 0 (the applied shift loading at every legal
word), 4 (a point-store walk count bit), 15 (the lane gate's enable stuck at 1, mutant 14 before the fourth clock
gate was added) and 92 (a lane size register's reset) are those argued in
runs/mutant_survivors.rst.

Open
----

At global routing of ba6c1dd, before the eighth pass, both levels missed by about 33 ps, on the queue's take
decision and, in ``vxc_tall``, on the union-find's chase into the parent array. Moving the queue's slot compare
into the select stage (ddef5d2, reverted) made the select cycle worse at placement. The repair on global-route
parasitics (eighth pass) reads +11.8/+11.1 ps on those databases; setup after detailed routing, the ECO and
sign-off is judged only by a full run of the flow with that step.
