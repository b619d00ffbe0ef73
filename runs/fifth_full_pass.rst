Fifth pass: every level from clean checkouts
============================================

These runs (P41 onward in the run table) build the base from clean checkouts
with empty build folders, through make alone, and sign off each level.

Partitions on one commit
------------------------

P41 (bank) and P42 (engine) were built by one ``make -j2 THREADS=7
bank-finish bank-views engine-finish engine-views`` in a clean clone of
4f6510b, from synthesis. That commit has the engine's single ``occupied`` net
ahead of ``busy`` (234eb28) and a third ECO round, which repairs what the
second round's reroute moved and runs only if the second round changed
something. Each level was then signed off in that clone with ``signoff run
--record``.

==========================  ==============  ==============
sign-off figure             bank (P41)      engine (P42)
==========================  ==============  ==============
verdict                     PASS            FAIL (setup)
setup slack at SS           +22.8 ps        -0.16 ps
hold slack at FF            +5.2 ps         +1.6 ps
placed cells                28,944          26,834
utilization                 52.7%           52.0%
clock skew                  66.9 ps         28.4 ps
port skew                   47.9 ps         14.5 ps
clock-pin slew              58.4 ps         26.4 ps
static IR drop              0.27%           0.62%
mutants (all, control)      86.7%, 95.0%    90.0%, 85.0%
==========================  ==============  ==============

The engine's reset path to ``busy`` now meets: with the occupied flags on one
net, synthesis puts ``dir_rst_n`` into the last gate. The one miss left is the
output ``wake[2]``, by 0.16 ps. Its register sits in the spine and drives the
output buffer at the port through 127 ps of wire:

::

    u_out_arbiter.wake[2]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)   0.4498
    place3541/Y (BUFx6f_ASAP7_75t_SL)                          0.4799
    output4939/Y (BUFx3_ASAP7_75t_SL)                          0.6068
    wake[2] (out)                                              0.6085
    data required time                                         0.6083
    slack (VIOLATED)                                          -0.0002

The ECO's third round read this path at +5.4 ps on its own extraction, over
its 5 ps setup margin, so it changed nothing. Sign-off's extraction reads the
path 5.6 ps slower. The ECO now repairs setup to a 10 ps margin (7f06fe5).
Since every stage's stamp hashes the stamp before it, that change reruns the
ECO of both partitions and the top from its floorplan.

The top's clock after the ECO's hold round
------------------------------------------

P43 was the top on P41 and P42, built in a second clean clone (75984ee to
0975e9e, with the partitions' build folders copied in, which make took as up to
date). It was stopped in its ECO. Before the ECO its worst setup slack on
extraction was +114.5 ps, so the request pins' own wake register (75984ee)
took the P38 path out of the way. Its clock was not usable:

- The ECO's hold round moves cells on failing hold paths from LVT to RVT.
  Unlike its setup and slew rounds it did not skip clock-tree cells, and 31
  of the 39 cells that it moved at the top were clock buffers, from the clock
  entry down. Which hold paths led it through the tree was not traced. The top's leaves then read 610.9 ps at SS where the routed
  tree gave 482.7 ps, and the ECO's trim padded every partition up to them
  (latest group 614.9 ps), which would have put insertion through the
  hierarchy far over 595 ps.
- The new fine trim ran at the tree stage on placement estimates. A swap drops
  the estimates of the nets on the swapped cell, the root net among them, so
  the trim read bank 0's group 111 ps early after its first swap and kept
  swapping.

Both are mended in the top's own trim (0876b0b): before the ECO's trim every
clock buffer goes back to the tree's flavor, and the tree stage estimates
parasitics again after each swap. On P43's routed database the ECO's trim then
starts from a latest group of 521.1 ps and ends at 526.8 ps, with the five
partition gates from 514.8 to 528.8 ps. The hold round itself should skip
clock cells in the ECO script, as its other rounds do. That change reruns
every level's ECO, so it is left for the next pass, and no partition's hold
round moved a clock cell in P41 or P42.

The partitions with the 10 ps ECO margin
----------------------------------------

P44 and P45 were built in a third clean clone of 7f06fe5, with P41's and P42's
build folders copied in. Make reran each partition from its ECO stage, whose
script had changed, and nothing before it. The clone was moved on to 0876b0b
and 02f02b0 before the top started and before the engine's sign-off; neither
commit changes a file that the partitions' stages read. Both partitions pass
sign-off.

The bank's ECO made the same changes as in P41, and its final database is
byte for byte P41's. The engine's ECO went three rounds. Round 2 read
-8.6 ps at ``wake[2]`` and -6.9 ps of hold after round 1's reroute, and
round 3 added 124 cells and resized 44. The flow's extraction of the result
reads +3.3 ps, sign-off's +9.2 ps.

=====================  ==============  ==============
sign-off figure        engine (P42)    engine (P45)
=====================  ==============  ==============
verdict                FAIL            PASS
setup slack at SS      -0.16 ps        +9.2 ps
hold slack at FF       +1.6 ps         +6.6 ps
placed cells           26,834          26,960
utilization            52.0%           52.1%
clock skew             28.4 ps         29.3 ps
=====================  ==============  ==============

