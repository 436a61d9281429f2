Thalassa-VXC specification
==========================

Thalassa-VXC clusters the non-ground lidar points of one tile at a time. A point is quantized to its voxel,
whose edge is two to the power of the voxel shift and is at least the clustering radius. Voxels are kept in a
1,024-slot open-addressed hash table, and every point pair that lies in one voxel or in a voxel and one of its
13 forward neighbors is tested for exact squared distance against the radius squared. Matching pairs are merged
in a union-find array, and every point of the tile leaves with its cluster ID. The block is the level ``vxc``,
built flat in ASAP7, with the core clock ``clk`` at 888 ps and the control ring clock ``ring_clk`` at 5 ns.
The level ``vxc_tall`` builds the same design in a taller outline in which the parent array stands (Derivative
vxc_tall).

The RTL is frozen at the outline of the Floorplan section (die 240.678 x 162.000 um). A later RTL change needs a
reason from a report, a review or a failing test.

The ports, the ring frame and the registers are listed in the interface description (doc/interface.rst). This
document defines the function, the unit contracts inside the block, the resets, the floorplan and the clocking.

Tile processing
---------------

A tile passes through the phases below. The current phase is readable in the status register.

.. list-table::
   :header-rows: 1

   * - Phase
     - Code
     - Activity
   * - idle
     - 0
     - ``pt_tready`` is low. The block waits for ``pt_tvalid``.
   * - clear
     - 1
     - All 1,024 hash slots are written invalid, 256 cycles with the four banks written together. Entered after
       every core reset.
   * - config
     - 2
     - The configuration word is requested from the ring and checked.
   * - load
     - 3
     - Points are accepted, hashed, inserted and linked.
   * - pair
     - 4
     - The scheduler walks the occupied slots and the lanes test point pairs. Matches are merged.
   * - label
     - 5
     - Points are resolved in index order and labels are sent. The hash table is cleared for the next tile in
       cycles 2 to 257 of the phase, because the scheduler starts the clear at the change from pair to label.

After a core reset the block clears the table and then waits in idle. ``pt_tvalid`` is seen at the first rising
edge of ``clk`` at which it is high, counting from the edge at which the block enters idle. The block then
requests the configuration word from the ring. A word is legal when the voxel shift is at least 3 and the radius
is at most two to the power of the shift. A legal word is applied to the tile, the configuration error bit is
cleared and the load phase starts. An illegal word sets the configuration error bit, leaves the previous applied
configuration in place and is requested again, for as long as it stays illegal, so a write of a legal
configuration releases the waiting tile. A ring write is complete when its response is presented at
``ring_out``. The node writes the register as it moves the response into its output register, and the
crossing's holding register follows at the next ring edge, before the request that ``pt_tvalid`` starts can reach
the ring side. Every ring write completed before ``pt_tvalid`` is seen therefore applies to the tile.
``pt_tready`` stays low in every phase but load.

A tile ends with the point that carries ``pt_tlast``, or with its 2,048th point, which is then taken as the last.
The point index is the arrival position in the tile, from 0. In the load phase ``pt_tready`` falls only when the
hasher cannot take another point (see Load rate), and it falls for good after the last point of the tile is
accepted.

The label phase sends one label per point in index order. Cluster IDs are numbered from 0 in the order in which
the resolve reaches the first point of each cluster, so a cluster's ID follows its lowest point index and the
output depends only on the tile and the configuration. A point that belongs to a set smaller than the minimum
cluster size, or whose voxel found no hash slot, is labeled noise with ID 0xFFFF. A minimum size of 0 or 1 makes
every point that found a slot part of a cluster. The next tile's load does not overlap the label phase: the
block returns to idle once the last label has been taken and the table clear has ended.

Voxels and hashing
------------------

The key of a point is its three coordinates shifted right arithmetically by the voxel shift, each kept to 13
bits, packed with x in bits 12:0, y in bits 25:13 and z in bits 38:26. With a shift of 3 or more the 13 bits hold
the whole quotient.

The home of a key is a 10-bit slot number. Its bits 9:1 are the exclusive OR of the key's bits 8:0, 17:9, 26:18
and 35:27 and of bits 38:36 placed at bits 2:0, and bit 0 is the exclusive OR of all 39 key bits. Bits 9:2 give
the home row, bit 1 the first bank pair ``p`` and bit 0 the first bank ``f`` within each pair. Every key bit
enters exactly one of bits 9:1, so bit 0 is also the parity of bits 9:1 and a home always has an even number of
ones.

Slot ``s`` is word ``s >> 2`` of bank ``s & 3``, so the home is the number of the first slot probed. The probe
visits four steps of one bank pair each, and in pair ``q`` bank ``2q+f`` is probed before bank ``2q+1-f``:

.. list-table::
   :header-rows: 1

   * - Step
     - Row
     - Pair
     - Banks in probe order
   * - 0
     - home row
     - ``p``
     - ``2p+f``, ``2p+1-f``
   * - 1
     - home row
     - ``1-p``
     - ``2(1-p)+f``, ``2(1-p)+1-f``
   * - 2
     - home row + 1 (modulo 256)
     - ``p``
     - ``2p+f``, ``2p+1-f``
   * - 3
     - home row + 1 (modulo 256)
     - ``1-p``
     - ``2(1-p)+f``, ``2(1-p)+1-f``

