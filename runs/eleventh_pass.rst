Eleventh pass: the drop's bank with its tree's parent moved, and the top's trim on extracted wires
====================================================================================================

These runs (P71 and P72 in the run table) take on what kept the drop's top of
P70 from sign-off: 2 clock pins over the 60 ps clock slew at TT, 73.1 ps of
port-register skew against 55.6 ps, and in flat timing 608.6 ps of insertion,
107.3 ps of skew and -8.9 ps of hold at FF.

The drop's bank with the parent moved too (P71)
-----------------------------------------------

``make REVISION=coarse BASE_BUILD=<base build> THREADS=8 bank-views`` on
19370b1 ran the drop bank's ECO again from P61's routed database, now also
moving ``clkbuf_3_0_0``, the parent of the three moved level-4 buffers, to
its loads' center. Round 1 moved the four buffers (to 52.7, 38.6; 41.0, 67.8;
29.1, 29.3 and 40.5, 34.1 um before legalization), and rounds 2 and 3 added
74 and 6 cells, each round rerouting the whole bank with no marker left (1
hour 41 minutes for the ECO stage at eight threads). Arrivals at SS, one
STA session on the final database and the flow's extraction:

=====================================  =================  =================
point                                  P68                P71
=====================================  =================  =================
registers' arrivals                    223.7 to 318.4 ps  224.7 to 310.7 ps
mean arrival                           245.4 ps           245.9 ps
=====================================  =================  =================

The gain is again smaller than the trial's at global route (226.5 to 276.0
ps on P68's round-2 database). The latest groups all hang on
``clkbuf_4_1__f`` (leaves 9, 200, 16, 201, 208, 7, 206 and 8: 293.3 to 310.7
ps). ``clkbuf_3_0_0`` now stands at (40.0, 33.8) um, so its input wire from
``clkbuf_2_0_0`` at (103.1, 86.7) um carries the crossing of the SRAMs
(115.2 to 195.8 ps), and the ECO's first flavor pass, on the routed
database before the moves, had put ``clkbuf_3_0_0``, ``clkbuf_4_1__f`` and
seven leaf buffers on RVT for hold (``eco_swaps.txt``), which slows the
branch further. The ECO's hold rounds still may move clock buffers to RVT;
this is left as it is, since the ECO script is shared by every level.

``signoff run signoff/indri_bank_coarse.toml -D base=<base build> -j 3``
on P71: SIGNOFF PASS, 30 checks passed (not applicable: antenna, rebuilt,
levels, faults), in 39 minutes. Setup +13.6 ps and hold +5.1 ps; mutants
86.7% (26 of 30) and 95% (19 of 20), with the survivors of P68 (21, 22, 23,
31 and control 109).

Its scan shift passes on the new netlist (``tests/scan/run.sh bank``: 6
chains, 4,247 scan flops, 121 s).

The top's skew trim on extracted wires
--------------------------------------

