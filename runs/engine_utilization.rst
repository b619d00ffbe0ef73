Engine at a 51% start
=====================

These runs (P23 to P27 of the run table) took the engine at a 51% start,
19.8 x 296.16 um, through placement and the clock tree to global route with two
changes aimed at the cause of P11's congestion, and the second of them once
more with sparser M5 straps. The 30.6 um outline was taken the same way for
comparison. Neither change removed the overflow, so the engine keeps its
30.6 um outline.

Every run used the engine netlist synthesized from the RTL of dae5a03 (15,297
cells) and the flow's floorplan, placement and clock-tree stages, each run
from a copy of the flow with the level's settings changed. Global route used
the route stage's layers, layer adjustments and ``global_route`` command with
congestion allowed, so that a run with overflow still writes its congestion
report, its congestion map and its worst paths. The route stage itself was
not run, so there was no repair after global route and no detailed routing.
Timing is at SS on the global route's parasitics, before that repair.

The 19.8 um runs used 10 congestion iterations, as P11 did. The 30.6 um run
used the flow's 50 and had no overflow after 8. The 50-iteration global route
was started on P23, P25 and P26 and stopped while it was still iterating (the
router begins its extra iterations again each time it gives up a clock net's
wide rule), so their overflow after 50 iterations is not known.

Cause
-----

P23 repeats P11 on the current netlist and gives the same picture: overflow
52,568, M3 at 95.4% and M5 at 76.8%. The map below shows one overloaded
band from y 72 to 208 um. It is worst beside the register files (row mean
154% on M3 at y 122), where they block M3 over 8.4 um of the 18.7 um core
width and M5 carries the rest.

.. figure:: engine_util_start_congestion.png

   P23, 19.8 um. Panels from left: M3, M5, all routing layers. The south
   edge is at the bottom, ticks on the left are every 50 um, and the long tick
   marks the handler entry (142.08 um). Pale green is empty, green 50%, yellow
   80%, red 100% and magenta 130% or more. Widths are drawn twice their scale.

To see what loads the band we counted, on the placed database, the signal
nets whose pins lie on both sides of each height. Most of the 870 nets that
cross y 104 to 120 are internal to one module, because the modules are drawn
out along the spine. Bank 3's record buffer (194 um2 of cells, about 15 um of
spine at the placement density) spreads from y 43 to 161, and the trap
queue's logic from y 8 to 150. The register files take 45% of the width at the
spine's centre of gravity, so the logic that belongs there is pushed up and
down the spine, and its wiring crosses the band with the least capacity.

After the router's adjustments and the M5 straps, a row of the 19.8 um spine
holds about 710 vertical tracks (M3 about 400, M5 about 310) and about 520
beside the register files. A row of the 30.6 um spine holds about 1,050.

Attempt 1 (P25): register files at the south end
------------------------------------------------

Both register files were moved to the south end of the west edge (y 0.54 to
67.7 um), where only the clock, reset and scan nets pass them, so the middle of
the spine keeps its full width. Bank 2's pins moved from y 2 to 45 up to y 72
to 115, above the register files and nearer bank 2's own engine pins (y 86 to
140 in the spine's coordinates). The clock, reset and scan pins moved to the
east part of the south edge (x 12 to 18.8 um). The first try left them in the
middle, and the clock entry buffer landed in the register files' halo, where
the rows are cut, and the clock-tree stage stopped on its open VDD pin
(PSM-0069).

Overflow fell to 7,813 and the band moved up to y 121 to 206, around the
handler entry. The logic now gathers there, and the crossing count at y 144 is
771. The worst path is the trap record's write into the lower register file
(``wdata_in[24]``), which now runs from the lock table to the south end
through the band, at -312.1 ps.

.. figure:: engine_util_attempt1_congestion.png

   P25, attempt 1, drawn as P23.

Attempt 2 (P26): bank 0 and 1 pins at the handler entry
-------------------------------------------------------

On top of attempt 1, the interfaces of banks 0 and 1 moved from y 253 to 294
down to y 175 to 216, just above the handler port and the command bus. Their record
buffers then sit next to the lock table and the handler, where their 124-bit
heads go, and the pending-write table takes the north end below the acks. At
the top, the wires of banks 0 and 1 would run about 65 um down the vertical
channels, since the banks' own engine pins stand above their SRAMs (y 240 to
294 in the spine's coordinates).