The eight slots that a key probes are those of the 9-bit home (bits 9:1 here) of releases 1.0 (commit 594aa8e)
and 1.1 (commit df01ba2), which probed the lower bank of each pair first. Each step covers one whole pair, and a
key that is not yet in a pair is placed there exactly when one of its two slots is free, whichever slot that is.
Every point therefore ends at the same step and in the same pair as in those releases, and the labels, cluster
IDs, pair tests and overflow counts of every tile are unchanged. Only the bank within the pair, and with it the
table layout and the slot-walk order, can differ.

Points are inserted in arrival order, and the outcome of each insert is the one that a sequential insert in that
order gives, whatever the timing of the inputs. A point appends to the first slot in probe order that holds its
key. If an invalid slot comes first, the point allocates it. If all eight slots hold other keys, the point
overflows: the hash-overflow count rises by one and the point is labeled noise. Because the table only grows
during a tile, every point of an overflowing voxel overflows too.

An allocation writes the slot word {valid, key, head = point index, count = 1} and links the point with the end
flag set. An append writes head = point index and count + 1, and links the point to the previous head. Each list
therefore runs from the newest point to the oldest.

Memory words
------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Bits
     - Field
   * - hash slot (64)
     - 63
     - valid
   * -
     - 62:24
     - voxel key
   * -
     - 23:13
     - list head, point index
   * -
     - 12:1
     - point count
   * -
     - 0
     - spare, written 0
   * - point store (64)
     - 15:0, 31:16, 47:32
     - x, y, z
   * -
     - 58:48
     - next point in the list
   * -
     - 59
     - end of list
   * -
     - 63:60
     - spare, written 0
   * - parent array (39)
     - 38:28
     - parent index
   * -
     - 27:16
     - set size, valid at a root
   * -
     - 15:5
     - cluster ID, valid at a root
   * -
     - 4
     - cluster ID valid
   * -
     - 3:1
     - spare, written 0
   * -
     - 0
     - overflow, the point found no slot

Point ``i`` lies in point store bank ``i & 7`` at word ``i >> 3``, and in parent array word ``i``.

Pair test
---------

The scheduler reads the hash table one row at a time, all four banks together, from row 0 to row 255, and visits
the valid slots of a row in bank order. Each valid slot is a center voxel. For a center key (kx, ky, kz) the 13
forward neighbors are the keys (kx+dx, ky+dy, kz+dz), each sum kept to 13 bits, for the offsets that come after
(0, 0, 0) in the order of (dx, dy, dz) with each offset in -1, 0, 1 compared as a tuple: (0,0,1), (0,1,-1),
(0,1,0), (0,1,1), (1,-1,-1) and so on to (1,1,1). A neighbor is found by the same probe as an insert, reading
both pairs of a row together, and is absent at the first invalid slot or after step 3.

A center voxel with ``n`` points is handled in passes of up to ``LANES`` residents. Pass ``k`` loads points
``k*LANES`` onward of the center list into the lanes, one resident each, and tests each resident as it is loaded
against the residents already held. It then streams the rest of the center list, after the residents, and the
whole list of every present forward neighbor, and every lane tests each streamed point against its resident.
Every pair inside a voxel and every pair between a voxel and each of its forward neighbors is thereby tested
exactly once. Two points match when the sum of the squares of their coordinate differences is at most the
radius squared.

The union-find merges the sets of every matching pair. Which set's root wins a link is free, because only the
membership of each set is visible at the ports.

Throughput
----------

``LANES`` is 6, the lane count that brings the placed design nearest the planned 50,000 cells after the first
synthesis (runs/synth_first.rst). A lane tests one pair per cycle. A pass loads its residents at one per two
cycles, the rate of one list walk, and then streams one point per cycle from two interleaved walks. The union-find
takes one event per cycle when the event's point already hangs under the common root, and stalls the stream
through ``event_hold`` otherwise.

Lane occupancy is the required pair-test count of a tile over ``LANES`` times the cycles from the tile's last input
handshake to its first label. The workload is the dense tile of 2,048 points, 16 in each of 128 voxels that form a
solid 8 x 4 x 4 block, with a voxel shift of 8 and a radius of 256 mm, equal to the voxel edge. Each point lies
at a uniformly random place in its voxel, and the points arrive in random order (``dense_tile`` in the reference
model, seed 1). The tile needs 280,576 pair tests.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Structural ceiling, two cycles per resident
     - 84.1%
     - 72.6%
     - 91.6%
     - 81.7%
     - 73.8%
   * - Ceiling in the power window
     - 84.1%
     - 72.6%
     - 91.7%
     - 81.8%
     - 73.8%

The ceilings come from the reference model (``python3 model/vxc_model.py``). With six lanes the testbench's
workload run (``test=workload``) measures 75.8%, against the goal of at least 70%. The difference from the
ceiling comes from the union-find's stalls (``event_hold``) and the pipeline latency at pass changes; the two
were not measured apart.

The power window is the middle half of the same window, printed by the workload run as ``power_from_ns`` and
``power_to_ns``. The model shows the lanes 84.1% busy there at six lanes, so the static drop limit of the
configuration is tightened by that ratio, from 2.4% to 2.0%. The figure was 84.2% with the home of releases 1.0
and 1.1, whose slot order visited the centers in another order.

Label latency
~~~~~~~~~~~~~

The label latency of a tile is the number of ``clk`` cycles from its last input handshake at ``pt_*`` to its
first label handshake at ``lbl_*``, with ``lbl_tready`` held high. Cycle 0 ends at the edge of the last input
handshake, and cycle k ends k edges later. Three steps lie in series: the end of the load phase, the slot walk
of the pair phase, and the resolve of point 0.

