Eighth pass: the drop's engine signed off, and the drop's bank and top
======================================================================

These runs (P59 onward in the run table) clear the last marker of the drop's
engine (P58), sign the engine off, and build the drop's bank and top on it.

The persistent marker (P57, P58)
--------------------------------

P57's detailed route, stopped after 30 iterations, left one M2 spacing
marker at (17.91, 142.99) um, at the handler entry: between ``_11881_``, the
net on pin B of ``_26465_`` (AO21x1 at 17.766, 142.83, orientation MX), and
the clock root net ``dir_clk_tree``. The ECO's touched reroute rerouted both
nets from their guides in rounds 1 and 2 of P58, and the router left the
same marker each time.

The routed DEF shows why: the root runs on M2 from x = 13.905 to 18.297 um
at y = 143.019 um, with the tree's non-default rule (18 nm wide, 36 nm
spacing), straight over the cell's pin B, whose M2 access sits at
y = 142.983 um. The two wires are 18 nm apart, half the rule's spacing, and
every access point of the pin along that row stays under the root's wire.

ECO marker nudge (92d45e6, 9b8a9c7)
-----------------------------------

From round 2 on, a touched ECO round moves the cell whose pin on a marker's
signal net lies under a marker that the round before left. Cells on clock
nets and sequential cells stay. The order:

1. by one to four free sites in its own row, nearest first;
2. else to the nearest free place in the two rows above or below, up to 40
   sites east or west, in that row's orientation;
3. else, where the cell's SYMMETRY allows, mirrored about its vertical axis in
   its own place.

Detailed placement checks every move. Since it resets each cell it places to
its row's orientation, a mirror is applied after it, and the round's
check_placement then checks it. The moved cell's nets are rerouted like any
other moved cell's.

P59 ran 92d45e6, whose nudge tried the mirror before any row change, since
the cell's row has no free site within four sites of it. Round 2 mirrored
``_26465_`` (R180) and its detailed route ended with a short on M2 between
``net3736`` and ``_11881_``, the cell's own pins A2 and B, at (17.94, 142.95)
um: the mirror moved pin B along the same root wire. Round 3 mirrored it back,
and P59 was stopped. 9b8a9c7 then put the move to a free place in a
neighbouring row ahead of the mirror.

P60 (9b8a9c7) reran the engine's ECO from P57's routed database:

=========================  ================================================
round                      what it did
=========================  ================================================
1                          1,889 SLVT swaps, 1 hold buffer, 3 resized cells;
                           17 nets rerouted, 3 of them at the route
                           stage's markers; the M3 marker cleared, the M2
                           marker stayed (as in P58)
2                          ``_26465_`` moved one row down and 12 sites east
                           (0.65 um); 5 nets rerouted; 0 markers after the
                           seventh iteration
3                          1 slew repeater, 1 resized cell; 4 nets
                           rerouted; 0 markers
=========================  ================================================

The ECO's own extraction read setup +10.3 ps and hold +25.1 / +5.4 ps
(SS / FF) before round 2, and setup +9.8 ps before round 3.

Sign-off of the drop's engine (P60)
-----------------------------------

``signoff run signoff/indri_engine_coarse.toml -D base=<base build> --record
-j 4`` on P60's final database: **SIGNOFF PASS**, 29 checks passed, with
antenna, rebuilt, levels, faults and record not applicable. The frozen check
holds the base's pins, pin order and outline (P45's database).

=====================  ==================  ==================
figure                 base (P45)          drop (P60)
=====================  ==================  ==================
setup slack, SS        +9.2 ps             +9.6 ps
hold slack, SS / FF    +22 / +6.6 ps       +25.1 / +5.0 ps
synthesized cells      23,100              23,549
cell area              3,892 um2           3,987 um2
utilization, final     52.1%               53.2%
wire length            263,168 um          264,221 um
power                  --                  6.55 mW
DRC markers            0                   0
=====================  ==================  ==================

The drop's utilization is from ``scripts/check_utilization.py --drop`` on
build/coarse (48.5% at the floorplan, 53.2% final, both within 56%). Power
and the register files' delays rest on the kit's typical-only views and are
estimates. The mutant check passed its bars with five survivors in the
out-arbiter's wake, the locked-lines table and the handler's row fetch,
listed in sign-off's report.

``SCAN_BUILD=build/coarse bash tests/scan/run.sh engine`` shifts through the
6 chains of P60's final netlist (4,496 scan flops) with no failure.

Running script files are read as they run (P59's bank)
------------------------------------------------------

The ECO script changed on disk at 9b8a9c7 while round 2 of P59's bank ECO
(the drop's bank, full reroute, four threads, started on 92d45e6) was in its
detailed route. OpenROAD reads a script file as it executes it, so after the
42-minute route that round read the new file from its old offset and stopped
on ``invalid command name "rlap"``. That run gave no result; the bank's ECO
was run again as P61 below. Flow scripts are not changed while a run reads
them.

The drop's bank again (P61)
---------------------------

The ECO scripts changed (92d45e6, 9b8a9c7), so make ran the ECO stage of the
drop's bank again from its routed database: ``make REVISION=coarse
BASE_BUILD=<base build> THREADS=8 bank-views``, at eight threads where P51 and
P55 ran at four. The nudge acts only in a touched round, and the bank keeps
the full reroute. Its three rounds repeated P51's (8 new cells; 1 new and 3
resized; 1 resized, each with 0 markers), and its final DEF is identical to
P51's (SHA-1 af54b730), so P51's sign-off stands for it. The detailed
router gave the same result at eight threads as at four, as it did on the
engine in P56.

.. The drop's top section follows when its run finishes.
