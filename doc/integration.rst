Thalassa-VXC integration notes
==============================

Thalassa-VXC is the voxel-grid Euclidean clusterer of the lidar SoC, delivered as the hard block ``vxc``. It is
built flat in ASAP7 with 13 SRAM macros, runs its core at 888 ps on ``clk`` and its control ring at 5 ns on
``ring_clk``, and takes its supply from the chip's 50 um bump array. The SoC has one instance. The function,
the ports and the registers are defined in the specification and the interface description. These notes give what
chip integration needs beyond them.

These notes describe release 1.0 (commit 594aa8e), the level ``vxc``, and then releases 1.1 (commit df01ba2), 1.2
(commit 1e4f296) and 1.3 (commit caee60a) of the derivative ``vxc_tall`` (Derivative vxc_tall), which is the level
that chip integration takes: its layout reaches every macro on the kit's abstract. Release 1.2 changes the hasher's
RTL for the load rate, and release 1.3 the status handshake of the clock crossing, and neither changes the block's
boundary: ports, pins, outline, bumps, grid and constraints are those of release 1.1. Release 1.3 adds the
condition on ``ring_clk`` around a core reset (Clocks and resets). Up to Derivative vxc_tall, the outline, pins,
bumps, grid, constraints and every timing, power and drop figure were read by ``make handoff`` from the final
database of the sixth sign-off run, the clean-checkout ``make signoff`` that release 1.0 rests on
(runs/signoff_sixth.rst, runs/release_1_0.rst); the derivative's figures come from the ninth sign-off run, which
release 1.1 rests on (runs/signoff_ninth.rst, runs/release_1_1.rst), and equal the eighth run's
(runs/signoff_eighth.rst).

Hand-off views
--------------

