Sixth pass: the top on the signed-off partitions, and the drop in the frozen floorplan
======================================================================================

These runs (P49 onward in the run table) finish the base's top on the partitions
of P44 and P45, and start the drop's partitions in the base's frozen floorplan.

The top on P44 and P45 (P49)
----------------------------

P49 is P47 resumed. P47 had been stopped in its ECO's second round, in the clean
clone of a65dca2 that holds P44 and P45. The clone was brought to 4d31253, whose
changes after a65dca2 touch only records and the Makefile's ordering of stages.
``make THREADS=11 top-finish`` then ran the ECO again from P47's routed database,
since the stopped ECO had left no database, and the finish stage after it. The
ECO's rounds read, on the ECO's own extraction at SS and FF:

==========================  ==========  ==========  ============  ========================
point                       setup (ps)  hold FF     slew misses   new cells
==========================  ==========  ==========  ============  ========================
routed, before the ECO      -216.1      -11.2       3             --
after the flavor swaps      +0.6        +3.0        1             1,304 to SLVT, 33 to RVT
round 2, before repair      +2.5        +0.8        3 (448 ps)    round 1: 393
round 3, before repair      +12.2       +3.7        2 (393 ps)    round 2: 32
final (flow's extraction)   +18.2       +4.3        0             round 3: 12
==========================  ==========  ==========  ============  ========================

Each round's slew misses are on repeaters that the round before had added, whose
nets the next reroute moved. Round 3 left none on the flow's extraction.

``signoff run signoff/indri_dir.toml --record`` on P49 passed 25 checks and
failed three:

- ``slack`` and ``electrical`` passed every item, and failed only because the
  pending list still had rows for them (``nothing fails under the pending row``).
  Setup +18.2 ps at SS, hold +2.0 ps at FF, no slew or load miss.
- ``crossings`` found the engine's ``msg_data[2]`` as an asynchronous source into
  four bits of ``u_msg_port.engine_buffer_q``. That output is a constant 0 in the
  engine's netlist (bit 2 of the message type is set only for PutAck, which the
  engine never sends, and its own configuration lists it as a constant output), so
  its timing view has no arc from the clock. It is now listed as a static crossing.

Flat timing (``make flat-timing``) of P49 met setup (+15.6 ps at SS) and hold
(+4.3 ps at FF) in both modes, and insertion (556.3 ps), but missed skew:
106.4 ps against 100. The top's earliest registers came from five leaves at
450.0 to 458.2 ps, 19 ps before the earliest partition register (bank 0's, at
468.9 ps), and the latest sink was bank 1's SRAM at 556.3 ps, bank 1's clock pin
being 16 ps later than bank 0's.

Cause. The ECO's first round trims the tree on that round's extraction, and
every round then destroys every signal wire, the clock nets' among them, and
routes again. The groups move with each reroute: the first round's trim had left
every group within 25 ps of the latest on that round's extraction, and after the
third round the top's own registers spread over 40.7 ps in flat timing, with bank
1 starting 16.4 ps after bank 0. The detailed router moves clock trunks even when they are kept, so the
repair that holds is one that moves no wire.

The last clock trim (P50)
-------------------------

2c554f2 adds a stage after the ECO for levels with partitions
(``flow/clock_trim.tcl``; the Specification, Clocking). It changes only flavors,
on its own extraction of the ECO's database:

- a partition that starts more than 2 ps after the earliest partition gets the
  RVT cells that feed its root gate alone moved back to LVT, nearest the gate
  first;
- each group of top registers whose earliest early arrival at SS lies under the
  earliest partition register gets its leaf buffer, then the pads that feed that
  leaf alone, moved to RVT;
- each group's swaps are taken back if hold at FF falls under 2 ps or setup at
  SS under 5 ps.

On P49's ECO database (P50, ``make top-finish``, which ran only the new stage and
the finish stage):

============================  =================  =================
point                         before             after
============================  =================  =================
partitions' first registers   438.8 to 464.5 ps  438.8 to 450.2 ps
  bank 1                      455.2 ps           440.3 ps (2 pads to LVT)
  engine                      464.5 ps           450.2 ps (2 pads to LVT)
top leaf groups moved         --                 39 of 41 (42 cells to RVT)
groups taken back             --                 leaf 68 (hold 0.4 ps), leaf 72 (setup -7.6 ps)
setup at SS (stage)           +18.2 ps           +18.2 ps
hold at FF (stage)            +2.9 ps            +2.9 ps
============================  =================  =================

Leaves 68 and 72 stay early: with their swaps, a path into leaf 68's
registers fell to 0.4 ps of hold at FF, and a path from leaf 72's registers to
-7.6 ps of setup. Skew is met without them, since bank 1's SRAMs, the latest
sinks, moved earlier with bank 1's pads.

Flat timing of P50, each mode and corner in its own session:

==========================  ============  ============  ============  ============
figure                      func SS       shift SS      func FF       shift FF
==========================  ============  ============  ============  ============
setup WNS                   +18.2 ps      +353.3 ps     --            --
hold WNS                    +15.0 ps      +15.0 ps      +4.3 ps       +4.3 ps
insertion ``dir_clk``       542.7 ps      542.7 ps      --            --
skew ``dir_clk``            92.7 ps       92.7 ps       79.1 ps       79.1 ps
verdict                     PASS          PASS          PASS          PASS
==========================  ============  ============  ============  ============