The north half cleared (crossings at y 200 fell from 651 to 452) and the
overflow fell to 6,669. The band narrowed to y 121 to 186 but did not go,
since every module's traffic now meets at the handler entry (799 crossings at
y 144). The worst path is again the trap record's write, from the lock table's
bank select (``chosen_bank[0]``) to ``wdata_in[31]``, at -131.3 ps, or 58 ps
below the 30.6 um outline's -73.1 ps. That is just over 5% of the 1,111 ps
period.

.. figure:: engine_util_attempt2_congestion.png

   P26, attempt 2, drawn as P23.

P27 repeated attempt 2 with the M5 straps at 10.8 um pitch instead of 5.4 um,
set in the floorplan stage of that run's copy of the flow. Half the straps
also means half the via stacks from M2 to M5, so M3 gained 2.8% of its
resources and M5 2.7%. The overflow fell to 4,984 in the same band
(y 122 to 185), and the worst path stayed the trap record's write, at
-146.4 ps. The IR drop of that grid was not checked.

.. figure:: engine_util_attempt2_straps_congestion.png

   P27, attempt 2 with M5 straps at 10.8 um pitch, drawn as P23.

.. figure:: engine_util_baseline_congestion.png

   P24, the 30.6 um outline as committed, drawn as P23.

Module fences
-------------

A placement fenced by module was tried on attempt 1's floorplan. The flops
keep their module names in the flat netlist, and every other cell took the
module that most of its neighbours have. Bands along the spine followed the
pins, each sized by its module's cell area. Timing-driven global placement
with the fences diverged in one fence and left cells of every module outside
their fences (HPWL 514,303 um before legalization, against 146,174 um without fences), and
legalization then failed on the placer's timing buffers, which belong to no
fence (DPL-0036). Without timing-driven placement the fences held, but the
crossing count rose to about 1,200 through the middle of the spine, because
each bus between two modules now crossed every band between them. The global
placer also counts the macros' halo blockages against every fence, so the
blockages had to be removed for it. This was not taken further.

Results
-------

Overflow is the total of the global route's congestion report, and the
crossing count is the highest over the spine on the placed database.

===========================  ============  ============  ============  ============  ============
run                          P23           P24           P25           P26           P27
===========================  ============  ============  ============  ============  ============
outline (um)                 19.8          30.6          19.8          19.8          19.8
start                        51.1%         32.5%         51.1%         51.1%         51.1%
change                       none          none          attempt 1     attempt 2     P26, straps
most crossings (at y um)     872 (112)     775 (176)     771 (144)     799 (144)     799 (144)
overflow on M3               34,633        0             5,631         5,036         3,306
overflow on M5               17,856        0             2,170         1,624         1,674
overflow, all layers         52,568        0             7,813         6,669         4,984
M3 / M5 usage                95% / 77%     46% / 33%     81% / 66%     77% / 58%     75% / 56%
wire length (um)             276,413       203,167       245,778       228,340       227,229
setup WNS at cts (ps)        -16.6         -11.3         -3.0          -1.2          -1.2
setup WNS at GR (ps)         -156.9        -73.1         -312.1        -131.3        -146.4
setup TNS at GR (ps)         -31,808       -25,624       -116,747      -32,561       -28,645
===========================  ============  ============  ============  ============  ============

Overflow on M2, M4 and M6 stayed below 40 in every run. In the 19.8 um runs M4
stayed near 22% and M6 below 3%, since almost nothing runs across a spine this
narrow.

What it shows
-------------

Both changes worked on the cause they aimed at. Attempt 1 moved the
congestion away from the register files, and attempt 2 cleared the north
half. Together with the sparser straps they cut the overflow by 90%, but the
crossing count at the handler entry stayed near 800 in every run, whatever
the outline (775 in the 30.6 um spine). It is set by the netlist, whose
modules all meet at the handler entry, more than by the placement. The
19.8 um spine offers about 710 tracks a row there, while the 30.6 um spine
routes with the same count at 74% of its 1,050. A 51% spine that routes
therefore needs about half as much vertical capacity again at the handler
entry. That could come from a third vertical layer (M7, which the top now
uses over the engine for its straps and nets) or from fewer lengthwise bits
in the RTL. Neither was tried here.

The timing misses as well. At global route P26 is 58 ps below the 30.6 um
outline and P27 73 ps, against 56 ps for 5% of the period, and both worst
paths cross the congested band.

Not run: the route stage's repair and second global route, detailed routing,
sign-off, the IR check of P27's grid and the top's floorplan with a 19.8 um
engine. The level's settings in the repository are unchanged.
