Tenth pass: the drop's clock trees in the bank and in the top's channels
========================================================================

These runs (P68 to P70 in the run table) take on what kept the drop's top of
P67 from sign-off: 26 clock pins over the 60 ps clock slew at TT, one ECO
repeater over its slew limit, 113.0 ps of skew through the hierarchy (most of
it inside the drop's bank) and -2.7 ps of flat hold at FF into the engine.

The drop's bank: three level-4 buffers across the SRAMs (P68)
-------------------------------------------------------------

In the drop's bank of P61 the registers' clock arrivals at SS ran from 223.4
to 336.9 ps (sign-off's extraction through the flow's parasitics, one STA
session), against 198.3 to 273.6 ps in the base's bank of P44. Grouped by
the last inner buffer of the tree (level 4), every group but three lay
within 226.6 to 247.7 ps on average:

==============================  =========  ===============  ==============
level-4 buffer (place, um)      registers  arrivals, ps     its leaves, um
==============================  =========  ===============  ==============
``clkbuf_4_0__f`` (86.8, 48.9)  240        317.6 to 336.9   x 22 to 39
``clkbuf_4_1__f`` (86.8, 75.9)  130        279.4 to 313.4   x 28 to 92
``clkbuf_4_2__f`` (81.5, 86.7)  140        242.2 to 281.6   x 28 to 59
==============================  =========  ===============  ==============

The SRAMs fill the bank's lower 85 um in four columns (x = 0.5 to 17.3, 47.2
to 64.0, 68.0 to 84.7 and 114.7 to 131.4 um). The tree builder legalized
these three buffers east of SRAM 2, and their leaves stand in the column
between SRAMs 0 and 1, so each of their nets crossed two SRAMs. The base's
bank had its level-4 buffers of that corner inside the column. The clock-tree
stage does not see the difference: its estimate on M5's resistance put the
latest register at 277.7 ps, and the routed wire of ``clkbuf_4_0__f``'s net
alone has 4.9 kohm and 29.4 fF.

Trials on P61's databases, outside make, at four threads, latest and earliest
register at SS:

==============================================  =================  ===========
trial                                           arrivals           estimate
==============================================  =================  ===========
clock-tree stage as built                       223.3 to 277.7 ps  placement
the same with ``-obstruction_aware``,           223.3 to 277.7 ps  placement
``-balance_levels`` or both
clusters of 12 and 25 um                        190.7 to 265.8 ps  placement
clock nets from M4 up (route stage)             230.3 to 350.5 ps  global route
clock nets from M5 up (route stage)             224.6 to 420.6 ps  global route
as built (clock nets from M2 up)                237.1 to 355.1 ps  global route
the three buffers at their leaves' center       220.9 to 276.0 ps  global route
==============================================  =================  ===========

Neither the tree builder's options nor higher clock layers help, and any of
them would rebuild the bank from its clock tree. Moving the three buffers
does not: a revision can now change a level's ECO alone
(``flow/levels/REVISION/LEVEL_eco.tcl``, hashed by the ECO's stamp), and the
drop's bank uses it so that round 1 of its ECO moves every inner buffer that
drives only leaf buffers to its leaves' center when it stands more than 30
um from it (1bfc384, with the fix of the next commit for the locked
instances). That selects exactly the three buffers above.

``make REVISION=coarse BASE_BUILD=<base build> THREADS=6 bank-views`` then
ran the bank's ECO again from P61's routed database (P68). Round 1 moved the
three buffers (to 29.3, 30.0; 44.2, 40.2; 40.7, 68.6 um after legalization),
round 2 added 22 hold buffers for what the earlier clock cost, and round 3
three more, each round rerouting the whole bank (39 to 41 minutes of detailed
routing a round at six threads), with no marker left. Arrivals at SS, one
STA session on the final database and the flow's extraction:

=====================================  =================  =================
point                                  P61                P68
=====================================  =================  =================
registers' arrivals                    223.4 to 336.9 ps  223.7 to 318.4 ps
1st / 99th percentile                  224.9 / 333.9 ps   225.6 / 307.2 ps
``clkbuf_4_0__f``'s registers          317.6 to 336.9 ps  280.5 to 290.5 ps
``clkbuf_4_1__f``'s registers          279.4 to 313.4 ps  300.3 to 318.2 ps
=====================================  =================  =================

The gain is smaller than the trial's. The three buffers' parent,
``clkbuf_3_0_0`` at (86.8, 65.1) um, stayed east of SRAM 2, so the wire that
crossed the SRAMs only moved up one level, and ``clkbuf_4_1__f``'s group,
whose seven leaves include two east of SRAM 2, is now the latest. Read at
global route on P68's round-2 database, the same model gives 237.1 to 318.9
ps, close to the routed figure, and moving ``clkbuf_3_0_0`` as well to its
loads' center (37.5, 35.1 um) gives 234.7 to 285.5 ps (not run through the
ECO).

