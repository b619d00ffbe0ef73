Sixteenth pass: the drop's partitions routed again with the mends
=================================================================

This pass (P81 to P84 in the run table) lays out the drop's bank and engine
again with the register port's mends and the engine's five message credits,
from the base's floorplan databases, in a build folder that started empty.
No level of the drop reached its final database in it: the bank's ECO was
stopped in its round 3 and the engine's in its round 1, when the pass ended.
The drop's top was synthesized and not laid out, and nothing was signed off.

Set-up
------

One clone of c0a0d66 (the Makefile of ed0f069, which starts the drop's
floorplan from the base's floorplan database, and a comment changed in
``flow/floorplan.tcl``) with an empty build folder held both revisions: the
base in ``build/``, the drop in ``build/coarse/``. The machine had 15 cores,
47 GB of memory and a 24 GB swap file, and no run was stopped by the kernel.
Started side by side at 06:33:

* ``make THREADS=4 bank-floorplan`` and ``engine-floorplan``, then
  ``bank-finish bank-views`` and ``engine-finish engine-views`` (the base);
* ``make REVISION=coarse THREADS=4 bank-synth`` and ``engine-synth``, then,
  once the base's floorplan databases were written, ``bank-finish
  bank-views`` and ``engine-finish engine-views`` (the drop);
* ``make top-synth`` and ``make REVISION=coarse top-synth``.

The drop's synthesis gave 30,330 cells for the bank and 24,211 for the
engine, as in P78 and P79.

Route stage
-----------

All four partitions routed with four threads each, side by side, in 2 h to
2 h 30 min from the start of the flow (the detailed routes ran from about
07:10; memory reached 46 of 47 GB with the four routes).

=====  =================  ==============  ================  ===========================
run    level              setup at SS     hold SS / FF      detailed route
=====  =================  ==============  ================  ===========================
P81    drop's bank        -35.3 ps        8.3 / -11.2 ps    0 markers after 4
       (TNS -76.2 ps)                                       optimization iterations
P82    drop's engine      -25.7 ps        25.9 / 3.4 ps     3 markers at its limit of
       (TNS -204.4 ps)                                      30 iterations, for the ECO
P83    base's bank        +31.5 ps        23.9 / 0.2 ps     0 markers
P84    base's engine      -27.5 ps        25.4 / 2.2 ps     0 markers
       (TNS -559.5 ps)
=====  =================  ==============  ================  ===========================

The drop's two routes repeat P78's and P79's figures to the tenth of a
picosecond, on the new Makefile's floorplan databases.

ECO stage
---------

The four ECO runs started between 08:50 and 10:22. Each of the base's and
the bank's rounds destroys every signal wire and routes the block again;
beside each other, at four threads each, the base's first-round reroutes
took about 1 h 30 min, the drop bank's first iteration of its round 1
reroute 45 minutes. At that pace no ECO would have ended in the pass, so at
10:19 the base's two ECO runs and the drop bank's were stopped (the base's
route databases stand), and the drop bank's ECO was started again alone,
with ``make REVISION=coarse THREADS=10 bank-finish bank-views``, beside the
drop engine's ECO at four threads.

The drop's bank (P81), ECO from its routed database:

* before the ECO: setup -51.2 ps (TNS -287.5 ps), hold 7.4 / -6.9 ps on the
  ECO's own extraction;
* flavor rounds: 322 cells to SLVT, setup +10.7 ps; hold rounds: 11 cells
  to RVT, hold +2.2 ps at FF;
* round 1: the five inner clock buffers moved to their loads' centers as in
  P71 (``clkbuf_4_1__f`` to (52.7, 38.6) um and the others), 8 new cells;
  its reroute ended with no marker;
* round 2, on round 1's extraction (setup -1.7 ps, hold -16.4 ps at FF): 74
  new cells, 73 of them hold delay buffers, 7 resized, as in P71;
* round 2's reroute ended with no marker (11:11 to 12:04);
* round 3, on round 2's extraction (setup +9.3 ps, hold 17.6 / 3.7 ps at SS
  / FF): 6 new cells, 1 resized, as in P71. The ECO was stopped at 12:05 at
  the start of round 3's reroute, so it wrote no ECO database.

The drop's engine (P82), ECO from its routed database, whose reroute takes
only the nets that a round touched:

* before the ECO: setup -101.3 ps (TNS -2,974.2 ps), hold 23.4 / -2.8 ps;
* flavor rounds: 1,364 cells to SLVT, setup +10.1 ps; hold -3.1 ps at FF
  after its hold rounds; round 1's own extraction of the swapped database
  then read setup -8.2 ps (TNS -79.1 ps) and hold 23.1 / 4.2 ps;
* round 1: 8 repeaters and 4 hold delay buffers (12 new cells, 7 resized),
  39 nets rerouted, one of them at the route's markers;
* its round 1 reroute, from about 10:25, left 711 markers after its first
  iteration, 70 after its 4th, 67 after its 5th and 6th and 24 after its
  7th; it was stopped at 12:05 in its 8th iteration, so the engine wrote no
  ECO database either.

Not run
-------

No final database, hand-off view or sign-off of any level was made in this
pass, base or drop. The base's partitions stand at their route stage, and
the base's top and the drop's top at synthesis. Sign-off of the drop's
levels compares their final databases with the base's, so it needs the
base's ECO and finish too. Measured here from an empty build folder, the
route stage of a partition takes 2 to 2.5 hours with four partitions side by
side, and an ECO round that reroutes the whole bank about 1 h 30 min at
four threads beside three other runs, or 49 minutes at ten (the drop bank's
round 1, 10:22 to 11:11); the tops follow the partitions' views.
