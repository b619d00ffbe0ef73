Seventh pass: an ECO that reroutes only what it touched, and the drop's engine
==============================================================================

These runs (P53 onward in the run table) give the ECO a reroute of only the
nets that a round changed, check that the flow still rebuilds the signed-off
bank databases exactly, and build the drop's engine.

Touched reroute (P53)
---------------------

By default every ECO round destroys every signal wire and the detailed router
starts again from the guides. On the drop's bank that is 42 to 45 minutes a
round at four threads, even for the one resized cell of its third round, and
on the drop's engine the first detailed route alone ran over two hours (P52).
At the top the full reroute also moves the clock wires that the first round
had balanced, which raised the flat skew of P49 to 106.4 ps.

With ``eco_reroute touched`` in a level's settings (3829b8b), a round destroys
only the wires of the nets on new, resized and moved cells, of the nets whose
pins changed (a clock sink moved to another leaf, a net split by a buffer),
and of the nets at the last detailed route's markers. If the router stops on a
pin with no access point (DRT-1231), the nets that it names are rerouted too
and the router runs again. The default is unchanged.

P53 ran the ECO stage outside make on P51's routed database, with a settings
file that sources the bank's and sets the touched reroute. It went as P51 up
to the repair of round 1, which added 8 cells:

=========================  ====================  ====================
point                      P51 (full reroute)    P53 (touched)
=========================  ====================  ====================
nets rerouted in round 1   every signal net      16
round 1's detailed route   45 min                15 min
round 2, before repair     +7.1 ps / +4.7 ps     +11.7 ps / +5.5 ps
rounds run                 3                     2 (round 2 settled)
DRC markers                0                     0
=========================  ====================  ====================

The slack pairs are setup at SS and hold at FF on the ECO's own extraction.
The router's first two iterations still visit the whole block (7 minutes
each), and later ones only the tiles with markers. The drop's engine and top
use the touched reroute; the base's levels and the drop's bank keep the full
one, so that their signed-off databases stay as built.

Rebuilt databases (P54, P55)
----------------------------

The change touches the ECO's scripts, so make runs the ECO stage of every
level again. Two rebuilds show that the default path is unchanged:

* P54: ``make THREADS=7 bank-views`` in a clean clone of ee2ff8e with an empty
  build folder rebuilt the base's bank from synthesis. Its synthesized
  netlist, routed database, final DEF, final netlist, LEF and Liberty views
  are identical to P44's, byte for byte, and its SPEF differs only in the date
  line.
* P55: ``make REVISION=coarse THREADS=4 bank-views`` ran the drop's bank
  again from its routed database. Its three ECO rounds repeated P51's (8 new
  cells, then 1 new and 3 resized, then 1 resized), and its final DEF and
  netlist are identical to P51's.

The sign-off of P44 and P51 therefore stands for the databases that this
commit builds.

The drop's engine (P56, P57)
----------------------------

P56 ran the drop's engine again from synthesis at eight threads. Its detailed
route went exactly as P52's at four threads, iteration by iteration (3,607
markers after iteration 1, one M2 spacing marker from iteration 32 on), and
the machine's memory limit stopped it at iteration 53, when a check beside it
took 39 GB. In P52 the iterations after the 30th took 82 minutes at four
threads and cleared one of the two markers left at that point.

P57 stops detailed routing after 30 iterations
(``flow/levels/coarse/indri_engine.tcl``) and leaves its markers to the ECO,
whose first touched round reroutes the nets at them.

P57's route stage left two markers after 30 iterations, both at the handler
entry (y = 143 um), where P52 had overflowed:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_11881_ net:dir_clk_tree
       bbox = (17.9140, 142.9920) - (17.9690, 143.0100) on Layer M2
   violation type: Metal Spacing
       srcs: net:net4215 net:VDD
       bbox = (22.6770, 143.3530) - (22.6800, 143.3870) on Layer M3

Its ECO went as follows, on the ECO's own extraction:

=============================  ==========  ==========  =========================
point                          setup (ps)  hold FF     change
=============================  ==========  ==========  =========================
route stage, estimate          -21.0       -3.2        --
after flavor swaps             -10.7       +4.7        1,889 to SLVT
round 2, before repair         +10.3       +5.4        round 1: 1 new, 3 resized
=============================  ==========  ==========  =========================

Round 1 rerouted 17 nets, three of them at the route's markers, in 22
minutes. The M3 marker went, and the M2 marker between ``_11881_`` (the pin
of the AO21x1 ``_26465_``) and the clock root net ``dir_clk_tree`` stayed
through 30 iterations. Round 2 repaired nothing and rerouted those two nets,
but the router first reported 1,573 broken nets ("checkConnectivity break")
and then crashed. Round 2 had extracted parasitics in the same session, before
the reroute, and extraction drops the router's patch wires from the session's
database: harmless when every wire is rerouted, fatal when the other wires are
kept. A touched round after the first now extracts in a session of its own
(7f6094f), and P58 runs the ECO again from P57's routed database.

The remaining M2 marker lies where the clock root net crosses the handler
entry on M2 beside the pin of ``_26465_``. Rerouting both nets from the same
guides gives the same wires, so a later round cannot clear it by itself.
Moving the clock root off M2 there, or the cell by a site, is the likely
cure. It has not been tried.

P58 repeated P57's ECO up to round 2 exactly (1,889 swaps, +10.3 ps setup
and +5.4 ps hold at FF before round 2's repair). Round 2 then extracted in
its own session, and its router read the kept wires with no broken net and
rerouted the two marker nets. At its 18th iteration the same M2 marker
remained, and P58 was stopped there. The drop's engine therefore has a routed
database (P57) but no ECO database, final database, views or sign-off yet.

Not run: the drop's engine beyond its ECO, its top, their sign-off, flat
timing and hand-off views, and the base's engine and top from a clean
checkout.