P70's latest top registers were 159 registers on ten leaves of the west half
(625.9 to 647.2 ps at SS, the flow's extraction, one STA session), against a
bulk of 543.7 to 578.6 ps. Seven of those leaves hang on the net of
``wire2509``, a repeater of the tree's net repair in the north channel, and
each of them had six ECO trim pads. The ECO's trim, whose latest group was
571.8 ps, had padded them two in its round 1 and four in its round 2.

The cause is in the trim itself. Its first pad ahead of a group takes the
group driver's place on the driver's feed net. That net's extracted network
keeps the driver's old pin as an inner node, and the new pad's input, which
has no node in it, reads the feed net's driver arrival with no wire delay.
On P70's final database a pad put in place of one load of ``wire2509``'s net
read 376.0 ps at its input, the net's driver arrival, where that load had
read 424.5 ps. The trim's next round therefore saw each padded group early
by its feed wire and padded it again; in P70 the spread between the trim's
rounds 1 and 2 rose from 93.6 to 110.5 ps.

The drop's top now counts that wire: just before a group's first pad goes
in, the trim reads the feed wire's delay at the driver's input, and adds it
to that group's arrivals in the later rounds and in the fine trim of the
partitions' root gates. Run on P70's routed database and ECO swaps, outside
make, the corrected trim read 93.6, 64.1 and 24.9 ps of spread in its three
rounds, with 322 delay buffers (344 in P70); its 143 padded groups lost up
to 58.1 ps of feed wire each. The trim of the clock-tree stage estimates
every net again in each round and is unchanged. The base's level file keeps
its trim as it was, since the base's top was built and signed off with it;
the drop's top file holds the corrected copy.

Leaves cut again
----------------

The two pins of P70 over 60 ps of TT slew were on a part of a cut leaf: leaf
26 of the east half had 5 registers at y = 236 to 246 um and 15 at y = 310
to 314 um, and the cut into parts of equal count gave its first part the 5
and 2 of the 15 (95.1 um). The cut now runs again on the parts until no leaf
spans more than 60 um. On P70's clock-tree database a second cut found five
such parts. The drop's top also keeps 25 ps of hold at FF at its
partitions' inputs where setup keeps 40 ps (12 ps in P70): an input port's
paths start at the mean clock arrival of the level that is timed, and in
P70 the flat mean at FF (311.2 ps, at a bank register) came 37 ps before the
top's (348.0 ps).

The drop's top on P71 (P72)
---------------------------

``make REVISION=coarse BASE_BUILD=<base build> THREADS=12 top-finish`` on
3751844, from synthesis to the final
database, in 1 hour 57 minutes, on P71's bank and P60's engine. The top was
placed again on P71's views. Figures at SS (hold also at FF), from the
flow's own reports:

========================================  ===========  ===========
point                                     P70          P72
========================================  ===========  ===========
leaves cut, in successive cuts            --           18, 11, 8, 0
after the clock tree, setup WNS           -2.0 ps      -45.5 ps
global route after repair, setup WNS      -178.1 ps    -266.1 ps
detailed route markers                    0            0
after the ECO's flavor swaps              +19.6 ps     +12.2 ps
spread in the ECO trim's rounds 1, 2, 3   93.6, 110.5  101.5, 62.6,
                                          , 25.1 ps    25.0 ps
latest clock group in the ECO's trim      571.8 ps     548.4 ps
delay buffers of the ECO's trim           344          333
new cells in ECO rounds 1, 2, 3           552, 121,    554, 27, 9
                                          10
markers after each ECO round              0, 0, 0      0, 0, 0
final, setup WNS / TNS                    +13.3 / 0    +14.2 / 0
final, hold WNS at SS / FF                +18.9 / 5.2  +6.7 / 4.8
========================================  ===========  ===========

The ECO's trim padded 162 groups, whose feed wires it counted at up to 32.5
ps each. No partition input came under 25 ps of hold at FF where setup kept
40 ps, so the margin added no buffer. Read in one STA session on the final
database (SS, the flow's extraction), the top's 2,359 registers now arrive
from 522.7 to 568.2 ps (mean 545.9 ps), against 543.7 to 647.2 ps in P70,
and the partitions' clock pins from 289.1 ps (bank 1) to 303.7 ps (bank 2),
with the engine's at 215.5 ps.

``signoff run signoff/indri_dir_coarse.toml -D base=<base build> -j 10`` on
P72: SIGNOFF FAIL, 28 checks passed, in 24 minutes. The checks that failed:

* electrical: one ECO repeater, ``eco_repeater7705`` (BUFx4), has 356.6 ps
  of slew at SS against 320 ps, in both modes. It went in during the ECO's
  round 3 among 6 repeaters on slow nets, on the reset net ``dir_rst_n`` at
  (140.2, 157.7) um in the west channel, and drives the reset pins of the
  engine and of banks 0, 1 and 3; the round's reroute took the net round the
  engine to banks 1 and 3, and no round follows to repair it. At TT and FF
  every pin is within the limit (worst 266.1 ps).
* levels: the engine's GDS had no sign-off run of its own. The engine's ECO
  and finish ran again in P68 (their DEF, netlist and views came out
  identical to P60's), which wrote its GDS again, and sign-off compares the
  GDS itself.
* record: ``runs/signoff.csv`` has no row for ``indri_dir_coarse`` yet; a
  row is written by a run with ``--record``.

Everything else passes, among it clocks (16 of 16: the port registers' skew
and the TT clock slew included), slack, equivalence, gate simulation, DRC,
LVS, IR drop and coverage. The bench and mutant checks of this run read a
design description made before the run list gained ``coarse_every_region``
(``make`` rebuilt the patched sources, but only the ``bench`` target made the
descriptions again), so they ran 16 runs without that test, and mutant 8,
which that test was written to catch, survived (26 of 30 and 16 of 20, both
within the bars). The ``signoff`` target now makes a drop's design
descriptions first. Run again with the description made anew (``--only
design,bench,coverage,mutants``, SIGNOFF PARTIAL, all 4 pass), the bench ran
its 16 runs with ``coarse_every_region`` and the mutant check caught 27 of 30
(90%) and 16 of 20 (80%), with the survivors 15, 22 and 24 (all) and 93, 95,
104 and 107 (control) of P58.

``signoff run signoff/indri_engine_coarse.toml -D base=<base build> -j 6``
on the engine's database of P68 (the same design as P60): SIGNOFF PASS, 30
checks passed (not applicable: antenna, rebuilt, levels, faults), setup
+9.6 ps, hold +5.0 ps, mutants 90% (27 of 30) and 90% (18 of 20). The top's
levels check then passes (``--only levels``: both partitions judged by a
run of their own on their GDS).

The top's scan shift passes (``tests/scan/run.sh top``: 34 chains, 23,922
scan flops through all three levels, 878 s).

``make REVISION=coarse BASE_BUILD=<base build> flat-timing`` on P71, P60 and
P72:

=======================  ============  ============  ===========================
mode, corner             setup         hold          clock
=======================  ============  ============  ===========================
func, SS                 +10.4 ps      -0.1 ps:      insertion 576.2 ps, skew
                                       fails         96.7 ps: both pass
func, FF                 --            -12.4 ps:     --
                                       fails
shift, SS                +21.9 ps      -0.1 ps:      as at func, SS
                                       fails
shift, FF                --            -12.4 ps:     --
                                       fails
=======================  ============  ============  ===========================

Insertion and skew through the hierarchy now pass (608.6 and 107.3 ps in
P70). The earliest register is bank 1's (479.5 ps at SS) and the latest bank
2's (576.2 ps); the top's registers run from 491.6 to 533.6 ps, inside the
banks' range. The banks' own spread (81.6 ps in each) and the 15.1 ps
between bank 1's and bank 2's earliest registers make up the skew.

The five worst hold paths that each report lists (at SS and at FF, in both
modes) all end on the handler port's command buffer
(``u_handler_port.u_command_buffer.entries_q``); the number of missing
endpoints was not counted. These registers take
``hdl_cmd_data`` through one input buffer and one gate. An input port's
paths start at the mean clock arrival of the level that is timed. Flat, that
reference is a register of bank 1 at 300.9 ps at FF, while the command
buffer's registers are clocked at 343.1 ps; the path's 42.8 ps of data delay
then misses by 12.4 ps. At the top, timed on the partitions' views, the
reference is the top's own mean and the same paths pass. The engine's scan
input, which missed by 8.9 ps in P70, is no longer among the misses.

``make REVISION=coarse BASE_BUILD=<base build> THREADS=8 targets`` on P71,
P60 and P72: utilization (bank 53.15% at the floorplan and 55.43% final,
engine 48.47% and 53.20%, against the 56% ceiling), channel width (12.00
um), SLVT share (0.9%, 6.9% and 9.6%; 2.7% over the hierarchy), the IR-drop
split (sums 1.466% VDD and 1.583% VSS) and the setup checks, without the reserves, on the update
loop (+22.0 ps), the dispatch path (+20.2 ps), the ingress write (+46.1 ps),
the region match (+157.5 ps) and the match into dispatch (+84.6 ps) pass.
Idle power fails: 17.5% of full load at SS (7.13 of 40.83 mW) and 14.0% at
TT, against 15%; the base reads 13.9% at SS (P44, P45 and P50). The top alone
takes 5.67 of its 7.87 mW at SS while idle, since its registers' tree is not
gated. The drop's top carries 519 delay buffers from the clock-tree stage's
trim and 333 from the ECO's (852 in its final database), in a chain ahead
of each padded group, and they toggle with every clock edge; a delay shared
ahead of a branch would need far fewer. The SRAMs have typical views only,
so these figures are estimates in that respect.
