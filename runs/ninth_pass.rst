Ninth pass: the drop's top with the match a cycle after the write
=================================================================

These runs (P63 onward in the run table) lay out the drop's top with the
region match of ``eco/coarse/0111-rtl-ingress-match-after-write.patch``, on
the drop's bank and engine rebuilt under the ECO script of 29593a1.

A first look at the clock tree (P63)
------------------------------------

Before make could start the top, it had to run the partitions' ECO stages
again (next section). In the meantime the top's floorplan, global
placement, placement and clock-tree scripts of b72ed32 ran on the new top
netlist (12,298 synthesized cells) at one thread, outside make, in a folder
of their own, with P61's bank views and P60's engine views. Figures at SS on
placement estimates, after the clock-tree stage's repair:

========================================  ===================  ===================
point                                     drop top, old RTL    drop top, 0111
                                          (P62)                (P63)
========================================  ===================  ===================
setup WNS after the clock tree            -261.2 ps            -11.3 ps
setup TNS after the clock tree            --                   -90.9 ps
hold WNS, SS / FF                         15.4 / 8.0 ps        25.2 / 7.7 ps
region match (``request_tag`` into        --                   +388.3 ps
``coarse_q``)
ingress write (``req_data`` into          --                   +404.1 ps
``data_q``)
match into the dispatch register          --                   +317.0 ps
(``request_tag`` into ``dispatch_q``)
any path into ``dispatch_q``              --                   +272.4 ps
========================================  ===================  ===================

The ingress paths left the worst group: the ten worst endpoints after the
tree run from bank 3's ``msg_valid`` into the message port's order count and
the east merge's buffer, as in the base before its route-stage repair. The
match's data term reaches the dispatch register with 317 ps to spare; the
worst path there starts at the switch's credit registers, so the match does
not sit on the dispatch path's critical select at this stage. The last four
rows come from a short script of report_checks on P63's clock-tree database
with placement estimates, not from a flow stage; P63 is not a build of make
and only guided the next step.

The drop's bank and engine under the new ECO script (P64)
---------------------------------------------------------

29593a1 changed the ECO script, so make ran the ECO, finish and views stages
of the drop's bank and engine again from their routed databases:
``make REVISION=coarse BASE_BUILD=<base build> THREADS=8 bank-views`` and
``THREADS=6 engine-views``, side by side, in about 74 minutes each. Each ECO
took the same rounds as before (the engine's round 2 moved ``_26465_`` one
row down and 12 sites east again). The final DEFs and the nine Liberty views
are identical to those of P61 (bank, SHA-1 af54b730) and P60 (engine,
5c42bb10), so those runs' sign-off figures stand for them; no retry of
DRT-1231 was needed, so the new log reading did not run.

The drop's top (P65): the tree crosses the engine
-------------------------------------------------

``make REVISION=coarse BASE_BUILD=<base build> THREADS=11 top-finish`` on
b72ed32, after P64, from floorplan to the ECO. Its clock-tree stage repeated
P63 exactly (-11.3 ps setup, the same figures at one thread and at eleven).

========================================  ===================  ===================
point                                     base top (P49)       drop top (P65)
========================================  ===================  ===================
after the clock tree (setup WNS)          -10.3 ps             -11.3 ps
global route, before repair (setup WNS,   -461.5 ps,           -690.9 ps,
hold WNS at FF)                           -3.0 ps              -112.4 ps
global route, after repair (setup WNS,    -219.4 ps,           -220.1 ps,
hold WNS at FF)                           -11.2 ps             -140.1 ps
global route overflow                     0                    0
detailed route markers                    0                    0
ECO's extraction, before swaps            -216.1 ps            -207.0 ps
after the ECO's flavor swaps              +13.9 ps             +21.4 ps (542 SLVT)
latest clock group in the ECO's trim      507.6 ps             649.8 ps
(spread before the trim)                  (89.7 ps)            (180.7 ps)
delay buffers of the ECO's trim           222                  756
new cells in ECO round 1                  393                  1,383
markers after ECO round 1                 0                    5,370
========================================  ===================  ===================

The region match no longer limits setup: the ECO's swaps left +21.4 ps at
SS. The clock did. The worst hold path after routing (-108.7 ps at FF) ends
at a region register whose leaf clock net, ``clknet_leaf_102``, has sinks on
both sides of the engine: from the leaf buffer at x = 176.7 um in the east
channel, the net runs down the east channel to y = 10.8 um, west along the
south channel and up the west channel to y = 86 um, on M2 and M3, with
302 ps of slew at the register's clock pin. The latest group is fed the same
way at level 4: ``clkbuf_4_1_0`` stands at x = 141.0 um in the west channel
while its seven sinks are in the east channel (x = 177.5 to 182.1 um), and
its net has 50.2 fF and 154.7 ps of wire delay at FF. Three tree nets of P65
cross the engine in this way, against two in the base's top.

