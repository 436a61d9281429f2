Parent array on the kit's abstract
==================================

The layout is placed and routed against a copy of the parent array's abstract whose 92 signal pins lie on M5
(runs/route_parent_access.rst), and sign-off compared the layout with that copy. On the kit's own abstract the
pins are on M4, and every routed wire to the array ends on M5 above its pin with nothing down to M4. Put into
the chip with the kit's abstract, the block would have 89 open connections (three of the 92 pins are spare read
bits without wires). This record gives the three ways tried to connect the routed layout to the kit's pins, and
why each fails. The item stays open in signoff/pending as ``parent_pin_access``, and the block is not ready for
hand-off on that account.

The pins
--------

Each signal pin of ``fakeram7_2048x39`` is a 24 nm square of M4 at the edge of the macro, and an M4
obstruction covers the whole macro, pins included. Turned by 90 degrees, the pins lie along the south edge.
Any V4 via onto a pin needs M4 around its cut that the rules of the kit allow:

.. list-table::
   :header-rows: 1

   * - Rule
     - Source
     - Needs
   * - V4 enclosure by M4, 11 nm on two opposite sides
     - technology LEF and the DRC deck
     - M4 wider than the pin on one axis
   * - M4 minimum area 0.002 um2
     - technology LEF
     - 84 nm of M4 at 24 nm width, or 44 nm at 46 nm
   * - M4 minimum horizontal width 44 nm
     - DRC deck
     - M4 wider than the pin in x
   * - M4 rectangles only, horizontal edges on a 24 nm grid
     - technology LEF and the DRC deck
     - no L or T shape with the pin

Every shape that meets these either reaches past the pin into the macro's obstruction or touches the
obstruction along the macro edge from outside. Standing, the pins face west and an M4 wire leaves each pin
straight out of the macro, which is how the kit's abstract is meant to be reached. Standing, the array is
166.6 um tall and the fixed core is 157.68 um, so it cannot stand in this outline.

Attempts
--------

1. **Router access on the kit's abstract.** Detailed routing on the kit's master found no access point on any
   pin (DRT-0073), with the macro moved, supply straps taken away, via-in-pin allowed, the obstruction pulled
   back 0.12 um and extra V4 vias offered (runs/route_parent_access.rst). The router accepts a via on a macro
   pin only when both of its metal shapes lie inside the macro, and the M5 shape of every V4 via reaches 11 nm
   below it.
2. **The kit's VIA45 on each pin, after routing.** ``flow/parent_pins.py --via centered`` puts the
   technology's VIA45 on the centre of each pin, where the routed M5 wire ends, and ``flow/parent_trial.tcl``
   reads the result on the kit's abstract. Its M4 is 46 by 24 nm, 11 nm past the pin on the east and west.
3. **A via of our own below the macro edge, after routing.** ``--via outside`` puts the cut 12 nm below the
   edge, with 90 by 24 nm of M4 that touches the pin from outside the macro and no metal inside it.

Results on the fourth sign-off run's layout, in a scratch folder (sign-off 1.6d, ``--only`` with the kit's
abstract named under ``[[macro]]``, which is what ``make parent-trial`` runs; the third attempt was judged with
the router's checker over the strip along the macro edge, 70 to 240 um by 138.8 to 140.0 um):

.. list-table::
   :header-rows: 1

   * - Check
     - Attempt 2, centred VIA45
     - Attempt 3, via below the edge
   * - ``macros``
     - pass, 11 of 11
     - not run
   * - ``lvs``
     - pass, 7 of 7
     - not run
   * - ``drc`` (the deck sees the SRAMs as black boxes)
     - pass, 3 of 3
     - not run
   * - ``routing``, shorts into the macro's obstruction
     - 178 on M4, two for each via
     - 268 on M4, where the M4 touches the obstruction
   * - ``routing``, M4 minimum area
     - 89
     - none
   * - ``routing``, M4 spacing to the macro's supply pins and corner spacing
     - 68 and 23
     - 68
   * - ``routing``, other
     - 1 end-of-line keep-out
     - 267 rectangle-only (the via and the pin form a T), 87 V4 enclosure, 1 end-of-line keep-out

A first run of attempt 2 missed three nets whose pin lies on the second line of the DEF's net statement, and
LVS showed them open (``rd_out[4]``, ``rd_out[34]``, ``rd_out[37]``). flow/parent_pins.py now reads each net
statement whole, and LVS passes with all 89.

What it would take
------------------

The violations of attempt 2 are all between the via's M4 and the macro's abstract. They would not arise on a
memory that keeps its M4 (obstruction and supply pins) out of the spacing of a 46 by 24 nm shape on each signal
pin, 24 nm and 72 nm from wide M4, with pins that reach the minimum area together with that shape, or on one
whose pins face west or east. Each of these is a
change to the memory or its abstract, which this project cannot make. doc/integration.rst states the condition.
The database that sign-off judges therefore stays on the turned copy of the abstract.

On the release database
-----------------------

``make parent-trial`` ran on the final database of the sixth sign-off run (release 1.0). Both vias pass
``macros``, ``lvs`` and ``drc`` on the kit's abstract, and fail ``routing``: the centred VIA45 with 178 shorts
into the M4 obstruction, 89 M4 minimum area, 68 spacing, 23 corner spacing and 1 end-of-line keep-out, as on the
fourth layout; the via below the edge, now judged by sign-off rather than the router's checker alone, with 267
shorts, 267 rectangle-only, 68 spacing, 18 enclosure and 1 end-of-line keep-out (runs/release_1_0.rst).
