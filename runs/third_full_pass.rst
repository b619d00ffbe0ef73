Third pass: base changes and closure by class
=============================================

These runs (P28 to P33 of the run table) took the last base changes (the
128-record trap queue, the review's fixes H2 and H3, the engine's command
register copy for each long edge and the staged lock-table write) and the
flow's fixes by class through the partitions. P30 is a trial of the top's new
ECO stage on the older engine of f1f6aa0 and P19's bank views, so that the
skew trim on extracted parasitics could be judged before the final engine was
ready. The top was not rebuilt on the final partitions in this pass.

Tie cells and output ports
--------------------------

Synthesis leaves one tie cell of each kind in a level (``hilomap
-singleton``), and nothing split it, so one TIELO drove 19 loads over 150 um
of the engine (595 ps slew, P20) and one at the top drove 40 partition inputs
across the die (1.71 ns, P22). Placement now gives each load its own tie cell
beside it (``repair_tie_fanout -separation 0.5``) and every port its own
buffer (``buffer_ports -inputs -outputs``).

=================================  ==============  ==============
placement                          before          after
=================================  ==============  ==============
bank tie cells                     1               8 (P28)
engine tie cells                   2               141 (P32)
top tie cells                      2               51 (P30)
output buffers, bank               --              194 (P28)
output buffers, engine             --              308 (P32)
output buffers, top                --              197 (P30)
=================================  ==============  ==============

The bank's sign-off (P28) meets every slew, load and fanout limit.

Slew and hold left by the ECO's swaps
-------------------------------------

The ECO stage only swapped flavors, so a miss that a swap cannot mend stayed:
the bank's two loads at 322 ps behind an SDFHx1 44 um away (P19) and the
engine's scan-in hold of -0.17 ps (P20). The route stage also lost slew
repairs, because its setup repair removed buffers that repair_design had just
inserted (the engine's scan enable reached 400 ps at its SE pins on the
global-route estimates). The route stage now repairs slew again after setup
and hold, and the ECO stage runs repair_design and hold repair with new cells
on its own extraction, at every level, and routes the block again from its
global routes only where a cell was added or resized.

::

    P28 bank ECO:  eco: 1 cells moved to SLVT
                   eco: 5 new cells, 0 resized
                   SIGNOFF PASS indri_bank: 28 passed

=================================  ==============  ==============
bank sign-off                      P19             P28
=================================  ==============  ==============
setup, SS                          +18.1 ps        +20.1 ps
hold, FF                           +2.4 ps         +4.5 ps
worst slew against 320 ps          322.1 ps        met
verdict                            OPEN            PASS
=================================  ==============  ==============

Skew through the hierarchy
--------------------------

The top's trim balanced leaf groups on placement estimates, and the routed
wires moved them: in P22 the banks' trees came out 54 ps apart and the top's
own registers spread over 122 ps (flat skew 132.7 ps). The ECO stage now runs
the same trim on the routed top's extraction, with each partition still
counted at the middle of its view's insertion. In P30 it started from a
spread of 122.3 ps between group means and ended at 24.3 ps with 234 delay
buffers.

::

    eco_clk: dir_clk balance round 1, 102 groups, latest 571.9 ps at clkbuf_leaf_78_dir_clk_tree, spread 122.3 ps, 30.0 ps a buffer
    eco_clk: dir_clk balance round 3, 102 groups, latest 577.3 ps at clkbuf_leaf_15_dir_clk_tree, spread 24.3 ps, 25.3 ps a buffer

=================================  ==============  ==============
flat timing, SS, func              P22             P30 (trial)
=================================  ==============  ==============
insertion                          552.7 ps        586.5 ps
skew                               132.7 ps        68.3 ps
bank trees, earliest to latest     442.6-552.7     518.2-586.5
top's own registers                419.9-541.8     521.7-552.0
setup                              -213.6 ps       -38.6 ps
hold, FF                           +2.4 ps         +1.8 ps
=================================  ==============  ==============

Skew now passes with 31.7 ps to spare, but insertion keeps only 8.5 ps under
the 595 ps limit, because every group is delayed to the latest one, a top
leaf at 577 ps. The setup miss of P30 is a scan input in the functional mode:
``scan_in[7]`` runs about 250 um from the south edge to bank 1 behind one
BUFx12 (563 ps of wire and buffer), and the trim moved the port's reference
arrival 47 ps after bank 1's capturing register. The ECO's setup repair after
the trim may now insert repeaters. The command bus to the western banks,
which set P22's flat setup, no longer appears among the worst paths.