The cause lies in the floorplan's layers: the partitions block M1 to M6 and
the top routes up to M7, which runs north and south, so a wire gets from one
vertical channel to the other only through the south or north channel. The
tree builder places its buffers by the sinks' geometry alone: the sinks'
center lies on the engine, so legalization put every inner buffer of the tree
in the west channel (x = 134 to 141 um), and the east channel's leaves hang
from there. The ECO's trim then padded every other group to the latest one
with 756 delay buffers, past the 595 ps insertion limit.

With those cells, the touched reroute of the drop's top failed: round 1
added 1,383 cells in the 12 um channels and rerouted 2,101 nets around the
wires that stayed, and its detailed route ended after 64 iterations with
5,370 markers (2,968 shorts, 1,364 end-of-line keep-outs, most on M3 in the
two vertical channels). Round 2 began with 8,640 and was stopped.

Split tree (38bc18d)
--------------------

The drop's top settings now split the tree of ``dir_clk`` at its entry buffer
in the south channel: the entry drives one buffer for each half, each half
takes the sinks on its side of the engine's center line (1,708 west, 654
east), and the tree builder builds each half as a tree of its own. A half's
buffer that legalization puts on the other side of the engine moves beside
its sinks, held just outside the engine, before the root-gate chains and the
skew trim, and detailed placement legalizes it there; a buffer left across
after four passes stops the stage. The drop's top also goes back to the
base's full reroute in each ECO round, with the clock-trim stage after it.

Trials of the clock-tree stage on P63's placement, at four threads, outside
make, judged by the tree nets that cross the engine (from the database's
placement) and by the stage's own figures:

====================================  ========  ===============  ============
tree                                  crossing  setup WNS / TNS  hold SS / FF
====================================  ========  ===============  ============
as built (P63)                        3         -11.3 / -90.9    25.2 / 7.7
clusters of at most 24 um, not 40     3         -10.5 / -84.1    21.6 / 7.9
the same with ``-obstruction_aware``  3         -10.5 / -84.1    21.6 / 7.9
split at the entry                    1         -9.7 / -120.6    2.5 / 0.8
split, with the buffers moved back    0         -4.8 / -15.0     17.7 / 7.1
the same, the halves' buffers south   0         +0.5 / 0.0       13.2 / 6.9
====================================  ========  ===============  ============

Smaller clusters only moved the crossing from the leaves to level 4, and the
tree builder's obstruction option changed nothing, so neither is kept. In the
split tree without the move, one east buffer was legalized to x = 130.5 um;
the move took five buffers of the east half back (two of them in a second
pass). The split tree's latency at the partitions' clock pins is 282.5 ps
plus their 310.4 ps inside (592.9 ps) at this stage, against 268.1 ps plus
310.4 ps in P63.

The split tree at global route (P66)
------------------------------------

``make ... THREADS=11 top-finish`` on 38bc18d repeated the trial's clock-tree
stage (-4.8 ps, hold +7.1 ps at FF), but global route read -747.2 ps of
setup and -180.2 ps of hold at FF before repair, and the run was stopped
there. The trial had counted only the tree's inner nets. The tree builder
had moved each half's buffer to the center of its half (the east one to
x = 196.0, y = 160.4 um) and buffered the entry's net with a repeater in the
west channel (x = 140.2, y = 85.3 um), which then drove the east half's buffer
round the engine: 251.4 ps of wire at FF on that one net, ahead of every
east register.

d8127c6 puts the two buffers back in the south channel after the tree
builder, at 6 um west and 3 um east of the engine, takes the repeater off
the entry's net, and legalizes them; the entry's net then reaches only the
two buffers and the root gates' chains, all within 31 um of the south edge.
The clock-tree stage on P63's placement gives +0.5 ps of setup, no negative
slack, and +13.2 / +6.9 ps of hold (SS / FF), with no tree net across the
engine (last row of the table above).

Release runs of the base
------------------------

``signoff run signoff/<level>.toml --release -j 2`` in a clone at b72ed32
(bank, engine) and 38bc18d (top), whose sign-off configurations and
``runs/signoff.csv`` are the same, with its build folder on the base's final databases (the bank of
P44, the engine of P45 and the top of P50), one level at a time beside the
drop's runs:

==============  ============================================  ==============
level           verdict                                       not applicable
==============  ============================================  ==============
indri_bank      SIGNOFF PASS, 28 checks passed                lock, frozen,
                                                              antenna,
                                                              rebuilt,
                                                              levels, faults
indri_engine    SIGNOFF PASS, 28 checks passed                the same
indri_dir       SIGNOFF PASS, 30 checks passed                frozen,
                                                              antenna,
                                                              rebuilt, faults
==============  ============================================  ==============

