First placement of every level
==============================

The first full-size synthesis and placement of the three levels (runs P1 to
P6 of the run table) set the pending-write table size, the bank's repair
margin and the partition outlines.

Size and the pending-write table
--------------------------------

At 32 pending-write entries the synthesized netlists came to 26,329 cells for
a bank, 20,042 for the engine and 9,222 for the top's own logic, which is
about 134,000 placed cells against the planned 109,000. The bank's excess is
mostly its 2,048 per-set flops (pseudo-LRU and set lock), which the
specification requires. The engine was the only place where the size could
move within the accepted range, so ``PW_ENTRIES`` was set to 16, which comes
nearest the plan:

============  ========  ======  ============
PW_ENTRIES    cells     flops   area (um2)
============  ========  ======  ============
16            13,482    2,494   2,332
32            20,042    3,573   3,199
48            26,321    4,648   4,045
============  ========  ======  ============

(engine alone, Yosys to ASAP7 SS, register files as black boxes). The engine
also moved its lock fields out of flops into the trap-queue rows of each
lock, which took it from 4,890 to 3,573 flops at 32 entries. At 16 entries
it fits its six scan chains of 800 flops with room for the final drop.

Engine timing
-------------

P2 missed by 318 ps. The path ran from the message output's credit counter
through pending-write allocation into the head register of a bank's record
buffer, about 33 cells deep. The engine RTL was pipelined (allocation and
fan-out start one and two cycles later), and P5 missed by only 9 ps, on the
partition's reset input, which fans out to every flop behind its 680 ps
input budget. The reset is now registered once more inside each partition.

Bank update loop
----------------

P1 showed the update loop at 21 ps of slack after repair, against the 80 ps
kept for the final drop. The RTL was changed so that R registers each way's
tag match and requester position for the request behind it, and the flow
repairs the bank to an 80 ps margin. In P4 the loop has 85.9 ps
(``u_update.take_way_q[0]`` to ``u_word_q[120]``, 15 cells, arrival 968 ps),
and R to U has 103 ps.

Outlines
--------

With the plan's 132 x 130 um outline the bank started at 55.8% utilization
at the floorplan (56.1% after placement), over the 51% start and at the 56%
ceiling before the drop. The engine at 16 entries used only 35.6% of its
30.5 x 272 um. The outlines were resized from these counts, as recorded in
the floorplan settings of each level.

Not checked in these runs: clock tree, routing, hold repair and anything
after placement.
