Second pass to GDS and sign-off
===============================

These runs (P19 to P22 of the run table) rebuilt the bank and the engine with
the flow's fixes from the first pass and took the top through it again on
them. The engine carries the RTL changes listed in the README (packed
pending-write arrays and the corrected round-robin pick). P21 is a trial of
the new top flow on the first pass's partitions.

Top nets over the partitions
----------------------------

In P17 the switch drove bank 2's request bus from the north channel round the
die: down the east vertical channel, along the south channel and up the west
one, about 700 um for 156 um of height. The worst net carried 140 fF behind a
BUFx3 (4.2 ns of slew, -483 ps of setup). No top net crossed a partition on
M7, although M7 was only 8% used.

One net routed alone on the P17 clock-tree database took the same detour, so
it was not congestion. With the partitions' M6 obstruction taken out of their
abstracts, the same net went straight down on M7. The global router treats
the top routing layer over a block that obstructs the layer below it as
unreachable. With M8 opened to it at no capacity (layer adjustment 1.0), the
net went straight down on M7 with the real abstracts, and M7's resources grew
from 268,712 to 922,622. The detailed router keeps M2 to M7.

=================================  ==============  ==============
global route, top                  P17             P21
=================================  ==============  ==============
M7 resources                       268,712         922,622
M7 usage                           8.4%            5.9%
total wire length                  289,057 um      273,044 um
setup at SS after routed repair    -565.8 ps       -154.3 ps
router markers                     14              0
=================================  ==============  ==============

Top clock tree
--------------

In P17 the tree builder put the five partition clock pins on a tree of their
own: two levels of buffers with 264 um average leaf wire. Flat timing read
bank 0's registers at 633 to 678 ps and bank 3's at 410 to 456 ps.

The root gates now come off the root net while the tree builder makes the
register tree. Each then gets its own chain of BUFx12 from the clock entry,
one every 100 um, along the south channel and up its vertical channel. Last,
every group of registers on one leaf, and every partition (at its view's
middle insertion), gets BUFx4 delay buffers ahead of its driver until the
group means lie within one buffer delay (about 25 ps) at SS on placement
estimates. Two details mattered. A register that the tree builder hung on an
inner net (a root gate's enable register) gets a leaf of its own from the
nearest clock buffer, since padding the inner driver delays every leaf below
it. And the count never passes the latest group by more than a quarter of a
buffer, or the latest group creeps up each round.

The clock nets of the top route on M5 to M7. On M2 and up, the global route's
parasitics put the latest group 653 ps from the root where placement had
estimated 480; on M5 and up, 597 ps (P21's placement, estimates).

A second trim on the global route's parasitics was tried in the route stage.
Its buffers left the second global route without routes to most pins, and
repair stopped on EST-0104, so it was taken out.

Grid and handler pins
---------------------

The top's grid dropped 12.0% on VDD in P17 against 0.94% on VSS. The core's
M5 straps stopped 72 nm past the upper partitions' 2 um grid halo, inside
the first VDD rail above them (y 310.23 um). pdngen then dropped every M2 to
M5 via on that rail (46 warnings PDN-0195), and the rail was fed only from the
vertical channels, 130 um away. With a 1.85 um halo on the partitions' north
side the straps cover the rail, and a rebuilt grid on P17's routed database
read 0.84% in the project's own solve.

The 132 handler pins now keep clear of the middle channel's two M6 strap pairs,
which P17's pins overlapped (two shorts in LVS, four M6.AUX.3 faults).

ECO stage
---------

The ECO stage now also moves the drivers of extracted slew misses to SLVT,
and moves a cell on each failing hold path from LVT to RVT where its setup
slack keeps 40 ps. At the top it also inserts hold buffers on the extracted
parasitics, with every other cell locked, and routes again from the global
route's guides. A reroute of only the new buffers' nets stopped on DRT-1231 on
a pin of an untouched net. It also collects the cells of its paths before it
swaps any, since a swap invalidated the remaining paths and stopped the bank's
hold round on an OpenSTA assertion.

Partitions
----------

=======================  ======================  ======================
sign-off (SS, FF)        bank P19                engine P20
=======================  ======================  ======================
setup                    +18.1 ps                +4.5 ps
hold                     +2.4 ps                 -0.17 ps (one port path)
clock latency, skew      228 ps, 56 ps           310 ps, 35 ps
slew over 320 ps         2 pins, 322 ps          2 pins, 595 ps (tie net)
IR drop                  0.28%                   0.26%
placed cells             28,405                  17,658
mutants (all, control)   86.7%, 95%              86.7%, 90%
verdict                  OPEN                    OPEN
=======================  ======================  ======================

The bank's route-stage repair now keeps a 30% slew margin. Its extracted slew
came down from 437 ps on 20 pins (P18) to 322 ps on two. The engine's two
pins lie on a net that one TIELO cell drives to 19 loads over 150 um; the
flow gives tie cells no fanout repair yet.

Top (P22)
---------

=================================  ==============  ==============
top, SS                            P17             P22
=================================  ==============  ==============
after routed repair (estimates)    -565.8 ps       -49.6 ps
hold at FF after routed repair     -123.7 ps       -9.3 ps
router markers                     14              0
ECO flavor swaps                   1,098           415
hold buffers in the ECO            --              2
sign-off setup, both modes         -482.9 ps       +3.2 ps
sign-off hold, both modes          -129.8 ps       +1.4 ps
IR drop (VDD, VSS)                 12.0%, 0.94%    0.84%, 0.94%
=================================  ==============  ==============

At the clock tree stage the trim put 480 delay buffers in the register tree
and the root gates' branches, and the group means came within 25.4 ps of each
other (latest 513 ps). Flat timing of P22 then read, at SS::

  u_bank0   flop    4237   496.3 to  552.7 ps
  u_bank3   flop    4237   442.6 to  499.0 ps
  top       flop    1853   419.9 to  541.8 ps
  PASS insertion_dir_clk              552.7 ps  (limit <= 595)
  FAIL skew_dir_clk                   132.7 ps  (limit <= 100)

against 678.4 ps and 336.5 ps in P17. Flat hold passes (+8.4 ps at SS, +2.4
ps at FF). The worst flat setup path, -213.6 ps, runs from the engine's
command bus to bank 2: the bus leaves the engine's east edge, and a top net
can cross the engine only in the south or north channel, so its route to the
western banks is about 500 um with 888 ps of wire.

The ECO's hold buffers need a whole detailed route from the guides (25
minutes at the top). After it the flow's own extraction read -47.2 ps on the
handler's input port. The port's budget refers to the register nearest the
mean clock arrival, and the flow's sessions picked different registers for it
(one 70 ps later than the other), so its port figures differ from sign-off's,
which read +3.2 ps.

In shift, the tester's scan_en budget is given on both clocks. Each clock's
copy of it reached the other clock's scan enables under the 1,111 ps crossing
bound (-4.17 ns flat, -3.46 ns at the root gates' test enables). A false path
through the port matched no path in sign-off's exception check, and one to
the pins left the crossing unbounded, so those pins are bounded by the 10 ns
shift cycle.

Not done in this pass
---------------------

The engine was not routed again after its ECO script changed from swapping
while it searched to collecting first. Its swaps do not depend on the order
within a round, so the result would be the same, but it was not rerun. The
top's ECO database had its locked instances given back by a one-off script
after the ECO step unlocked them (the corrected script does the same), and
the later stages ran on it. The bank and engine stages and the top's stages
up to its clock tree were not rerun after script changes that do not touch
them (route_over_blocks, the clock layer and the ECO's hold buffers are top
settings only), so make would redo them from a clean build.