Each round destroys every signal wire and routes again from the guides, so
each reroute moves slack by several ps both ways, and a round's own repair
is never checked on its own extraction. Round 3 is the last, so its result
stands unchecked until sign-off.

A leaf that followed the trim's pads
------------------------------------

P46 was the top on P44 and P45 (0876b0b). Its tree-stage trim did not
converge: from round 2 on, the latest group was ``clkleaf_1``, and each round
moved it by three pads (474.0, 527.7, 604.3, 680.8 and 757.3 ps), while the
spread stayed near 95 ps. The tree stage gives a register on an inner tree
net a leaf buffer of its own, driven from the nearest clock buffer. For
``u_regfile.rdata_q[24]`` that was ``clkbuf_leaf_82``, itself a leaf with
its own group, so the new leaf hung below that group's pads and every pad
given to leaf 82 delayed it too. The ECO's trim, which starts from the same
tree, did the same from 725.8 to 1004.2 ps, and the run was stopped there.

Since 4eb6c73 such a leaf hangs on the net that feeds the nearest buffer,
which the trim never pads, and the trim stops with an error when its latest
group moves by more than half a pad between rounds, instead of delaying the
whole tree. P47 is the top on that commit.

The drop's bank in the frozen floorplan (trial)
-----------------------------------------------

P48 placed and routed the drop's bank (``make REVISION=coarse``) in the
floorplan frozen from P41's final database, at 4 threads beside the base's
runs. It was stopped three times: twice by hand, when base runs needed the
memory, and once by the kernel's out-of-memory killer, to which it had been
offered first. The ECO figures below are from the first attempt, stopped in
the ECO's first reroute. Its figures are the flow's own and none was
signed off. The floorplan check against the base was not run.

==================================================  ==========
flow figure (drop bank, SS)                         setup
==================================================  ==========
tree stage, placement estimates                     -3.5 ps
route stage, global-route estimates after repair    -35.3 ps
ECO, extraction of the routed block                 -51.2 ps
ECO, after 309 cells moved to SLVT                  +10.7 ps
==================================================  ==========

The worst path at the route stage runs from ``u_lookup.s_set_q[6]`` through
the set compare and a 20-load buffer (135 ps of slew) to
``u_lookup.r_listed_at_q[28]``. The base keeps 47.7 ps on its update loop
(P44) against the 80 ps that the specification holds for the drop's mode
select, so a miss of about this size was expected. The flavor swaps close it
on the ECO's estimate; whether the rest of the ECO and sign-off agree is not
known.

A rewritten but identical netlist also reran the drop bank's floorplan
stage, because each stage's database depended on the one before by date as
well as on its content stamp. The stage before now only orders a stage.

The pictures ``indri_bank_final.png`` and ``indri_engine_final.png`` in this
folder are drawn by ``flow/layout_image.py`` from the final databases of P44
and P45.

The top on the signed-off partitions (P47, stopped)
---------------------------------------------------

P47 is the top on P44 and P45, built by make in the same clone at a65dca2.
Its tree-stage trim converged (latest group 479.3 ps, spread 25.6 ps, the
partitions' gates from 467.0 to 480.3 ps), and its register leaf hung on an
inner net (``clknet_3_2_0``). The route stage ended with no router marker.
On the ECO's extraction the routed top missed setup by 216.1 ps in the
switch, from ``u_switch.credit_q[4]`` through the credit test and a
34 fF net (152 ps of slew, then 191 ps in a wire buffer) to
``u_switch.dispatch_q[75]``; P43 had read +114.5 ps on the same design with
the partitions of P41 and P42, so the placement of the switch's select
logic moved with the new partition views. The ECO's flavor rounds moved 1,304
cells to SLVT and brought its estimate to +0.6 ps, with hold at FF +3.0 ps.
Its trim put 22 clock buffers back to the tree's flavor and ended at 513.7 ps
with the gates from 507.6 to 517.6 ps. Round 1 then added 124 repeaters and
47 hold buffers (393 cells in all) and rerouted the block.

Round 2 read the rerouted block on its own extraction: setup +2.5 ps at SS
(``u_ingress.data_q`` and the AHB registers lead the report), hold +0.8 ps at
FF, and three slew misses, all on round 1's own repeaters (448.3, 333.1 and
320.8 ps against 320 ps). It added 22 repeaters and 10 hold buffers and was
rerouting when the run was stopped, so P47 has no final database and no
sign-off figure. The slew misses on new repeaters are the same kind that
P38 left; each round's reroute of every wire makes new ones, which is why
the rounds do not settle on the top.

::

    eco_repeater3832/A                    320.00  448.29 -128.29 (VIOLATED)
    eco_repeater3785/Y                    320.00  333.10  -13.10 (VIOLATED)
    eco_repeater3779/A                    320.00  320.81   -0.81 (VIOLATED)

Not run in this pass: the top's sign-off, flat timing, ``make targets`` on the
final hierarchy (idle power and the IR split need the top), the scan shift
simulation, ``make handoff``, and one ``make signoff`` from a clean checkout.