The limits are 595 ps insertion and 100 ps skew at SS.

Sign-off of P50 (``signoff run signoff/indri_dir.toml --only`` every check but
``mutants``) passed 27 checks and failed ``record`` alone: the recorded figures
in ``runs/signoff.csv`` were still an older top's, and P50 differs from them in
excepted endpoints (6,081 against 6,069), exceptions (16 against 17) and wire
length (231,527 against 244,974 um). Setup +18.2 ps at SS, hold +2.8 ps at FF
(+2.6 ps at SS in shift mode), port skew 16.2 ps against 55.6 ps, clock-pin slew
42.3 ps at TT, IR drop 0.94%, DRC and LVS clean. The mutant check was left out
because each of its two draws holds about 15 GB, beside the drop's layout runs;
P49 passed it on a netlist that differs from P50's only in cell flavors.

A whole ``signoff run signoff/indri_dir.toml --record -j 8`` on P50 then gave
SIGNOFF PASS: 28 checks passed, with the mutant check at 90% of the all-logic
draw and 80% of the control draw, and the figures recorded in
``runs/signoff.csv``. The lock check read N/A in that clone, which has no
locked limits beside it; the limits copied into ``signoff/`` are the locked
ones unchanged.

The drop's partitions in the frozen floorplan
---------------------------------------------

The drop's bank (P51) and engine (P52) were built by ``make REVISION=coarse
BASE_BUILD=<clean clone>/build THREADS=4 bank-finish engine-finish``, with the
base's P44 and P45 as the frozen floorplans. The bank reused the synthesis of
P48 and ran again from its floorplan, since the frozen database it hashes had
changed from P41's to P44's; its first attempt was stopped by the machine's
memory limit in detailed routing, while the base top's mutant check ran beside
it, and it was restarted from its route stage.

The drop's engine overflowed at global route in the base's settings:

==============================  =========  ======  ======  =====================
global-route reserve            overflow   M3      M5      where
==============================  =========  ======  ======  =====================
M3 0.15, M5 0.05 (the base's)   133        44      89      y = 136 to 143 um
M3 0.10, M5 0.05 (trial)        2          0       2       over the register file's north end
M3 0.10, M5 0 (P52)             0          0       0       --
==============================  =========  ======  ======  =====================

Every overflowing gcell lies at the handler entry, where the lengthwise nets
pass the upper register file's north end. The drop adds the multicast walker's
cluster vectors and counts beside the handler's record fetch, and M3 demand
rose from 192,837 to 206,333. With 10% of M3 kept, only two gcells over the
register file were left, one track over on M5, and the router asked for no M5
reserve there. The drop's engine therefore keeps less of both layers in reserve
(``flow/levels/coarse/indri_engine.tcl``, which a revision's stages read in
place of the base's settings, e26ebe7). The detailed router ran 52 iterations
or more, against 27 for the base's engine in P45.

The drop's bank (P51) went through three ECO rounds. Each reroutes the whole
bank (about 25 minutes at four threads), even for the one resized cell of
round 3:

=========================  ==========  ==========  ===================
point                      setup (ps)  hold FF     change
=========================  ==========  ==========  ===================
route stage, estimate      -35.3       -11.2       --
ECO, before swaps          -51.2       -6.9        --
after flavor swaps         +10.7       +2.2        311 to SLVT, 11 to RVT
round 2, before repair     +7.1        +4.7        round 1: 8 new
round 3, before repair     +9.0        +5.2        round 2: 1 new, 3 resized
final, flow's extraction   +11.2       +5.2        round 3: 1 resized
=========================  ==========  ==========  ===================

``signoff run signoff/indri_bank_coarse.toml -D base=<clean clone>/build
--record`` gave SIGNOFF PASS (29 checks, the frozen pins, pin order and outline
against P44 among them):

==========================  ==============  ==============
figure                      base (P44)      drop (P51)
==========================  ==============  ==============
setup slack at SS           +22.8 ps        +23.6 ps
hold slack at FF            +5.2 ps         +5.2 ps
placed cells                28,944          33,886
utilization, start / final  51.0% / 52.7%   53.1% / 55.4%
SLVT share                  0.0%            0.9%
clock skew                  66.9 ps         105.3 ps
static IR drop              0.27%           0.23%
mutants (all, control)      86.7%, 95.0%    86.7%, 95.0%
==========================  ==============  ==============

The project's floorplan check passes on P51, with no macro or pin moved from
P44. The drop's update loop, with the mode select in it, keeps +28.2 ps of
setup on the flow's extraction (``scripts/check_reserves.tcl``, which holds it
to the base's 80 ps reserve and so prints FAIL). The bank's own clock skew
rose to 105.3 ps, which sign-off does not limit at a partition. Flat timing of
the drop has not been run, since its top is not built.

The drop's engine (P52) was stopped in detailed routing, at its 53rd iteration
with one marker left, to free the machine's memory for the top's sign-off. It
has no routed database. Its global route (no overflow) and the repair after it
read -21.0 ps of setup on the global route's parasitics.

Not run: the drop's engine beyond detailed routing, its top, their sign-off
and flat timing, and the drop's hand-off views.
