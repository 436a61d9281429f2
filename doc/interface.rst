Thalassa-VXC interface
======================

Ports
-----

Every interface port is registered at the boundary. Inputs are sampled on the rising edge of the clock of their
interface, and outputs change only after that edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, with a period of at least 888 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - control ring clock, asynchronous to ``clk``, with a period of at least 5 ns that is longer than four and
       at most ten ``clk`` periods
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``pt_tvalid``
     - in
     - 1
     - ``clk``
     - point input valid
   * - ``pt_tready``
     - out
     - 1
     - ``clk``
     - point input ready, high only in the load phase. It falls while the hasher's three-point buffer is full,
       which happens only when the eight-entry write queue can take no further slot write or a point needs a
       later probe step. Otherwise one point is accepted per cycle.
   * - ``pt_tdata``
     - in
     - 64
     - ``clk``
     - x in 15:0, y in 31:16, z in 47:32, signed millimeters; flags in 63:48, not used
   * - ``pt_tlast``
     - in
     - 1
     - ``clk``
     - last point of the tile
   * - ``lbl_tvalid``
     - out
     - 1
     - ``clk``
     - label valid
   * - ``lbl_tready``
     - in
     - 1
     - ``clk``
     - label ready
   * - ``lbl_tdata``
     - out
     - 32
     - ``clk``
     - point index in 15:0, cluster ID in 31:16 (0xFFFF for noise)
   * - ``lbl_tlast``
     - out
     - 1
     - ``clk``
     - label of the tile's last point
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - frame from the previous ring node valid
   * - ``ring_in_ready``
     - out
     - 1
     - ``ring_clk``
     - frame accepted
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - frame from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - frame to the next ring node valid
   * - ``ring_out_ready``
     - in
     - 1
     - ``ring_clk``
     - frame accepted by the next node
   * - ``ring_out_data``
     - out
     - 32
     - ``ring_clk``
     - frame to the next node
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers; low in functional use
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 9
     - ``clk`` (0 to 7), ``ring_clk`` (8)
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - ``clk`` (0 to 7), ``ring_clk`` (8)
     - scan chain outputs

Timing is signed off at 888 ps and 5 ns. The bounds between the two clocks come from the crossings
(specification, Resets).

Both streams follow AXI4-Stream: a transfer completes at a rising edge where valid and ready are both high, and
valid, once high, stays high with its data unchanged until the transfer completes.

Ring frames
-----------

The ring is a chain of nodes, each passing frames from its ``ring_in`` side to its ``ring_out`` side with the
valid and ready handshake above. A frame is one 32-bit word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - write
     - 1 for a write, 0 for a read
   * - 30
     - response
     - 0 on a request, set by the node that served it
   * - 29:24
     - hops
     - nodes still to pass before the addressed one
   * - 23:20
     - register
     - register address in the addressed node
   * - 19:16
     - reserved
     - passed on unchanged
   * - 15:0
     - data
     - write data on a request; register value on a response

A node serves a request whose hop count is 0. It performs the write, if any, and sends on the frame with the
response bit set and the data field holding the register's value after the write. A request with a non-zero hop
count is sent on with the count reduced by one. A response is sent on unchanged. Every frame leaves a node in the
order in which it arrived, at least one ``ring_clk`` cycle after it was accepted.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0
     - ``RADIUS``
     - read, write
     - 0x0100
     - 15:0 clustering radius in millimeters
   * - 1
     - ``VOXEL_SHIFT``
     - read, write
     - 0x0008
     - 3:0 voxel edge is 2 to the power of this value; 15:4 read 0
   * - 2
     - ``MIN_SIZE``
     - read, write
     - 0x0002
     - 11:0 minimum cluster size; 15:12 read 0
   * - 3
     - ``STATUS``
     - read
     - 0x0000
     - 2:0 phase (0 idle, 1 clear, 2 config, 3 load, 4 pair, 5 label); 3 configuration error; 15:4 read 0
   * - 4
     - ``OVERFLOW``
     - read
     - 0x0000
     - 11:0 hash-overflow count of the current or last tile
   * - 5
     - ``APPLIED_RADIUS``
     - read
     - 0x0100
     - radius applied to the current or last tile
   * - 6
     - ``APPLIED_SHIFT``
     - read
     - 0x0008
     - 3:0 voxel shift applied to the current or last tile
   * - 7
     - ``APPLIED_MIN_SIZE``
     - read
     - 0x0002
     - 11:0 minimum cluster size applied to the current or last tile

Writes to a read-only register or to an address above 7 change nothing, and a read of an address above 7 returns 0.
Registers 3 to 7 are copies of one status word of the core, which the status handshake carries to the ring again
and again (specification, Configuration). A read returns a value that the core held no earlier than eleven ring
cycles before the read was accepted at ``ring_in``. After a reset the copies can be older. From the assertion of
``rst_n`` until twelve ring cycles after its release, a read can return the last status word that the core sent
before the reset. For eleven ring cycles after the release of ``ring_rst_n``, a read can return a reset value or
the status word of the core's last request before the release.

Ordering
--------

Where two requests meet on one address or resource, the outcome is fixed as below, or the order is stated to be
free.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - points of one voxel, or of voxels that share a hash row, arriving back to back or with any gaps
     - every point gets the slot that a sequential insert in arrival order gives, so the labels of a tile do not
       depend on input gaps
   * - two slot writes waiting for one bank
     - writes to one slot merge, the younger head and count win, and the table ends as the sequential insert
       leaves it
   * - two list walks reading the point store
     - the order in which points are streamed to the lanes is free; only the set of tested pairs is visible
   * - links and path compression on the parent array
     - events are applied in order, one parent access per cycle; which root wins a link is free, and set
       membership and cluster IDs do not depend on it
   * - a ring write and the configuration request of a tile
     - the tile gets the whole word from before the write or the whole word from after it, never a mix. A write
       whose response is presented at ``ring_out`` before ``pt_tvalid`` is seen in idle (specification, Tile
       processing) applies to that tile.
   * - a ring write during a tile
     - the tile keeps its applied configuration; the write applies from the next tile
   * - a ring read of ``STATUS``, ``OVERFLOW`` or ``APPLIED_*`` during a status refresh
     - the value before or after the refresh, never a mix
   * - two ring frames
     - served and sent on in arrival order
   * - a reset of one domain during a handshake
     - see the specification, Resets: the other domain completes or repeats the handshake, and no stale
       acknowledge is taken for a new request