``make handoff`` writes the hand-off folder of each level, ``build/handoff/vxc/`` and ``build/handoff/vxc_tall/``,
from the final database of ``make signoff``. It
rebuilds nothing, and it stops when an input is missing, when the database or the GDS differs from the one that
the sign-off report was made on, or when a tool fails. The drop reports come from the power and drop runs of
``make signoff`` at TT, SS and FF. ``make handoff HANDOFF_ROOT=path`` writes the folders elsewhere, and ``LEVEL=vxc`` or ``LEVEL=vxc_tall`` builds one.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``gds/vxc.gds``
     - layout, with the SRAMs as black boxes (the kit's SRAMs have no layout)
   * - ``netlist/vxc.v``, ``netlist/vxc_pg.v``
     - final netlist without and with supply pins, fill and tap cells left out
   * - ``lef/vxc.lef``
     - abstract with pins, obstructions and the VDD and VSS pins on M9
   * - ``lib/vxc_ss.lib``, ``lib/vxc_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``spef/vxc_ss.spef``, ``spef/vxc_ff.spef``
     - extracted parasitics of the final database
   * - ``sdc/vxc_func.sdc``, ``sdc/vxc_shift.sdc``
     - constraints of the two modes, and each written out in full by OpenROAD (``*_resolved.sdc``)
   * - ``pins/``
     - every pin with its edge, layer and position, and the outline with the macro places
   * - ``bumps/``
     - bump map (site, place, net, pad size) and the origin of the array
   * - ``grid/``
     - supply wires and vias as built, by layer
   * - ``power/workload.txt``
     - the workload that the grid was sized on and its power
   * - ``timing/``
     - reports of one OpenROAD session per corner and mode, and a summary
   * - ``ir/``
     - static drop of VDD and VSS at TT, SS and FF, each with a drop map
   * - ``MANIFEST.txt``
     - every file with its checksum, the step and log that made it, and the commit

The kit's extraction rules hold one RC model, so the SS and FF parasitics are the same extraction. The two
corners differ in cell delays only.

Outline and pins
----------------

The block is a rectangle of 240.678 x 162.000 um with its origin at the lower-left corner. The core is inset by
2.16 um on every side. The parent array lies turned along the north edge (x 71.840 to 238.440 um), the four hash
banks stand in two columns at the north-west, and the eight point-store banks stand in facing pairs along the south
edge. ``pins/vxc_outline.csv`` gives each macro's place and orientation.

Every signal pin is a single shape at the die edge. The west and east pins are 0.084 x 0.024 um on M4, and the
south pins 0.024 x 0.084 um on M5. The north edge has no pins. Positions are pin centers along the edge, measured
from the lower-left corner (y on the west and east edges, x on the south edge), and every bus has bit 0 at the
lower coordinate. They were read from the final database of the sixth sign-off run, and equal those of the
fourth.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Layer
     - From (um)
     - To (um)
     - Pitch (um)
   * - ``pt_tdata[63:0]``
     - in
     - west
     - M4
     - 35.244
     - 73.068
     - 0.576 or 0.624
   * - ``pt_tlast``, ``pt_tready``, ``pt_tvalid``
     - in, out, in
     - west
     - M4
     - 73.644
     - 74.844
     - 0.576 or 0.624
   * - ``ring_in_data[31:0]``
     - in
     - south
     - M5
     - 3.324
     - 14.844
     - 0.336 or 0.384
   * - ``ring_in_ready``, ``ring_in_valid``
     - out, in
     - south
     - M5
     - 15.228
     - 15.564
     - 0.336
   * - ``ring_out_data[31:0]``
     - out
     - south
     - M5
     - 15.948
     - 27.468
     - 0.336 or 0.384
   * - ``ring_out_ready``, ``ring_out_valid``
     - in, out
     - south
     - M5
     - 27.804
     - 28.188
     - 0.384
   * - ``scan_en``
     - in
     - south
     - M5
     - 28.572
     - 28.572
     -
   * - ``scan_in[8:0]``
     - in
     - south
     - M5
     - 28.956
     - 31.884
     - 0.336 or 0.384
   * - ``scan_out[8:0]``
     - out
     - south
     - M5
     - 32.268
     - 35.244
     - 0.336 or 0.384
   * - ``test_mode``, ``ring_clk``, ``ring_rst_n``
     - in
     - south
     - M5
     - 35.628
     - 36.348
     - 0.336 or 0.384
   * - ``rst_n``
     - in
     - south
     - M5
     - 111.900
     - 111.900
     -
   * - ``clk``
     - in
     - south
     - M5
     - 113.916
     - 113.916
     -
   * - ``lbl_tdata[31:0]``
     - out
     - east
     - M4
     - 81.612
     - 100.236
     - 0.576 or 0.624
   * - ``lbl_tlast``, ``lbl_tready``, ``lbl_tvalid``
     - out, in, out
     - east
     - M4
     - 100.812
     - 102.012
     - 0.576 or 0.624

The ports of a row with several names lie in the order listed. ``pins/vxc_pins_by_edge.txt`` holds the same
table, and ``pins/vxc_pins.csv`` each pin.

Layers
------

Signals are routed on M1 to M7, and M8 and M9 carry power only. The abstract obstructs M1 to M9 over the outline,
so the chip must not route over the block on any metal. The chip reaches the block only through the signal pins
of the table above and through its bumps, which land on the block's M9 from above.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
   * - M1
     - cell pins and supply rails of 0.018 um
   * - M2
     - signals and supply rails of 0.018 um
   * - M3
     - signals, and the landings of the stacked supply vias from M2 to M5
   * - M4
     - signals, the west and east pins, and the SRAM pins and supply stripes
   * - M5
     - signals, the south pins, and supply straps of 0.12 um
   * - M6, M7
     - signals, and supply straps of 0.288 and 0.544 um
   * - M8
     - supply straps of 1.7 um only
   * - M9
     - the block's VDD and VSS pins only, nine strips of 1.8 um under each bump column

In the abstract written from the database of the sixth sign-off run, the obstructions end at y = 160.610 um,
1.39 um short of the north edge. The block draws nothing in that strip, but a chip router would take it as free,
so the chip must keep its wires out of the whole outline (a routing blockage over the block does this).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Registers
   * - ``clk``
     - 888 ps
     - 10 ns
     - the core, the 13 SRAMs, scan chains 0 to 7
   * - ``ring_clk``
     - 5 ns
     - 10 ns
     - the ring node and the ring side of the crossing, scan chain 8

The two clocks are asynchronous, and every path between them is inside the block. Timing is signed off at the
periods of the table. Slower clocks are allowed within the range of periods and of their ratio that the
interface description gives (Ports). Both clocks are propagated through the block's own trees. The largest
insertion delay of ``clk`` is 309.1 ps at SS and 213.0 ps at FF, SRAM clock pins included, against the
specification's limit of 350 ps. The port budgets
below are measured from the mean arrival of ``clk`` at the block's registers. The chip's tree must therefore
deliver ``clk`` to the neighbors' registers at the latency of the block's ``clk`` pin plus that mean arrival. The
timing models carry the block's insertion as the clock tree path of ``clk`` and ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Active
     - Clock
     - Minimum length
   * - ``rst_n``
     - low
     - ``clk``
     - 4 cycles of ``clk`` (3.552 ns in ``func``)
   * - ``ring_rst_n``
     - low
     - ``ring_clk``
     - 4 cycles of ``ring_clk`` (20 ns in ``func``)

Both resets may be asserted at any time, without relation to either clock, and released in either order or together.
Each reset must be held for its minimum length with its own clock running, because it passes a two-flop synchronizer
and the synchronized reset must then reach every register, gated ones included. The internal reset follows the port
two edges of its clock later. The specification's Resets section gives what a reset of one domain alone does to the
other. While a domain is in reset its ports accept no transfer, because ``pt_tready``, ``lbl_tvalid``,
``ring_in_ready`` and ``ring_out_valid`` are held low. After every core reset the block clears its hash table for
256 cycles of ``clk`` and holds ``pt_tready`` low until the clear is done.

``ring_clk`` may stop outside a core reset. A tile in progress then completes, because the core waits on the ring
only for the configuration word that it fetches at the start of a tile, and the next tile starts once
``ring_clk`` runs again. ``ring_clk`` must run from the assertion of ``rst_n`` until 31 cycles of ``clk`` after
its release, because the first status request after a core reset relies on the ring side having answered a
request from before the reset (specification, Resets).

Port budgets, drivers and loads
-------------------------------

The budgets are the delays outside the block, at the block's ports, relative to the mean register arrival of the
port's clock. Every minimum is 0 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
     - Mode
   * - ``pt_tvalid``, ``pt_tdata``, ``pt_tlast`` (in), ``pt_tready`` (out)
     - ``clk``
     - 355 ps
     - ``func``
   * - ``lbl_tready`` (in), ``lbl_tvalid``, ``lbl_tdata``, ``lbl_tlast`` (out)
     - ``clk``
     - 445 ps
     - ``func``
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready`` (in), ``ring_in_ready``, ``ring_out_valid``,
       ``ring_out_data`` (out)
     - ``ring_clk``
     - 2.25 ns
     - both
   * - ``scan_en``, ``scan_in[7:0]`` (in), ``scan_out[7:0]`` (out)
     - ``clk``
     - 444 ps
     - ``func``
   * - ``scan_in[8]`` (in), ``scan_out[8]`` (out)
     - ``ring_clk``
     - 444 ps
     - ``func``
   * - every core port, ``rst_n`` and ``test_mode`` included
     - ``clk``
     - 2.0 ns
     - ``shift``
   * - ``ring_rst_n``, ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 2.0 ns
     - ``shift``
   * - ``rst_n``, ``ring_rst_n``
     - none
     - at most 888 ps from the port to the synchronizer, no hold check
     - ``func``

Every input is driven by ``BUFx4_ASAP7_75t_R`` in the constraints. Every output is loaded with 4 fF, and
``lbl_tvalid``, ``lbl_tdata`` and ``lbl_tlast`` with 8 fF, because the fabric bridge is farther away. The block was
timed with these drivers and loads, so a weaker driver or a larger load must be covered by the chip's timing of the
port. The constraints carry 25 ps of setup and 8 ps of hold uncertainty and a 5% derate on every cell and net, with
a further 10% on the SRAMs.

The smallest port slack is +29.7 ps (``pt_*`` inputs, SS, ``func``) for setup and +11.4 ps (``pt_*`` inputs, FF,
``func``) for hold.
``timing/summary.txt`` lists the worst path of every interface in each corner and mode.

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup slack
     - Hold slack
   * - SS, ``func``
     - +27.8 ps
     - +22.5 ps
   * - SS, ``shift``
     - +636.1 ps
     - +30.9 ps
   * - FF, ``func``
     - +218.5 ps
     - +8.9 ps
   * - FF, ``shift``
     - +764.2 ps
     - +8.9 ps

Timing models
-------------

``lib/vxc_ss.lib`` and ``lib/vxc_ff.lib`` are written by OpenROAD's ``write_timing_model`` from the final database
with its extracted parasitics, one corner per session, in ``func`` mode. Each holds the following.

* Setup and hold checks of 94 data inputs against ``clk`` or ``ring_clk``, and setup checks of ``rst_n`` and
  ``ring_rst_n`` against the 888 ps bound of their synchronizers.
* Clock-to-output arcs of all 78 outputs.
* The clock tree path (insertion delay) of ``clk`` and ``ring_clk``.
* The capacitance of every pin.

They leave out the ``shift`` mode, power and leakage, the internal crossings between the clocks, and a TT corner.
``pt_tdata[63:48]`` (the preprocessor's flags, which the block does not read), ``test_mode`` and ``scan_en`` have no
arcs. The port drivers of the constraints are left out too, so that the chip's own drivers are timed into the
model. The arcs of paths through the SRAMs rest on their typical-only views with the 10% derate.

Bumps and the chip's array
--------------------------

Supply enters from 15 bumps on the chip's 50 um array, five columns by three rows, with VDD and VSS alternating by
column. Site A1 (first column, first row) lies at x = 20.339 um, y = 31.000 um from the block's lower-left
corner, and the array is centered on the outline. The block must therefore be placed with its lower-left corner at
a chip bump site minus (20.339, 31.000) um, modulo 50 um in each axis. Mirrored about either axis, the block keeps
the same offset and the same rail on every column.

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - Rail
   * - 1
     - 20.339
     - VDD
   * - 2
     - 70.339
     - VSS
   * - 3
     - 120.339
     - VDD
   * - 4
     - 170.339
     - VSS
   * - 5
     - 220.339
     - VDD

The rows A, B and C lie at y = 31.000, 81.000 and 131.000 um, so the block has nine VDD and six VSS bumps. Each
pad is 16 um square, centered on its site. The block draws no solid pad, because the deck allows M9 no wider than
2 um. Its M9 at each site is part of a group of nine 1.8 um strips on a 4 um pitch, and four or five strips of
the site's rail cross the pad, covering 45% of it. The strip groups are centered 0.9 um west of their site
columns. ``bumps/vxc_bumps.csv`` gives each site with its net, pad size, the strips under it and the M8 straps under
it that the drop analysis feeds.

Power grid
----------

The grid is built down from the bumps. The widths and pitches below were read from the special nets of the final
database of the sixth sign-off run (``grid/grid.txt``). M8 carries its 1.7 um straps in the order VDD, VSS, VSS
on an 8.1 um pattern, so each VDD strap repeats at 8.1 um and each VSS strap has a second one 2.7 um from it
(doc/spec.rst, Power grid and bumps).

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each rail (um)
     - Vias to the layer below
   * - M9
     - vertical
     - 1.8, in groups of nine
     - 4.0 in a group, 100 between groups of one rail
     - V8 arrays of 15 x 16 cuts at every M8 crossing
   * - M8
     - horizontal
     - 1.7
     - VDD 8.1; VSS in pairs 2.7 apart, each pair at 8.1
     - V7 arrays of 22 x 7 cuts
   * - M7
     - vertical
     - 0.544
     - 5.4
     - V6 arrays of 4 x 7 cuts
   * - M6
     - horizontal
     - 0.288
     - 2.7
     - V5 pairs
   * - M5
     - vertical
     - 0.12
     - 2.7
     - stacked V4, V3 and V2 to the M2 rails
   * - M2, M1
     - horizontal rails
     - 0.018
     - 0.54
     - V1 along the whole rail

The upright SRAMs' M4 supply stripes are reached from M5, and the turned parent array's from M6 through stacked
V5 and V4 vias.

The grid was sized on the pair-test phase of the dense tile in the testbench run ``test=workload``. The tile has
2,048 points, 16 in each of 128 voxels that form a solid 8 x 4 x 4 block, with the radius equal to the voxel edge.
The power window is the middle half of that phase, from 16,222.2 to 43,581.0 ns of the run. The power in that window
is 92.02 mW at TT, 87.27 mW at SS and 102.14 mW at FF. The SRAMs take the same share at
every corner, 41.18 mW from their typical Liberty views and 21.0 mW from the specification's
estimate (1.5 mW for each of the twelve 256x64 banks and 3 mW for the parent array), which sign-off adds.

The specification limits the static drop to 3% per rail at 1.25 times that power, which is 2.4% at the workload.
Sign-off judges the drop at its power corner. The project's configuration holds it to 2.0% in the power window,
because the model shows the lanes 84.1% busy there.

.. list-table::
   :header-rows: 1

   * - Corner
     - VDD drop
     - VSS bounce
   * - TT (0.70 V)
     - 1.68% (11.7 mV)
     - 1.55% (10.9 mV)
   * - SS (0.63 V)
     - 1.96% (12.3 mV)
     - 1.89% (11.9 mV)
   * - FF (0.77 V)
     - 1.54% (11.8 mV)
     - 1.33% (10.3 mV)

These are the figures of the sixth sign-off run, SS from its sign-off and TT and FF from the corner runs of the
same ``make signoff``. SS is the corner where the drop is largest, and its VDD drop leaves 0.04% of the 2.0% goal.
The drop is in percent of the corner's supply. The analysis feeds each rail at the M8 straps under its pads, so
the bumps, the pads and their vias down to those straps are not in these figures. ``ir/`` holds a drop map of each
rail at each corner. At every corner the worst VDD drop lies at the south edge beside point-store bank 4
(157.46, 4.05 um), and the worst VSS bounce at hash bank 0 by the west edge (10.52, 138.58 um), where the VSS
columns lie 50 um in from the edge.

The chip's grid must provide the following.

* A bump at each of the 15 sites, of the rail that the bump map gives, with a pad of at least 16 um square that
  lands on the block's M9 strips.
* The supply at the bumps within the chip's own share of the drop. In a hierarchy the drops of the levels add,
  and the block's figures above are measured from its M8 straps under the pads.
* A routing blockage over the block's whole outline.

Scan and test
-------------

The block has full scan. Every register except the reset synchronizers is on one of nine chains, stitched by
place. No chain crosses between the clocks, so no lockup latch is needed.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Registers
   * - 0 to 7
     - ``clk``
     - 787 or 788 each
   * - 8
     - ``ring_clk``
     - 220

The counts are those of the sixth sign-off run (``build/vxc/cts/vxc_scan_chains.csv``, which gives each chain's
length). Every scan register is an ``SDFHx`` cell, whose only output is inverted, so each chain inverts once per
register and a chain of odd length inverts its data.

In functional use ``test_mode`` and ``scan_en`` are held low. The functional constraints set both to 0, so a
change while ``clk`` runs is not timed. For scan shift both are held high, and both clocks run at 10 ns.
``scan_en`` selects the scan input of every register and is also the test enable of every clock gate.
``test_mode`` bypasses both reset synchronizers, so in test the tester drives ``rst_n`` and ``ring_rst_n`` in step
with the shift clock, with the 2.0 ns budget of the ``shift`` constraints. Of the test modes only shift is signed
off. A capture cycle (``test_mode`` high, ``scan_en`` low) is not timed by either set of constraints.

Figures that are estimates
--------------------------

* Every timing figure of a path through an SRAM. The SRAM Liberty views exist at the typical corner only, and
  the SS and FF timing reads them with a 10% derate.
* Every power and drop figure. The SRAM power is the typical Liberty power plus the specification's estimate,
  and the activity comes from a simulation without cell delays, so glitch power is left out.
* The SS and FF parasitics, which come from the kit's single RC model.

Parent array pin access
-----------------------

The parent array (``u_union_find.u_parent.u_macro``, ``fakeram7_2048x39``) lies turned by 90 degrees along the
north edge, its signal pins facing south. The layout was placed and routed against a copy of its abstract with
the 92 signal pins on M5 at the places and sizes of the kit's M4 pins, and sign-off judged it against that
copy. With the kit's abstract, whose pins are on M4, the 89 routed wires end on M5 above their pins, and the
block is not ready for hand-off on that account.

A V4 via onto each pin connects them, and ``make parent-trial`` builds that layout. The kit's VIA45 on the
centre of each pin passes LVS against the kit's abstract, but its M4 reaches 11 nm past the 24 nm pin on the
east and west, into the M4 obstruction that covers the whole macro, and the M4 of the via and pin together is
below the minimum area (runs/parent_access_trial.rst). The memory that replaces the kit's abstract must
therefore meet one of these conditions before the block can be integrated with the vias:

* no M4 of the memory, obstruction or supply pin, lies within the technology's spacing (24 nm, and 72 nm from
  M4 wider than 25 nm) of a 46 by 24 nm shape centred on each signal pin, and each pin with that shape meets the
  M4 minimum area of 0.002 um2;
* or the signal pins are on M5, as in the copy that the layout was made with.

Derivative vxc_tall
-------------------

``vxc_tall`` is the same block in a taller outline, built by the same flow with ``LEVEL=vxc_tall``. Its RTL,
netlist, constraints, ports, clocks, modes and port budgets are those of ``vxc``, and its top cell is still
``vxc``. ``make handoff`` writes its folder to ``build/handoff/vxc_tall/`` with the same files as for ``vxc``.

The parent array stands at the east side of the core in orientation MX, its pins facing west onto the
union-find, on the kit's own abstract. Every macro of ``vxc_tall`` is read on the kit's abstract, so its layout
places no condition on the memory (compare Parent array pin access). Its outline is not the requirements'
outline. The requirements ask for 53% starting utilization, and ``vxc_tall`` starts at 47.3%, because the
smallest 3:2 core that holds the standing array (618 rows, 166.860 um) is set by the array's height and not by
the area of the netlist. signoff/pending lists the miss as ``outline_vxc_tall``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``vxc_tall``
   * - die
     - 254.610 x 171.180 um (43,584 um2), origin at the lower-left corner
   * - core
     - 250.290 x 166.860 um, inset 2.16 um on every side
   * - parent array
     - MX, x 232.070 to 252.400 um, y 2.336 to 168.936 um
   * - hash banks
     - two columns of two at the north-west, x 2.160 to 52.286 um, y 84.888 to 169.008 um
   * - point-store banks
     - four facing pairs along the south edge, x 25.816 to 226.620 um, y 2.232 to 44.232 um

Pins by edge follow the rules of ``vxc``: the point input on the west edge, the label output on the east edge,
and the ring, scan, test, clock and reset pins on the south edge. The label output's pins lie on M6 over the
parent array, which obstructs M1 to M4 only. The clock and the reset enter at two channel mouths of the south
edge. Positions are pin centers from the lower-left corner, read from the floorplan of ``vxc_tall``; every bus
has bit 0 at the lower coordinate.

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Layer
     - From (um)
     - To (um)
     - Pitch (um)
   * - ``pt_tdata[63:0]``
     - west
     - M4
     - 44.412
     - 82.236
     - 0.576 or 0.624
   * - ``pt_tlast``, ``pt_tready``, ``pt_tvalid``
     - west
     - M4
     - 82.812
     - 84.012
     - 0.576 or 0.624
   * - ``ring_in_data[31:0]``, ``ring_in_ready``, ``ring_in_valid``
     - south
     - M5
     - 3.276
     - 11.196
     - 0.240
   * - ``ring_out_data[31:0]``, ``ring_out_ready``, ``ring_out_valid``
     - south
     - M5
     - 11.436
     - 19.308
     - 0.192 or 0.240
   * - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``, ``test_mode``, ``ring_clk``, ``ring_rst_n``
     - south
     - M5
     - 19.548
     - 24.588
     - 0.240
   * - ``clk``
     - south
     - M5
     - 101.052
     - 
     - 
   * - ``rst_n``
     - south
     - M5
     - 151.260
     - 
     - 
   * - ``lbl_tdata[31:0]``, ``lbl_tlast``, ``lbl_tready``, ``lbl_tvalid``
     - east
     - M6
     - 75.408
     - 95.760
     - 0.576 or 0.640

Supply enters from 20 bumps, five columns by four rows, VDD and VSS alternating by column as in ``vxc``. Site A1
lies at x = 14.305 um, y = 10.590 um from the block's lower-left corner, so the block must be placed with its
lower-left corner at a chip bump site minus (14.305, 10.590) um, modulo 50 um in each axis. The array is centered
on the outline in y only and lies 13 um west of center in x, toward the hash banks (doc/spec.rst, Derivative
vxc_tall), so a block mirrored in x needs its own offset. The columns lie at x = 14.305 (VDD), 64.305 (VSS),
114.305 (VDD), 164.305 (VSS) and 214.305 um (VDD), and the rows A to D at y = 10.590, 60.590, 110.590 and 160.590
um, so the block has 12 VDD and 8 VSS bumps. The pads and the grid are those of ``vxc`` (Bumps and the chip's
array, Power grid): groups of nine 1.8 um M9 strips through each column, eight in the first column, whose ninth
would lie west of the die, and the same straps from M8 down to the M1 and M2 rails. The standing array's M4
supply stripes run east-west like those of the banks and are reached from the M5 straps by V4.

Release 1.1 is ``vxc_tall`` at commit df01ba2 (runs/release_1_1.rst). The ninth sign-off run
(runs/signoff_ninth.rst), ``make signoff`` in a fresh clone of that commit, gave SIGNOFF PASS for both levels,
``vxc_tall`` with every macro on the kit's abstract; ``signoff run --release`` passed on the final database of
``vxc_tall``, and ``make handoff`` built its folder from that database (build/handoff/vxc_tall/, the same files
as for ``vxc``). Its parent array needs no condition on the memory. Its outline is not the requirements' (47.3%
starting utilization against 53%). Its figures, from that run, equal to the eighth run's:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vxc_tall``, ninth run (release 1.1)
   * - setup slack, SS, ``func`` and ``shift``
     - +3.3 ps and +605.6 ps
   * - hold slack, FF, both modes
     - +8.6 ps
   * - worst label output, SS
     - +56.7 ps (``lbl_tvalid``, from the core reset's synchronizer)
   * - clock insertion of ``clk``, SS
     - 332.4 ps largest, 301.0 ps mean; the SRAM clock pins, the parent array's among them, at most 311.6 ps
   * - static drop, VDD and VSS, TT / SS / FF
     - 1.37% and 1.33% / 1.65% and 1.61% / 1.23% and 1.16%
   * - power in the window, TT / SS / FF
     - 92.5 / 87.7 / 102.9 mW (estimate)

The worst setup path at SS runs from hash bank 0's read data through a decode to the scheduler's list registers,
with 3.3 ps to spare, the thinnest margin of either level (Known weaknesses).

Release 1.2 is ``vxc_tall`` at commit 1e4f296 (runs/release_1_2.rst), and replaces release 1.1 for chip
integration. The eleventh sign-off run (runs/signoff_eleventh.rst), ``make signoff`` in a fresh clone of that
commit with an empty build folder, gave SIGNOFF PASS for ``vxc_tall``; ``signoff run --release`` passed on its
final database, and ``make handoff`` built its folder from that database, with the same files as release 1.1.
``vxc`` has no sign-off on the release 1.2 RTL. ``pt_tready`` now falls only when the hasher's eight-entry write
queue can take no further slot write or a point needs a later probe step (doc/spec.rst, Load rate;
doc/interface.rst); its protocol is unchanged. Its figures, from that run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vxc_tall``, eleventh run (release 1.2)
   * - setup slack, SS, ``func`` and ``shift``
     - +23.9 ps and +669.7 ps
   * - hold slack, FF, both modes
     - +5.0 ps
   * - worst output, SS
     - +70.6 ps (``pt_tready``, from the core reset's synchronizer)
   * - clock insertion of ``clk``, SS
     - 319.8 ps largest, 292.3 ps mean; the SRAM clock pins at most 295.8 ps, the parent array's 269.5 ps
   * - static drop, VDD and VSS, TT / SS / FF
     - 1.38% and 1.31% / 1.66% and 1.59% / 1.22% and 1.13%
   * - power in the window, TT / SS / FF
     - 91.8 / 87.2 / 101.9 mW (estimate)

The worst setup path at SS runs from hash bank 2's read data into the hasher's select stage, with 23.9 ps to
spare; the worst hold path at FF is the point input's skid register from ``pt_tdata``, with 5.0 ps, timed with the
SDC's minimum input delay of 0 ps on the point inputs.

Release 1.3 is ``vxc_tall`` at commit caee60a (runs/release_1_3.rst), and replaces release 1.2 for chip
integration. It changes the status handshake of the crossing between ``clk`` and ``ring_clk`` alone: the status
holding register is not reset, and after a core reset the first status request waits 31 cycles of ``clk``
(doc/spec.rst, Resets). The change was laid out anew from synthesis. The twelfth sign-off run
(runs/signoff_twelfth.rst), ``make signoff`` in a fresh clone of that commit with an empty build folder, gave
SIGNOFF PASS for ``vxc_tall``; ``signoff run --release`` passed on its final database, and ``make handoff``
built its folder from that database, with the same files as release 1.2. ``vxc`` signed off on this RTL in the
same run (setup +21.3 ps, hold +6.1 ps, drop at SS 1.96%) but was not released.
Its figures, from that run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vxc_tall``, twelfth run (release 1.3)
   * - setup slack, SS, ``func`` and ``shift``
     - +14.3 ps and +674.6 ps
   * - hold slack, FF, both modes
     - +9.4 ps
   * - worst output, SS
     - +55.8 ps (``lbl_tvalid``, from the core reset's synchronizer)
   * - clock insertion of ``clk``, SS
     - 317.4 ps largest, 296.8 ps mean; the SRAM clock pins 270.2 to 291.1 ps
   * - static drop, VDD and VSS, TT / SS / FF
     - 1.38% and 1.31% / 1.66% and 1.59% / 1.21% and 1.12%
   * - power in the window, TT / SS / FF
     - 91.8 / 87.2 / 101.9 mW (estimate)

The worst setup path at SS runs from a bank-select register of the hasher's write queue through bank 0's drain
selection into hash bank 0's write data, with 14.3 ps to spare; the worst hold path at FF is a register of the
point store's queue, with 9.4 ps.

Known weaknesses
----------------

* The load rate falls to 0.50 point per cycle when every slot write of a tile falls in one hash bank, below the
  requirement of one point per cycle. For any tile the specification bounds the load at two cycles per point
  and per later probe step (Load rate). This miss stands in the pending list of the sign-off configuration.
* ``vxc`` connects to the parent array's pins only on the changed abstract described above; ``vxc_tall`` connects
  on the kit's abstract.
* Five of the 51 mutants of the default draw survive the top-level testbench. Each changes no port, which is
  argued in full and, for three of them, proved on the unit (runs/mutant_survivors.rst).
* The kit's fast-corner views of some XOR, XNOR and half-adder cells lack arcs that the slow views have
  (STA-1111), so paths through those arcs are not timed at FF.
* ``vxc_tall`` closes setup at SS with 14.3 ps to spare in release 1.3 (23.9 ps in release 1.2, 3.3 ps in
  release 1.1), on the write queue's drain into hash bank 0's write data, and the SRAM's timing view on that path
  is typical only with the SDC's 10% derate. Its hold margin at FF is 9.4 ps, on a register of the point
  store's queue.
* The status handshake of release 1.3 rests on the clocks around a core reset: ``ring_clk`` must run from the
  assertion of ``rst_n`` until 31 cycles of ``clk`` after its release, with a period of more than four and at
  most ten ``clk`` periods (Clocks and resets). Timing is signed off only at 888 ps and 5 ns. The project's
  simulations of it are zero-delay.
* The largest drop of ``vxc`` is VDD at SS by the south edge, 1.96% against the power window's goal of 2.0%. The block
  has six VSS bumps against nine VDD, and its VSS bounce is largest along the west edge.
* The abstract's obstructions stop 1.39 um short of the north edge (see Layers).
* The SS and FF parasitics are one extraction, so the spread of wire resistance and capacitance between corners is
  not covered.