The drop's engine ran its ECO again as well, since the ECO's script changed.
Its final DEF, netlist, LEF and three Liberty views are identical to P60's,
so P60's sign-off stands, and its scan shift passes on that netlist (6
chains, 4,496 scan flops, 90 s).

The drop's top: long leaves, repeaters round the engine, partition inputs
-------------------------------------------------------------------------

Every clock pin over 60 ps at TT in P67 hung on one of two leaf nets of the
east half, which reached their 20 registers over 99 and 120 um of the east
channel; the tree builder's clusters follow the sinks' spread, and in a 12 um
channel that spread runs lengthwise. Eleven of the tree's leaf nets spanned
more than 60 um. The drop's top settings now cut each such leaf, along its
longer side, into parts of equal count that each span less, with a buffer of
the leaf's cell for each new part, driven from the leaf buffer's input and
placed at its registers' center, before the skew trim. On P67's placement the
split puts 24 new leaf buffers on those 11 leaves.

The repeater of P67 that read 397 ps of slew at its input came from the
ECO's round 3: its net ran from the west channel to the east one, the
halfway point fell on the engine, and legalization put the repeater just
east of it, so the wire to it went round the engine's south end. With
``repeaters_round_blocks`` set (the drop's top only), a repeater whose net
crosses a partition goes halfway along the way round the partition's nearer
end, in the south or north channel.

The flat hold miss at FF ran from ``scan_in[24]`` through one top buffer
into the engine's ``scan_in[0]`` pin and on to a scan register, 2.7 ps short,
where the top's view of the engine gave the path a few ps to spare. With
``partition_input_hold_margin`` set to 12 ps (the drop's top only), each ECO
round adds a delay buffer at any partition input whose hold at FF is under
12 ps, where its setup keeps 40 ps.

P69 ran these scripts outside make, from P67's placement (the top's stages
before the clock tree are unchanged, and its netlist came out identical), on
P61's bank views and P60's engine views, at six threads, and was stopped in
its ECO's round 2, once the next run could start on P68:

==========================================  =============  =============
point (SS, hold also at FF)                 P67            P69
==========================================  =============  =============
after the clock tree, setup WNS             +0.5 ps        +0.1 ps
hold WNS at SS / FF                         13.2 / 6.9 ps  15.0 / 7.8 ps
global route after repair, setup WNS        -184.7 ps      -211.8 ps
detailed route markers                      0              0
ECO's extraction after the flavor swaps     +32.7 ps       +18.4 ps
repeaters placed round the engine, round 1  --             6 of 134
clock pins over 60 ps at TT, round 1's      26 (final)     0 (worst 44.1
extraction                                                 ps)
engine ``scan_in[0]`` hold at FF, round 1   --             +15.5 ps
==========================================  =============  =============

No partition input was under 12 ps after round 1's repair, so no margin
buffer was added there. The TT slew figure is one STA session on the TT
libraries and the flow's extraction, which gave exactly sign-off's 26 pins
and 70.3 ps on P67.

The drop's top on P68 (P70)
---------------------------

``make REVISION=coarse BASE_BUILD=<base build> THREADS=12 top-finish`` on
f925ad0, from synthesis (its netlist came out identical) to the final
database, in 1 hour 39 minutes, on P68's bank and P60's engine. Figures at
SS (hold also at FF), from the flow's own reports:

========================================  ===========  ===========
point                                     P67          P70
========================================  ===========  ===========
after the clock tree, setup WNS           +0.5 ps      -2.0 ps
global route after repair, setup WNS      -184.7 ps    -178.1 ps
detailed route markers                    0            0
after the ECO's flavor swaps              +32.7 ps     +19.6 ps
latest clock group in the ECO's trim      519.8 ps     571.8 ps
delay buffers of the ECO's trim           213          344
new cells in ECO rounds 1, 2, 3           392, 76, 11  552, 121, 10
repeaters placed round the engine         --           5, 1, 0
markers after each ECO round              0, 0, 0      0, 0, 0
final, setup WNS / TNS                    +29.1 / 0    +13.3 / 0
final, hold WNS at SS / FF                +19.1 / 5.4  +18.9 / 5.2
========================================  ===========  ===========

Round 2 of the ECO started from -73.8 ps of setup and -31.3 ps of hold at FF
after round 1's reroute, and repaired both (121 new cells, 104 resized).
No partition input came under 12 ps of hold at FF in any round.