The engine
----------

The engine's new lock fields (57 bits for each of 32 locks, in flops) made
about 1,000 nets cross the spine's middle beside the register files. P29's
global route overflowed by 908 (M3 323, M5 583), all of it between y 130 and
150 um. With M5 straps every 10.8 um instead of 5.4 and the global router's
reserve on M3 and M5 cut to 15% and 5%, P31 routed globally without overflow
but missed setup by 117 ps (TNS -48.6 ns), on the write of the chosen bank's
record into 32 entries and the handler's 32:1 read of a lock's fields. The
RTL now stages the write one cycle (staging register, then the table) and
reads through a registered one-hot index (README, changes after the freeze).
P32 then reached -105.4 ps at its first global route (TNS -18.6 ns, from
-48.6), -66.5 ps after the route stage's repair, -73.9 ps on the ECO's
extraction, and -0.4 ps after 1,553 cells moved to SLVT. The ECO's new repair
added 5 slew buffers and 2 hold buffers, and the engine was routed again.

::

    eco: round 1 swapped 1537 cells, worst setup -0.4 ps
    eco: 7 new cells, 1 resized
    SIGNOFF FAIL indri_engine (not signed off): 23 passed; failed: rtl, structure, slack, clocks, electrical

=================================  ==============  ==============
engine sign-off                    P20             P32
=================================  ==============  ==============
setup, SS                          +4.5 ps         +6.3 ps
hold, FF                           -0.17 ps        +6.0 ps
worst slew against 320 ps          595 ps          met
clock-pin slew at TT (60 ps)       met             73.1 ps, 20 pins
placed cells                       17,658          26,435
utilization, start and final       32.5%, 35.1%    46.5%, 51.0%
IR drop                            0.26%           0.62%
mutants, all and control           26/30, 18/20    27/30, 16/20
=================================  ==============  ==============

Two of the failures only say that the pending rows for the old slew and
hold misses must go. ``msg_data[2]`` is now constant, because the engine no
longer sends PutAck, and is listed as such. Two are open: the clock-pin slew
of the handler's command buffer, whose tree clusters (20 sinks within 40 um)
are too long along the spine at 4,423 flops, and the ``rtl`` check, which
finds 111 registers of the lock table and the handler's copies of it that
differ from the RTL and 55 with no partner. The lock fields are unpacked
arrays, the pattern that made the check pair registers wrongly in P16.

P33 (6fc1dc3) rebuilt the engine with the lock fields declared packed and leaf
clusters of 12 sinks within 25 um. The ``rtl`` check now passes, and the
clock-pin slew fell to one pin at 66.0 ps. Setup after the ECO's swaps stood at
-3.0 ps on its extraction, but sign-off found a new slow net, the reset path
from ``dir_rst_n``'s input buffer to the local reset register (385 ps of
slew), which made -63.8 ps of setup to the busy register. It is open.

=================================  ==============  ==============
engine sign-off                    P32             P33
=================================  ==============  ==============
setup, SS                          +6.3 ps         -63.8 ps
hold, FF                           +6.0 ps         +2.4 ps
clock-pin slew at TT (60 ps)       73.1 ps, 20     66.0 ps, 1
``rtl`` check                      111 differ      pass
worst slew against 320 ps          met             385 ps, 14 pins
mutants, all and control           27/30, 16/20    27/30, 17/20
=================================  ==============  ==============

Flow changes during the runs
----------------------------

P28 began before the route stage's second slew repair, the engine's strap and
global-route settings and the ECO's setup repair after the trim were
committed. Its route stage started after the slew repair was in. The other
two leave the bank's commands unchanged (no level setting, and the ECO's
setup repair runs only below 5 ps, where the bank's ECO stood at +27.3 ps),
so its stamps were brought up to the scripts' content rather than the bank
being run again. P32's ECO ran with the setup repair after the trim.

Not run in this pass
--------------------

The top on the final partitions, its sign-off, flat timing on them, the scan
shift simulation and the idle power measurement on the final hierarchy. The
ECO's repeaters after the trim were not tried at the top. No level was built
by one ``make signoff`` from a clean checkout.