The load phase ends in the first cycle in which the last point has been accepted, ``load_idle`` has been high
for two cycles and the radius squared is ready. The scheduler forms the radius squared by shift and add in 32
cycles, starting at the edge where the configuration is accepted, so it is ready in the 33rd cycle after that
edge. With ``pt_tvalid`` held high the first point is accepted at the second edge after the configuration, so
the radius squared is ready in cycle 32 - n of a tile of n points sent back to back.

In the pair phase the slot walk issues one row read per cycle, rows 0 to 255 in turn. A row that holds a center
costs three more cycles: the read issued behind it is cancelled and issued again later, its slot data is
captured, and the center is taken into the lookup unit. The walk then waits while the 13 neighbor lookups of
that center are issued, one per cycle. The pair phase ends once the last walk read has returned and the
scheduler, the point store, the lanes and the union-find have been quiet for two cycles. The resolve then
starts with point 0, whose parent word is read in the second cycle of the label phase. When point 0 is the
root of its set, the find ends on that word, and the label passes the union-find's label register and the port
register in the next two cycles. Each further step to the root adds one cycle.

The case ``r2_pair`` (two points 10 mm apart in voxel (0, 0, 0), radius 256 mm, voxel shift 8) holds one
center, in row 0, and no neighbor voxel. Its first label is taken 311 cycles after its last point.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Last cycle
   * - last point in the point input register, taken into the hasher's point buffer
     - 1
     - 1
   * - probe issue, select and commit of the last point, which appends to the open voxel
     - 3
     - 4
   * - merged slot write drains from the write queue, ``load_idle`` rises
     - 2
     - 6
   * - ``load_idle`` seen for the second cycle
     - 1
     - 7
   * - radius squared ready (32 - n with n = 2), end of the load phase
     - 23
     - 30
   * - phase change to pair, read of row 0 issued, returned and captured
     - 3
     - 33
   * - center taken into the lookup unit
     - 1
     - 34
   * - 13 neighbor lookups issued
     - 13
     - 47
   * - rows 1 to 255 read
     - 255
     - 302
   * - last row read through the lookup register and the banks
     - 2
     - 304
   * - quiet for two cycles, end of the pair phase
     - 2
     - 306
   * - phase change to label, ``resolve_start``
     - 1
     - 307
   * - head access and parent read of point 0
     - 2
     - 309
   * - union-find label register
     - 1
     - 310
   * - label output port register, handshake at ``lbl_*``
     - 1
     - 311

The pass of the center does not appear in the table, because it lies under the slot walk. The center is
handed to the list commands in cycle 52, once its 13 lookups have resolved, and its two residents are loaded,
tested and merged by cycle 71. The hasher's write queue does not lengthen the latency either, because the last
slot write reaches its bank in cycle 5, well before the radius squared is ready.

The same steps give a rule for a tile of at most 15 points that all lie in one voxel, sent back to back with
``lbl_tready`` high. The radius squared ends the load phase in cycle 32 - n, the pair phase takes
256 + 3 + 13 + 4 = 276 cycles, and the resolve takes 5 cycles. The first label of such a tile of n points is
therefore taken 313 - n cycles after its last point, plus one cycle for each step from point 0 to its root. The
number of steps is free, from 0 to k - 1 for a set of k points, because the winner of a link is free.

The rule holds while the passes of the center end under the slot walk, which is quiet from cycle 305. A center in
row r is handed to the list commands in cycle r + 52. Its p passes (n / ``LANES``, rounded up) read
R = n + (n - ``LANES``) + ... + (n - (p - 1) ``LANES``) points of the center list at two cycles each, and each
pass after the first adds four cycles. Without matching pairs the passes, with the point store, the lanes and the
union-find behind them, are quiet from cycle r + 65 + 2R + 4(p - 1) on, so the rule holds for a center in row
240 - 2R - 4(p - 1) or lower. That row is 236 for two points, and 178 for fifteen points with six lanes (196 with
ten). For each row beyond it, the first label is one cycle later. Matching pairs add the union-find's finds and
links to the end of the passes, and every cycle that they add lowers that row by one. With point 0 alone and the
other fourteen of fifteen points in one cluster, for example, it is row 168 with six lanes.

Where a tile has more centers, the walk also waits for the lookup unit, which takes the next center only when the
current one has been handed to the list commands, and for neighbor probes that need a second row. The latency of
such tiles follows from the same steps but is not given by a closed rule. The directed run of the testbench
checks the figure of ``r2_pair``.

Configuration
-------------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Reset
     - Rule
   * - radius
     - 16
     - 256 mm
     - at most 2 to the power of the shift
   * - voxel shift
     - 4
     - 8
     - 3 to 15
   * - minimum cluster size
     - 12
     - 2
     - any; 0 and 1 act alike