``signoff run signoff/indri_dir_coarse.toml -D base=<base build> --only
frozen,placement,routing,parasitics,slack,clocks,electrical,corners`` on
P70 (SIGNOFF FAIL, 7 of 8 checks passed):

* slack passes: setup +23.6 ps at SS, hold +4.2 ps (shift, SS) and +5.2 ps
  at FF; electrical passes, so the repeater's slew miss is gone; frozen,
  placement, routing, parasitics and corners pass.
* clocks fails on two counts. The clock slew at TT is over 60 ps on 2 of
  2,446 pins (61.2 ps at ``u_switch.dispatch_q[90]``), against 26 pins and
  70.3 ps in P67. The skew at the port registers is new: 73.1 ps at SS
  against 55.6 ps (142 of 895 port registers over, the latest
  ``u_ingress.data_q[277]`` at 605.6 ps against a mean of 532.5 ps), where
  P67 kept 47.3 ps.

``make REVISION=coarse BASE_BUILD=<base build> flat-timing`` on P68, P60 and
P70:

=======================  ============  ============  ===========================
mode, corner             setup         hold          clock
=======================  ============  ============  ===========================
func, SS                 +10.4 ps      +14.9 ps      insertion 608.6 ps (at most
                                                     595), skew 107.3 ps (at
                                                     most 100): both fail
func, FF                 --            -8.9 ps:      --
                                       fails
shift, SS                +35.2 ps      +3.5 ps       as at func, SS: fails
shift, FF                --            -8.9 ps:      --
                                       fails
=======================  ============  ============  ===========================

Inside each bank the registers spread over 89.9 ps (bank 1: 501.3 to 591.2
ps), the engine's from 533.4 to 575.6 ps, and the top's from 511.1 to 608.6
ps. Flat skew improved from 113.0 ps, but the earliest and latest registers
are now a bank's and the top's.

The whole tree came out later than in P67. Bank 0's earliest register came
51.7 ps later in flat timing (510.4 against 458.7 ps), while the bank's own
earliest arrival moved by less than 1 ps (223.7 against 223.4 ps), so the
top reaches the banks' clock pins about 50 ps later than in P67. In the
ECO's first trim round the latest group was bank 0's root gate (565.4 ps,
counted at the middle of the bank's view, 244.1 ps), and the trim padded
every other group toward it (344 delay buffers). The cause of the later
bank pins was not found in this pass: the root gates' chains are those of
P67 (bank 0's: three buffers over 271.9 um), and the leaf split adds loads
only to the halves' nets, not to the entry's net that feeds the chains. The
latest register is now the top's own (``u_msg_port.engine_credit_q``), and
the port registers' spread follows the trim's padding.

Traced at SS on P70's final database (the flow's extraction), the latest
register sits behind the west half's slowest branch: the half's buffer in
the south channel drives the half's first inner buffer, which the tree
builder put at the half's center (98.9, 160.1 um), through about 200 um of
wire (79.8 to 195.2 ps), and a repeater of the tree's net repair in the
north channel (``wire2509``, 21 loads) adds 77 ps near the end. Bank 0's
clock pin arrives at 320.0 ps, of which two trim pads ahead of its root gate
give 57 ps, and ``u_ingress.data_q[277]``, the port register furthest over,
has six ECO trim pads (about 160 ps). P67's database was replaced by P70's in
the same build folder, so the two trees were not compared branch by branch;
P70 was also placed again on P68's views, so its placement differs from
P67's.

The flat hold miss at FF grew to -8.9 ps on the same path into the engine,
where the top's view-based timing kept at least 12 ps at the engine's
``scan_in[0]`` pin in every ECO round, so the view-based margin does not
cover it; top registers of the handler port's command buffer miss by up to
8.2 ps as well.

What is open, and what is next
------------------------------

* The drop's bank keeps 89.9 ps of spread inside it in flat timing (P70),
  which leaves the rest of the hierarchy about 10 ps of the 100 ps skew. The drop's bank ECO settings now
  move the moved buffers' parents to their loads as well (this pass's last
  commit); a trial at global route gave 226.5 to 276.0 ps, but the ECO has
  not run with it.
* The top's insertion (608.6 ps flat) and port-register skew (73.1 ps) grew
  with the later tree of P70, whose cause is open.
* Two clock pins are 1.2 ps over the TT slew limit.
* The top's bench, mutants, gate simulation, equivalence, DRC, LVS, IR,
  scan shift and the rest of its sign-off have not run on P70, nor the
  drop's hand-off views.