The record check compared every figure with ``runs/signoff.csv`` (20, 20 and
21 items). The bank's and engine's runs found no copy of the specification's
locked limits beside the clone, so their lock check did not run;
``signoff lock`` in the project's own checkout passed (2 of 2 items), and the
top's release run, given the locked limits, passed its lock check.

The drop's bank and engine release runs were started beside the drop's top
route; the bank's was ended by the machine's memory limit (its sign-off
process held 18 GB) and the engine's was stopped, so neither gave a result.

The drop's top with the split tree (P67)
----------------------------------------

``make REVISION=coarse BASE_BUILD=<base build> THREADS=11 top-finish`` on
d8127c6, from synthesis (its netlist came out identical) to the final
database, in 1 hour 42 minutes. Figures at SS (hold also at FF), from the
flow's own reports:

========================================  ===========  ===========  ===========
point                                     base top     drop top     drop top
                                          (P49, P50)   (P65)        (P67)
========================================  ===========  ===========  ===========
after the clock tree, setup WNS           -10.3 ps     -11.3 ps     +0.5 ps
global route before repair, hold at FF    -3.0 ps      -112.4 ps    -2.8 ps
global route after repair, setup WNS      -219.4 ps    -220.1 ps    -184.7 ps
detailed route markers                    0            0            0
ECO's extraction, before swaps            -216.1 ps    -207.0 ps    -240.7 ps
after the ECO's flavor swaps              +13.9 ps     +21.4 ps     +32.7 ps
latest clock group in the ECO's trim      507.6 ps     649.8 ps     519.8 ps
delay buffers of the ECO's trim           222          756          213
new cells in ECO rounds 1, 2, 3           393, 32, 12  1,383, --    392, 76, 11
markers after each ECO round              0            5,370        0, 0, 0
final, setup WNS / TNS                    +18.2 ps     --           +29.1 / 0 ps
final, hold WNS at SS / FF                +16 / 2.6    --           +19.1 / +5.4
========================================  ===========  ===========  ===========

The ECO rounds took 16, 15 and 16 minutes of detailed routing each (full
reroute, eleven threads). After round 1 the ECO's extraction read +29.6 ps of
setup and -26.0 ps of hold at FF, which round 2's 48 hold buffers repaired;
before round 3 it read +28.4 ps and -0.8 ps. The clock-trim stage measured the
partitions' root gates within 428.7 to 458.9 ps, moved 4 cells of their
chains back to the tree's flavor and left every group as it was. The worst
setup group after global route was bank 2's message register into the west
merge's buffer, as in the base. The base's column gives P49 for the ECO and
P50 for the final figures, from sign-off.

The picture (``runs/indri_dir_coarse_final.png``) shows the drop's top after
finish, with the top's cells in the channels shaded by unit.

Sign-off of P67, in part, and flat timing
-----------------------------------------

``signoff run signoff/indri_dir_coarse.toml -D base=<base build> --only
frozen,placement,routing,parasitics,slack,clocks,electrical,corners`` on
P67's final database (SIGNOFF FAIL, 6 of 8 checks passed):

* slack passes: setup +12.5 ps at SS, hold +5.4 ps (sign-off's figures); frozen, placement,
  routing, parasitics and corners pass.
* clocks fails on slew at TT: 26 of 2,446 clock pins over 60 ps, the worst
  70.3 ps at ``u_dir_reset_sync.meta_n``. That register's leaf net
  (``clknet_leaf_30_dir_clk_east_net``, from a buffer at y = 50.2 um in the
  east channel) reaches registers from y = 1.9 um in the south channel to
  y = 109.6 um, about 110 um of channel; the other 25 pins were not read.
* electrical fails on one pin: ``eco_repeater6705/A`` at 0.397 ns against
  0.32 ns (SS), in both modes and at every corner.

``make REVISION=coarse BASE_BUILD=<base build> flat-timing`` through the
drop's partitions (P60, P61) and P67:

=======================  ============  ============  ===========================
mode, corner             setup         hold          clock
=======================  ============  ============  ===========================
func, SS                 +10.4 ps      +19.1 ps      insertion 569.3 ps (at most
                                                     595), skew 113.0 ps (at
                                                     most 100): fails
func, FF                 --            -2.7 ps:      --
                                       fails
shift, SS                +30.7 ps      +12.7 ps      as at func, SS: fails
shift, FF                --            -2.7 ps:      --
                                       fails
=======================  ============  ============  ===========================

The flat skew is the drop's bank's own: bank 2's registers alone spread from
464.1 to 569.3 ps, and the top's registers lie within 463.8 to 537.4 ps. The
worst flat hold path at FF in function mode runs from the top's
``scan_in[24]`` port into the engine's ``u_locked_lines.lock_tag[700]``,
2.7 ps short, where the engine alone kept +5.0 ps (P60); the shift mode's
worst path was not read. The rest of the top's sign-off (bench,
mutants, gate simulation, equivalence, DRC, LVS, IR and the rest) was not
run on P67.
