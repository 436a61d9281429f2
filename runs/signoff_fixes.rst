Fixes for the first sign-off's failures
======================================

The first full sign-off run (runs/signoff_first.rst) failed on four items. Each was traced to its cause in the
flow, and the flow was changed at commits 92d9bd8 to the commit of this record. The changed flow was run through
placement, the scan stage, the tree and both repair passes. It has not yet been routed or signed off, so every
item below stays in signoff/pending until a sign-off run on the new routed database shows it closed.

Slew on constant inputs
-----------------------

The pins over the slew limit in the first run are register and SRAM inputs held at 0. The synthesized netlist has one
``TIELOx1`` for the whole design (``hilomap -singleton``), and it fed 6,569 inputs, 6,519 of them scan inputs
that the scan stage later moves to their chains. What was left was the tie cell driving 49 inputs spread over the
die with no buffer at all, since a tie output has no timing arc for ``repair_design`` to work on. A query of the
first final database found the D inputs of all 18 lane registers at three of the reported bit positions
(``axis[41]``, ``axis[129]``, ``tree_rows[3][5]``) directly on that net. The other reported pins were not
traced one by one.

.. code-block:: text

   u_lane_array.g_pair[0].g_member[0].u_lane.axis[41]_reg ('TIELOx1_ASAP7_75t_L', 0)
   u_lane_array.g_pair[2].g_member[1].u_lane.tree_rows[3][5]_reg ('TIELOx1_ASAP7_75t_L', 0)

The scan stage (flow/scan.tcl) now gathers the inputs that the tie-off still drives after stitching, through any
buffers, and runs ``repair_tie_fanout``, which gives each one a tie cell beside it:

.. code-block:: text

   _055076_ (TIELOx1_ASAP7_75t_L): 79 constant inputs, 0 buffers removed
   [INFO RSZ-0042] Inserted 79 tie TIELOx1_ASAP7_75t_L instances.

A new ECO stage (flow/eco.tcl, ``make eco``) follows detailed routing. It extracts the routed layout and, if any
slew, capacitance, setup or hold miss is left, runs ``repair_design`` and hold repair, legalizes, reroutes the
touched nets and writes the patched database. With nothing to repair it passes the database on.

The stage was tried on the first routed database (``ROUTE_DIR`` pointing at it, 4 threads). Its extraction found
42 slew misses and a worst hold slack of -1.1 ps at FF, where sign-off had read +1.2 ps. ``repair_design`` saw
only one of the 42 misses, because the tie-off net has no driver arc, and inserted one buffer. Hold repair
inserted 11 buffers for 8 endpoints. The first version of the stage then destroyed the wires of the 24 touched
nets and ran ``detailed_route`` on the rest of the old wiring. The router went through its whole first iteration
over the die and ended it with 1.4 million violations and connectivity breaks on hundreds of untouched nets:

.. code-block:: text

   Completing 100% with 1418844 violations.
   elapsed time = 00:15:58, memory = 27092.12 (MB).
   Error: checkConnectivity break, net ring_in_data[20]

and stopped with signal 11. The stage now takes out every signal and clock wire after the incremental global
route and routes the whole layout again from the guides, which costs about as much as the first detailed route
(50 minutes at 4 threads). That version has not run yet. So the slew fix rests on the scan stage, and the ECO
stage serves the hold and slew misses that extraction finds on other nets.

Unbuffered ports
----------------

Sign-off wants a buffer at each port that switches, and 13 ports met logic directly. Detailed placement now runs
``buffer_ports``, which inserted 87 input and 69 output buffers. It passes over inputs under case analysis
(``scan_en``, ``test_mode``), and ``insert_buffer`` stopped with signal 11 in ``makeNewInstName`` on this flat
database, so flow/place.tcl adds the other buffers by odb, the nine ``scan_in`` buffers included. The scan stage
starts each chain at its input buffer.

Abstract of the turned parent array
-----------------------------------

The ``macros`` check reported 92 pin differences between the database and the M5-pin copy of the parent array's
abstract. The database held two masters named ``fakeram7_2048x39``: the kit's, read by every stage, and the copy
that the routing stage read as a library of its own and swapped onto the instance. The check met the kit's master.
flow/turned_lef.py now writes the copy before the floorplan, every stage reads only the copy, the GDS is streamed
with it, and signoff/vxc.toml names it.

M9 width
--------

The 16 um M9 pads and straps broke the deck's 2 um maximum width of M9 (M9.W.5, 13 markers). Each bump column is
now a group of nine 1.8 um strips. At a pitch of 2.84 um pdngen kept only every other strip, with no message,
and the placed IR estimate rose from 5.41% to 5.91%. Pdn runs on the floorplan kept five of nine strips at
pitches of 2.84, 3.0 and 3.6 um, and all nine at 4.0 and 4.6 um, so the pitch is 4.0 um and a group is 33.8 um
across.

Figures
-------

Slack is at the slow corner with placement parasitics. The first column is the flow of runs/signoff_first.rst.
The second is the run with five M9 strips a column, which reached global routing before it was stopped for the
pitch change.

.. list-table::
   :header-rows: 1

   * - Figure
     - First flow
     - Changed flow, five strips
   * - placed cells, taps aside
     - 52,154
     - 52,321
   * - worst setup slack after placement, ideal clocks
     - +58.1 ps
     - +42.5 ps
   * - tie cells after the scan stage
     - 1, driving 49 inputs
     - 79, one for each input
   * - port buffers
     - none added
     - 167
   * - func setup / hold after repair, estimated
     - +17.6 / +10.0 ps
     - +15.7 / +10.0 ps
   * - shift hold after repair, estimated
     - +10.0 ps
     - +10.0 ps
   * - placed cells after repair, taps aside, and SLVT share
     - 54,534, 1.3%
     - 54,287, 1.3%
   * - IR estimate, VDD / VSS (uniform activity, 169 mW)
     - 5.41% / 5.31%
     - 5.91% / 5.89%

The nine-strip flow placed exactly as the five-strip one (52,321 cells, +42.5 ps), and its IR estimate
(``make ir-estimate``) reads 5.75% on VDD and 5.65% on VSS. The estimate feeds each bump through a 1.6 um
square on the top layer at the bump's centre, which now lands on the middle strip of the group only, so part of
the rise over the solid pads is probably the estimate's and not the grid's. Sign-off feeds the M8 straps under
each pad (signoff/vxc_sources.toml) and will give the figure that counts.

The tree and repair stages of the nine-strip flow gave the same figures as the five-strip run in the table, and
``make check-clock-insertion`` on its repaired database read 324.6 ps at SS, SRAM clock pins included (limit 350).

The worst path after placement is the same in both, the ``clk`` to ``ring_clk`` crossing bound from
``u_ring_cdc.status_request_reg``.

Not run
-------

The nine-strip flow was started from the floorplan and was in detailed routing when this record was written.
Its global route had no overflow (13.0% of the M2 to M7 resources used) and read -20.7 ps of setup (TNS
-347.8 ps) and +4.9 ps of hold with global-route parasitics. The global route of the first flow read -18.8 ps
(TNS -160.2 ps) and +4.7 ps, and that flow's routed database signed off at +31.9 ps of setup and +1.2 ps of hold
(runs/signoff_first.rst). Routing, the ECO stage, fill, GDS, the hand-off views, ``signoff run`` and the project's scan shift and
reset simulations have not run on the changed flow. The sign-off IR figure with nine strips a column is not known.