The configuration crosses from the ring to the core as one 32-bit word by a four-phase request and acknowledge
handshake. The ring side answers from a holding register that follows the ring registers while the handshake is
idle and is frozen from the request until the acknowledge has fallen again, so a ring write during a handshake
never tears the word. The core raises a request only when its synchronized acknowledge is low. The status, the
hash-overflow count and the applied configuration cross back from the core to the ring by a second handshake of
the same kind, which the core repeats continuously, so the ring copies follow the core with the lag that the
interface description gives (Registers).

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` resets the ring. Both are active low and may be asserted at any
time, without relation to either clock. Each passes a two-flop synchronizer of plain flip-flops on its own clock,
so the internal reset asserts and releases only at a clock edge, two edges after the port changes. The
synchronized reset resets every other register synchronously, enables every clock gate while it is asserted, and
is ANDed into ``pt_tready``, ``lbl_tvalid``, ``ring_in_ready`` and ``ring_out_valid``. A transfer that completes
at the edge where the internal reset asserts was accepted before the reset and is lost with the rest of the
state. ``test_mode`` bypasses both synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect in its domain
     - Effect in the other domain
   * - core
     - The tile in progress is dropped. The table is cleared (256 cycles), the applied configuration returns to
       its reset value, the error bit and the overflow count are cleared, and the block waits in idle. Labels not
       yet taken are lost.
     - The ring registers are not affected. A configuration handshake in flight completes on the ring side when
       the request falls. The ring copies of the status keep the last word that the core sent before the reset
       until the core's first status request after the reset, which carries its reset values, is answered.
   * - ring
     - The ring registers return to their reset values. A frame in flight is lost.
     - The tile in progress keeps its applied configuration. A configuration request in flight is answered with
       the reset values, unless it was acknowledged in the ring cycle before the reset took hold, in which case
       the core takes the word from before the reset. The core's status request is held with its word through
       the reset and answered after the release, so until the core's next request is answered, the copies show
       reset values or the word of the core's last request before the release.

The minimum length of each reset is four cycles of its own clock: two for the synchronizer and two for the
internal reset to act on every register, gated ones included. Neither handshake needs a longer reset. Their
synchronizer flops and the status holding register are not reset, and a side raises its request only when it
sees the other side's acknowledge low. After a core reset the ring side may still hold a status request from
before the reset in its synchronizer, take the holding register and acknowledge it. The core therefore loads the
holding register and raises its first status request only 31 cycles after its internal reset is released, by
which time that capture and its acknowledge are over. The holding register then changes only while the handshake
is idle, and no acknowledge from before the reset completes a new request.

The holdoff covers a request from before the reset when ``ring_clk`` runs and its period is at most ten ``clk``
periods. The internal reset drops the request at a ``clk`` edge c0. The ring side can take the old request up to
its third edge after c0, and the acknowledge reaches the output of the core's synchronizer within three ``clk``
periods after that. The internal reset is asserted for at least four edges and the holdoff then counts 31, so the
core decides on the acknowledge that it samples 34 ``clk`` periods after c0. Three ring periods and three ``clk``
periods must therefore be shorter than 34 ``clk`` periods, which holds up to a ``ring_clk`` period of 10.3 ``clk``
periods.

A ring reset can return the configuration holding register to its reset value at the ring edge after the
acknowledge rose, and the core takes the word at the latest at the fourth ``clk`` edge after the acknowledge rises.
The ``ring_clk`` period must therefore be longer than four ``clk`` periods, so that a word acknowledged just
before the reset is taken whole. The interface description gives the resulting range of clock periods (Ports).

Load rate
---------

The hasher resolves points strictly in arrival order. A point leaves the point-input register into a three-entry
point buffer, is probed in the next cycle and has its slot resolved in the open-voxel register three cycles after
it entered the point-input register (five are allowed). A probe reads one bank pair. A point whose voxel equals
that of the point before it takes its slot from the open-voxel register and needs no probe. When a probe step
finds both slots held by other keys, the next step of that point is probed two cycles later and the younger
points wait.

Every slot write waits in an eight-entry write queue, in which writes to one slot are merged, so a slot has at
most one entry and the order of the drains cannot change the table. In every cycle each bank takes the
lowest-numbered entry addressed to it, unless the probe, a scheduler lookup or the table clear uses that bank.
Up to two entries therefore drain beside a probe and four without one. The entry of each bank is chosen from
registers alone and its word is driven on the bank's data pins in every cycle, and the probe issue acts only on
the bank enables, write strobes and address selects.

A probe issues only while the entries in use, plus one for a point in the open-voxel register that writes a
slot and one for a point in the select stage, do not exceed eight plus the drains that are certain in that
cycle. A drain is certain in each bank outside the candidate's pair that has an entry, because it happens
whether or not the probe issues. The candidate's own write is not counted. When a probe issues at that bound,
the next cycle either cannot issue, so every bank that has an entry drains, or has a certain drain of its own,
and the candidate writes two cycles after its issue. The occupancy model (``python3 model/queue_occupancy.py``)
searches every sequence of probes, pairs, merges and retries under this rule: it reaches 1,230 states, never
loses a write and fills all eight entries. With the candidate counted as well, the eighth entry is never used,
and with one entry more promised, a write is lost.

A point is forwarded from the open voxel or from a queue entry that holds its key, and the open voxel wins
because it is younger. The key compares are made in the issue cycle, against the entries valid in that cycle
and against the slot write that the open voxel makes at the end of it, and the select stage reads the head,
count and slot from the matched entry's registers. At that time they hold the newest word of the slot: an entry
that drained in the cycle of the probe's read keeps its registers, although the probe cannot see that write,
and an entry that a merge retook in that cycle holds the merged word. A slot of the probed pair that the open
voxel or a valid entry holds counts as taken for an allocation.

``pt_tready`` falls when the point buffer is full. With ``pt_tvalid`` held high this happens only while a point
needs a later probe step or the queue has no room for another probe.

Every later probe step costs two cycles, so a tile of ``n`` points that need ``L`` later probe steps in all
(a point resolved at step ``k`` counts ``k``, an overflowing point counts 3) has an allowed rate of
``n / (n + 2L)`` points per cycle. When every slot write falls in one bank, each point reads and writes that
single-port bank, and the rate is bounded at 0.50. That case stays below one point per cycle and is listed in
signoff/pending.

The load time of a tile is the number of cycles from its first to its last point accepted at ``pt_*``, both
counted, with ``pt_tvalid`` held high, and its rate is the number of points over that time, so ``n`` points
accepted at ``n`` consecutive edges give 1.00. Whatever the order of its voxels and banks, a tile loads in at most
``2(n + L)`` cycles. The unit testbench tests/unit/hasher_tb.sv measures the rates below in its default run
(``make unit-hasher``, seed 1).

.. list-table::
   :header-rows: 1

   * - Tile
     - Points
     - Voxel shift
     - Later probe steps
     - Allowed rate
     - Points per cycle
   * - random points in 8 x 8 x 4 voxels
     - 2,048
     - 8
     - 0
     - 1.00
     - 0.995
   * - every point a new voxel, 512 distinct homes
     - 512
     - 3
     - 0
     - 1.00
     - 0.994
   * - every point a new voxel, 512 random keys
     - 512
     - 6
     - 75
     - 0.773
     - 0.771
   * - every slot write in bank 0 (128 voxels visited in turn)
     - 2,048
     - 3
     - 0
     - 0.50 (one bank)
     - 0.513
   * - runs of 16 points in each of 128 voxels
     - 2,048
     - 5
     - 0
     - 1.00
     - 1.000

The testbench holds the first two tiles and the runs to at least 0.95, and the random keys to 95% of their
allowed rate. It also checks that every queue entry is taken and that the queue holds eight entries in some
cycle.

The top-level testbench measures three tiles in its run ``test=load_rate``. The later probe steps and allowed
rates come from the reference model, and the configurations of both levels hold the first two tiles to 95% of
their allowed rate.

.. list-table::
   :header-rows: 1

   * - Tile
     - Points
     - Later probe steps
     - Allowed rate
     - Goal
     - Points per cycle
   * - ``random_01``
     - 2,048
     - 229 (19 points overflow)
     - 0.817
     - 0.776
     - 0.817
   * - ``load_scatter``
     - 2,048
     - 0
     - 1.00
     - 0.95
     - 1.000
   * - ``load_one_bank`` (128 voxels, every write in bank 0)
     - 2,048
     - 0
     - 0.50 (one bank)
     - none
     - 0.513

The home of releases 1.0 and 1.1 put every allocation in the first bank of its pair, so ``random_01`` wrote 753,
215, 907 and 154 points into banks 0 to 3. With the first bank taken from the home, it writes 451, 517, 502 and
559.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Registers
   * - ``clk``
     - 888 ps
     - 10 ns
     - every core register, the 13 SRAMs, scan chains 0 to 7
   * - ``ring_clk``
     - 5 ns
     - 10 ns
     - the ring node and the ring side of the crossing, scan chain 8

The two clocks are asynchronous. Every path between them starts at a holding register or a handshake flop and ends
at a two-flop synchronizer or at a register that loads only on a synchronized request or acknowledge, and is
bounded by one core period (``set_max_delay 888 -ignore_clock_latency``) with no hold check. The resets are
bounded the same way from their ports.

``clk`` enters near the middle of the south edge. A buffer at the port drives one trunk north to a hub at the
centroid of the core registers, where the four clock gates (hasher, write queue, lanes, union-find) and one
buffer for the ungated registers sit together. Each branch is then built as a tree of its own, and each SRAM has its own buffer
beside its clock pin, fed from a leaf buffer of its own branch, so the SRAM clock pins arrive with the register
leaves. The insertion delay, SRAM pins included, must stay at or under 350 ps at the slow corner, and the
registers at the ports must arrive within 5% of the period of the mean arrival. ``scripts/clock_insertion.tcl``
measures the first on the clock tree and final databases.

The clock gates are ``ICGx1`` cells behind ``vxc_clock_gate``. Each enable is a register of the scheduler, ORed
with the synchronized reset, and ``scan_en`` drives every test enable. The write queue's gate is open only in the
load phase, so the queue's entry fields and the keys that the point buffer keeps for the forward compares do not
clock in the pair phase, in which the hasher's own gate stays open for the lookups. The queue's valid bits stay
on the hasher's clock, because the clear must empty them.

Timing budgets
--------------

At 888 ps with 25 ps of setup uncertainty and the 5% late derate a flop-to-flop stage has about 750 ps of logic
and wire at the slow corner. An SRAM read costs about 240 ps of clock-to-output and 55 ps of setup, each with a
further 10% because the SRAM views are typical only.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Placed slack (runs/place_lanes6.rst)
   * - parent read, compare, next address into the same macro
     - 888 - 240 - 55 - 25 = 568 ps for wire and one mux
     - +352.6 ps
   * - hash bank read, key compares, select
     - about 600 ps from the SRAM output
     - +67.1 ps
   * - point store read to the next link's request register
     - one cycle, then one cycle from the register to the bank address
     - met
   * - broadcast register to the lane copies
     - one stage of its own
     - +606.8 ps
   * - ``pt_*`` port to its register
     - 888 - 355 - 25 = 508 ps
     - met
   * - ``lbl_*`` register to its port
     - 888 - 445 - 25 = 418 ps
     - met

Floorplan
---------

The outline is a 3:2 rectangle, long side east-west, fixed at RTL freeze and held as a goal of the locked limits
(die area at most 38,990 um2). It was sized from the frozen six-lane netlist at 53% utilization with the macros
counted. That netlist holds 7,923 um2 of cells and the macros take 11,814 um2, so the core must hold
(7,923 + 11,814) / 0.53 = 37,240 um2. At a 3:2 aspect the width is the square root of 1.5 x 37,240, rounded up to
the 0.054 um site, 236.358 um, and the height is a third less, rounded up to the 0.27 um row, 157.680 um. A margin
of eight rows (2.16 um) on each side gives the die of 240.678 x 162.000 um (38,990 um2). flow/floorplan.tcl sets
these figures and prints the utilization that the netlist gives in them.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
   * - parent array
     - north edge, east end, 166.6 um long
     - turned by 90 degrees, pins facing south onto the union-find, routed against a copy of its abstract with
       the signal pins on M5 (see below)
   * - hash banks 0 to 3
     - north-west, two columns of two
     - mirrored so that the pins of the two columns face each other across the key compare
   * - point-store banks 0 to 7
     - south edge, four facing pairs
     - mirrored so that each pair faces its shared channel

Each channel between facing banks is 16.686 um wide: 14.5 um of rows between keep-outs of 1.08 um, enough for
taps, the bank read registers and about five hold buffers on each of the 74 SRAM inputs. ``pt_*`` pins lie on
the west edge and ``lbl_*`` pins on the east edge, both on M4. The ring, scan, test and reset pins lie on the
south edge on M5, and ``clk`` at the mouth of the point-store channel nearest the middle of the south edge.
Signals route on M1 to M7. M8 and M9 carry power only.

Turned, the parent array's M4 pins face south while M4 runs east-west, and the router reaches none of them
(runs/route_parent_access.rst). Every stage of the flow therefore reads a copy of the array's abstract in which the
92 signal pins lie on M5 at the same places and sizes (flow/turned_lef.py), and sign-off compares the layout with
that copy. The pins of the kit's macro are on M4, so the layout does not connect to the kit's abstract, and the
block is not ready for hand-off on that account. Each pin is a 24 nm square inside an M4 obstruction that covers
the whole macro. A V4 via onto it needs M4 at least 44 nm wide and 0.002 um2 in area, which reaches past the pin
into the obstruction, or touches the obstruction from outside the macro. ``make parent-trial`` puts the routed
layout back on the kit's abstract with either via and runs sign-off's layout and deck checks on it
(runs/parent_access_trial.rst). Standing, the array is 166.6 um tall and does not fit the 157.68 um core. The
derivative ``vxc_tall`` stands it in a taller outline (Derivative vxc_tall).

Power grid and bumps
--------------------

Supply enters from bumps on a 50 um array over the block, five columns by three rows, with VDD and VSS alternating
by column, so that the M9 of each column carries one rail. The deck allows M9 no wider than 2 um, so each column
is a group of nine 1.8 um strips on a 4 um pitch, 33.8 um across, and a bump's 16 um pad is the part of the
group under it. The bump map (site, net, size) is written by flow/bumps.py. The grid is built down from the bumps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of the pattern (um)
   * - M9
     - vertical
     - nine strips of 1.8 on a 4.0 pitch, through the bump columns
     - 100
   * - M8
     - horizontal
     - 1.7, 1.0 apart (the deck's spacing for long M8), in the order VDD, VSS, VSS
     - 8.1
   * - M7
     - vertical
     - 0.544
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 2.7
   * - M5
     - vertical
     - 0.12
     - 2.7
   * - M1, M2
     - rails
     - 0.018
     - 0.54

Every M8 strap crossing under a pad is a feed point of its rail (signoff/vxc_sources.toml, generated by
flow/power_sources.py). The upright SRAMs are reached from M5 through M4-M5 vias, and the turned parent array's
M4 stripes from M6 through stacked vias. The static drop limit is 3% per rail at 1.25 times the peak workload,
which is 2.4% at the workload, and 2.0% in the power window of the workload run (see Throughput). Both hold at
TT, SS and FF, and the drop is largest at SS, where the SRAM power, specified in milliwatts at every corner,
draws the most current from the lowest supply. The VSS columns stand 50 um in from the west and east edges, so
the edge cells' ground current runs up to 50 um sideways on M8 and M6, against 33 um for VDD. M8 therefore
carries two VSS straps for each VDD strap (runs/signoff_second.rst, runs/signoff_third.rst,
runs/signoff_fifth.rst).

Derivative vxc_tall
-------------------

In ``vxc_tall`` the parent array stands and is read on the kit's own abstract. The 3:2 shape of ``vxc`` is kept
and scaled until the array fits standing. The RTL at the frozen commit 0a12e6e with ``LANES`` = 6, the
synthesized netlist, the SDC of both modes, the testbench, the ports and their edges, the clocks, the modes and
the port budgets are the same files as in ``vxc``. Every stage, the GDS merge and sign-off read the kit's
abstracts of all 13 macros, and no part of the ``vxc_tall`` build reads the changed copy of the parent array's
abstract. The level is signed off with signoff/vxc_tall.toml, whose locked limits differ from those of ``vxc``
only in the die-area goal.

The figures below come from the floorplan stage of ``LEVEL=vxc_tall``
(build/vxc_tall/floorplan/vxc_floorplan.log and vxc_bumps.csv).

Outline
~~~~~~~

The parent array (``fakeram7_2048x39``) is 20.33 x 166.6 um. In R0 its pins lie on its west edge, with ``clk``
164.7 um up that edge. It stands at the east side of the core in orientation MX, so its pins still face west
onto the union-find, and ``clk`` comes 1.9 um above its south end, about 134 um (Manhattan) from the ``clk`` port.

``place_macro`` moves a macro by up to half a track to put its pins on track, so every macro keeps 0.05 um from
the core edges. The core height is the smallest multiple of the 0.27 um row that holds 166.6 + 2 x 0.05 =
166.7 um, which is 618 rows or 166.860 um. The array's ends then lie 0.176 um and 0.084 um inside the core
edges, less than a row, so no row or cell lies beyond them and no further keep-out is needed there. The rows
west of the array keep the 1.08 um keep-out that every macro has on its east and west sides. The core is
1.5 x 166.860 = 250.290 um wide (4,635 sites of 0.054 um), and the margin of eight rows (2.16 um) is that of
``vxc``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``vxc``
     - ``vxc_tall``
   * - die
     - 240.678 x 162.000 um (38,990 um2)
     - 254.610 x 171.180 um (43,584 um2)
   * - die-area goal of the locked limits
     - at most 38,990 um2
     - at most 45,600 um2
   * - core
     - 236.358 x 157.680 um, 584 rows
     - 250.290 x 166.860 um, 618 rows (41,763 um2)
   * - starting utilization (cells 7,922.6 um2 and macros 11,813.9 um2)
     - 53.0%
     - 47.3%

``vxc_tall`` does not meet the requirements' starting utilization of 53%. Its core is set by the height of the
standing array, not by the area of the netlist. The 3:2 core that 53% gives is 157.68 um tall, 9 um short of
the array, and the smallest 3:2 core that holds the array leaves 47.3%. The miss stands in signoff/pending
(``outline_vxc_tall``). A SIGNOFF PASS of ``vxc_tall`` is judged against its own limits and does not mean that it
meets the requirements' outline.

Macros and pins
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Place (um)
     - Orientation
   * - parent array
     - east side of the core, (232.070, 2.336) to (252.400, 168.936)
     - MX, pins facing west onto the union-find, ``clk`` at the south end
   * - hash banks 0 to 3
     - north-west, two columns of two as in ``vxc``, (2.160, 84.888) to (52.286, 169.008)
     - as in ``vxc``
   * - point-store banks 0 to 7
     - south edge, four facing pairs from x 25.816 to 226.620, y 2.232 to 44.232
     - as in ``vxc``

The point-store pairs end 5.45 um west of the array. The gap holds the keep-outs of the last bank and of the
array (1.08 um each), 3.24 um between them and the 0.05 um clearance, and is too narrow for rows. The wires of
the array's lower pins, which face the store banks, run through it and turn north to the union-find above the
banks.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Place (um)
   * - ``pt_*``
     - west, M4
     - as in ``vxc``, below the hash banks
   * - ``lbl_*``
     - east, M6
     - over the parent array at the middle of the edge, 0.6 apart, y 75.4 to 95.8
   * - ``ring_*``, ``scan_*``, ``test_mode``, ``ring_clk``, ``ring_rst_n``
     - south, M5
     - between the west core edge and the first point-store bank, x 3.3 to 24.6
   * - ``clk``
     - south, M5
     - at the mouth of the channel nearest the middle of the core west of the array (banks 2 and 3), x 101.1,
       under the registers' centre, where the clock tree's hub stands
   * - ``rst_n``
     - south, M5
     - at the channel mouth nearest the middle of the die (banks 4 and 5), x 151.3, so that its synchronizer
       splits the way to the ``lbl_*`` handshake at the east edge and to ``pt_tready`` at the west

The label output keeps the east edge. The array fills the east side of the core up to the core edge, so rows for
boundary registers east of it would need a wider core, and a taller one to keep 3:2, and those registers would
still be reached over the array from the union-find's output registers west of it. The ``lbl_*`` pins are
therefore placed on M6 over the array, which obstructs M1 to M4 only, and the label output's registers stay west
of the array. The wire from the nearest row to the die edge is about 25 um of M6, which adds about 3 ps of delay
into the 8 fF port load (an Elmore estimate with the kit's M6 resistance and capacitance per micron), against
the 418 ps that the 445 ps output delay leaves (Timing budgets). The worst ``lbl_*`` output path of the
``vxc_tall`` sign-off run checks this choice: in the eighth sign-off run it is
``lbl_tvalid`` with +56.7 ps at SS, from the core reset's synchronizer (runs/signoff_eighth.rst).

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The bump array is laid again at 50 um over the larger die by flow/bumps.py, with VDD and VSS alternating by
column. In ``vxc`` it is centered on the die. In ``vxc_tall`` it lies 13 um west of center: centered, the ground
current of the four hash banks at the north-west ran 67 um to the first VSS column, and the seventh sign-off run
read 2.13% of VSS drop at SS there, over the power window's goal of 2.0%. Sign-off's drop scripts on that run's
final database, with the grid built again for each place of the array, read VDD and VSS 1.67/1.93% at 7 um west,
1.62/1.77% at 10 um, 1.61/1.65% at 13 um and 1.67/1.63% at 15 um (runs/signoff_seventh.rst). At 13 um the first
column's M9 group has eight strips, from x 0.505 um; the ninth would lie west of the die.

.. list-table::
   :header-rows: 1

   * - Item
     - ``vxc``
     - ``vxc_tall``
   * - array
     - 5 columns x 3 rows, 15 bumps
     - 5 columns x 4 rows, 20 bumps
   * - first site, pad centre (um)
     - (20.339, 31.000), centered on the die
     - (14.305, 10.590), 13 um west of center
   * - VDD
     - columns 1, 3 and 5, 9 bumps
     - columns 1, 3 and 5, 12 bumps
   * - VSS
     - columns 2 and 4, 6 bumps
     - columns 2 and 4, 8 bumps
   * - pad
     - 16 um on M9
     - 16 um on M9

flow/pdn.tcl builds the same straps at both levels, with the widths and pitches of the table in Power grid and
bumps: M1 and M2 rails, M5 straps, M6 pairs, M7 straps, M8 straps in the order VDD, VSS, VSS, and a group of
nine M9 strips through each bump column. Every M8 strap under a pad is a source of its rail
(signoff/vxc_tall_sources.toml). The standing array's M4 stripes run east-west, as in the banks, and are reached
from the M5 straps through V4, without the stacked vias that the turned array needs in ``vxc``. In the floorplan
run, ``check_power_grid`` found every shape of VDD and VSS connected.

The grid aims to keep the static drop at least 10% under the power window's goal of 2.0%, at 1.8% or less at the
corner where it is largest. Sign-off still judges the goal of 2.0% (signoff/vxc_tall.toml). The placed estimate
(``make ir-estimate LEVEL=vxc_tall``, uniform activity) read VSS 14% above that of ``vxc``, which was not taken as
a miss. With the centered array the seventh sign-off run read, VDD and VSS: TT 1.40% and 1.76%, SS
1.69% and 2.13%, FF 1.30% and 1.51%, largest at SS. With the array 13 um west, the eighth sign-off run
(runs/signoff_eighth.rst) read TT 1.37% and 1.33%, SS 1.65% and 1.61%, FF 1.23% and 1.16%: largest at SS, and
under the aim of 1.8% at every corner.

Unit contracts
--------------

This section is the contract between the units; the ports of each are in its RTL.

Point input (``vxc_point_in``)
  Registers ``pt_tvalid`` every cycle as ``tvalid_seen``. With ``load_enable`` high it accepts points through a
  skid buffer and presents them with their index and a last flag; after accepting the last point of the tile it
  holds ``pt_tready`` low until ``load_enable`` falls. ``pt_tready`` comes from a register ANDed with the reset.

Scheduler (``vxc_scheduler``)
  Runs the phases, fetches and checks the configuration, computes the radius squared, drives the unit clock
  enables, and in the pair phase walks the slots, looks up the neighbors and issues list commands. A hash lookup
  drives ``lookup_enable`` and ``lookup_row`` from registers; the four slot words appear on ``lookup_slot`` in the
  cycle after the next edge. In the pair phase the scheduler issues, for each pass, one load list (the residents)
  and then the stream lists; it learns where the center list continues from ``load_next`` when ``load_done``
  pulses. The phase ends when the slot walk is complete, every list has been walked, and ``walks_idle``,
  ``lanes_idle`` and ``pair_idle`` are high for two cycles together.

Hasher (``vxc_hasher``)
  Owns the four hash banks. ``clear_start`` starts the 256-cycle clear; ``clear_done`` is high from its end until
  the next ``clear_start``. ``load_start`` clears the overflow count. Points enter by valid and ready. For each
  point, in arrival order, it writes the point store word (``store_*``) and the parent array initial entry
  (``init_*``), each at most one per cycle. ``load_idle`` is high when no point is in flight and every slot write
  has reached the banks. In the pair phase it passes the scheduler's lookups to the banks.

Point store (``vxc_point_store``)
  Owns the eight point banks. Load writes come from the hasher. A list command names a head, a count and whether
  the list holds residents (at most ``LANES`` points). A resident list is walked alone, after every earlier list has been read, and its
  points leave as load items for lanes 0, 1, 2 and so on, the first marked as the start of a pass; at its end
  ``load_done`` pulses with ``load_next``, the link that follows its last point. Stream lists are walked two at a
  time, one read every two cycles each, interleaved so that one point leaves per cycle. A list ends after its
  count or at the end flag. With ``hold`` high no new read is issued; every read already issued completes.

Lane array (``vxc_lane_array``) and lanes (``vxc_lane``)
  A load item clears every resident when it starts a pass, loads its lane's resident, and is tested against the
  residents of lower lanes. A stream item is tested against every resident. Each item that matches at least one
  resident, and each load item, becomes one event carrying the point index, the match mask over the lanes, and
  for a load item the lane and the pass-start flag. Events keep the order of the items and leave five cycles
  after their item reaches the lane array. ``lanes_idle`` is high when no item is in flight there.

Union-find (``vxc_union_find``)
  Owns the parent array. In the load phase it writes each initial entry (parent = itself, size 1, overflow flag).
  In the pair phase it takes events in order: it finds the root of the event's point, links it with every
  distinct root held in the root registers of the matched residents, and after each link rewrites every resident
  root register that held the losing root. A load event records the resident's point and its root in the lane's
  root register, so every matched resident's root is already known. The larger set wins a link. A find rewrites
  the parent of the first three nodes it passes to the root (path compression). ``event_hold`` rises while fewer than 12 entries of its event queue
  are free. ``pair_idle`` is high with the queue empty and no operation in flight. On ``resolve_start`` it resolves
  points 0 to ``tile_points`` - 1 and sends their labels; ``resolve_done`` pulses after the last label is taken.

Label output (``vxc_label_out``)
  A skid buffer and port register. ``lbl_tvalid`` comes from a register ANDed with the reset. ``label_idle`` is
  high when it holds no label.

Ring node (``vxc_ring_node``) and crossing (``vxc_ring_cdc``)
  The ring node handles frames and holds the registers on ``ring_clk``. The crossing carries the configuration
  word to the core and the status word back, each by its own four-phase handshake with two-flop synchronizers.
