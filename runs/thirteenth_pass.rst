Thirteenth pass: the drop's top with a touch-up of early clock groups in its ECO
================================================================================

This run (P75 in the run table) takes on the one check that the drop still
missed on P74: flat skew through the hierarchy, 119.3 ps at SS against the
100 ps of the clocking budget (P71, P60 and P74).

Cause, read on P74
------------------

The partitions hold the hierarchy's earliest and latest registers, and their
own spread is 81.6 ps, so flat skew stays under 100 ps as long as no top
register is clocked earlier than the earliest partition register. The
clock-trim stage after the ECO measures that floor (a partition's clock pin
plus its view's early internal latency, early at SS): on P74 it was
441.8 ps, and 14 groups of the top's east half lay under it, the earliest
``clkbuf_leaf_6_dir_clk_east_net`` at 407.1 ps. That stage only swaps
flavors, about 10 ps for each cell that feeds one group alone, and it left
``clkbuf_leaf_6``, ``7``, ``21`` and ``22`` at 417.0 to 420.3 ps.

They came there from the ECO's trim, which balances the groups' mean late
arrivals in round 1 on the route stage's extraction. After its sharing, its
spread was 28.3 ps, about one BUFx4 pad, and its new pads read no wire until
round 1's reroute. Nothing after round 1 added pads.

Change (3037601; the drop top's ECO settings only)
--------------------------------------------------

In the ECO's round 2, after that round's repairs, the top's groups are
measured as the clock-trim stage measures them, on the extraction of round
1's routed wires: each group's earliest register against the earliest
partition register, early at SS. The early arrival at SS of each register's
clock pin is read from the capture side of its setup check at the slow
corner, since both corners are loaded in an ECO round (the pin's own
arrival property gives the fast corner's early arrival, and its late one is
5% derated upward: 464.0 ps late against 407.1 ps early at
``clkbuf_leaf_6`` on P74). A group more than 10 ps under the floor gets
pads ahead of its driver: BUFx4 while more than 21.5 ps are missing, then
one BUFx2 for what is over 10 ps. Round 2's reroute wires the pads, round 3
repairs on them, and the clock-trim stage swaps flavors for what is left.
Only the ECO and the stages after it run again.

On P74's untrimmed ECO database and the clock-trim stage's extraction, in
one STA session outside make (about 20 s), the measure found the same
groups as the clock-trim stage (floor 442.5 ps, 13 groups more than 10 ps
under it, ``clkbuf_leaf_6`` 35.4 ps under); 109 of the 420 data and scan
inputs of those groups kept under 30 ps of hold at FF.

The run (P75)
-------------

``make REVISION=coarse BASE_BUILD=<base build> THREADS=5 top-finish`` on
3037601, from P74's routed database (the ECO and the stages after it, 84
minutes beside two other runs). Round 1 gave the same figures as P74's
(355 new cells, 14 resized). In round 2, on round 1's routed wires, the
floor read 448.4 ps (the clock-trim stage's partition step later lowers the
later partitions), and the touch-up padded 13 of the 178 groups with 17 pads
(BUFx4 and BUFx2 on ``clkbuf_leaf_6``, ``7``, ``21`` and ``22``, 39.1 to
42.0 ps under; one pad each on nine groups under ``clkbuf_leaf_8``, ``20``
and ``23``, 18.7 to 26.0 ps under). Round 3 then added 7 cells, as in P74,
with 3 hold buffers among them.

========================================  ==========================  ==========================
point                                     P74                         P75
========================================  ==========================  ==========================
ECO round 2 before repair, setup / hold   --                          -31.9 ps / -25.6 ps (FF)
ECO round 3 before repair, setup / hold   --                          +28.4 ps / +4.7 ps (FF)
new cells in ECO rounds 1, 2, 3           355, 64, 7                  355, 81, 7
markers after each ECO round              0, 0, 0                     0, 0, 0
clock-trim stage: floor, earliest group   441.8 ps, 407.1 ps          441.7 ps, 441.1 ps
clock-trim stage: groups moved, cells     14, 29                      0, 6 (ahead of partitions)
final, setup WNS / TNS                    +26.2 ps / 0                +32.8 ps / 0
final, hold WNS at SS / FF                +16.4 ps / +4.8 ps          +15.4 ps / +1.2 ps
top registers' arrivals (late, SS)        475.6 to 552.2 ps           503.2 to 552.3 ps
========================================  ==========================  ==========================

Figures are the flow's, from its extraction of the final database. The
registers' arrivals were read in one STA session on the final database with
the flow's extraction. P75's worst hold path at FF is an input port,
``hdl_cmd_data[2]``, into the handler port's command buffer, whose budget
counts from the mean clock arrival.

.. figure:: indri_dir_coarse_p75.png

   P75 after finish: the partitions as blocks and the top's cells in the
   channels, shaded by unit (``flow/layout_image.py`` on the final DEF).

Sign-off and the project's own checks on P75
--------------------------------------------

``make REVISION=coarse BASE_BUILD=<base build> THREADS=2 flat-timing`` on
P71, P60 and P75:

=======================  ============  ============  ===========================
mode, corner             setup         hold          clock
=======================  ============  ============  ===========================
func, SS                 +10.4 ps      +15.4 ps      insertion 566.7 ps passes,
                                                     skew 95.8 ps passes
func, FF                 --            +5.1 ps       --
shift, SS                +34.0 ps      +15.4 ps      as at func, SS
shift, FF                --            +5.1 ps       --
=======================  ============  ============  ===========================

Every flat check now passes: the registers of ``dir_clk`` run from 470.9 to
566.7 ps (95.8 ps of skew, 119.3 ps in P74).

``signoff run signoff/indri_dir_coarse.toml -D base=<base build> --record
-j 4`` on P71, P60 and P75: SIGNOFF PASS, 30 checks passed (not
applicable: antenna, rebuilt, faults, and record, whose figures this run
wrote to ``runs/signoff.csv``), in 32 minutes beside the base's rebuild.
Setup +32.8 ps at SS, hold +5.1 ps at FF (+4.8 ps in P74); electrical 13 of
13, clocks 16 of 16 (port skew 28.7 ps, 46.8 ps in P74), levels 2 of 2,
mutants 27 of 30 (90%) and 16 of 20 (80%), with the same survivors as P74
(15, 22 and 24 of all, 93, 95, 104 and 107 of control). Its note says the
survivors were not tried for equivalence this time, since the Yosys of that
proof exited with -9; the percentages count every survivor as a miss.
The kernel's log shows Yosys processes of about 17 GB stopped for want of
memory while the base's rebuild ran beside it.

The release run (``--release --out build/signoff/top_coarse_release -j 4``,
after the recorded run, on the same databases): SIGNOFF PASS, 31 checks
passed (not applicable: antenna, rebuilt, faults), its record check
comparing its figures with the row just written; its mutants' proof stopped
the same way. The drop's bank (P71) and engine (P60) are unchanged, and
their release runs of the twelfth pass stand.

The top's scan shift passes (``tests/scan/run.sh top``: 34 chains, 23,926
scan flops through all three levels, 580 s).

``make REVISION=coarse BASE_BUILD=<base build> THREADS=4 targets`` on P71,
P60 and P75: every target passes. Utilization (bank 53.15% at the
floorplan and 55.43% final, engine 48.47% and 53.20%), channel width (12.00
um) and the SLVT share (0.9%, 6.9% and 5.4%; 2.3% over the hierarchy) are
as in P74; the IR-drop split sums 1.466% VDD and 1.583% VSS; the setup checks
keep +22.0 ps on the update loop, +32.8 ps on the dispatch path, +99.7 ps at
the ingress write, +107.4 ps on the region match and +32.8 ps from the match
into dispatch. Idle power is 14.9% of full load at SS (5.88 of 39.47 mW) and
11.4% at TT, against 15% (14.8% in P74): the top takes 4.42 mW at SS while
idle (4.38 mW in P74), the 17 new pads among it. The SRAMs have typical
views only, so these figures are estimates in that respect.

``make REVISION=coarse BASE_BUILD=<base build> handoff`` then built the
drop's hand-off views again, from P71, P60 and P75.

The base from a clean checkout (P76)
------------------------------------

The base was built again in a fresh clone of 1d0e020 with an empty build
folder, by make alone:

* ``make THREADS=4 bank-finish bank-views`` and ``make THREADS=6
  engine-finish engine-views``, side by side (about two hours each), the
  same targets that ``make signoff`` makes first;
* then ``make THREADS=10 KEEP_BUILD=1 RECORD=1 signoff`` in the same clone,
  whose stamps found both partitions current and which built the top (about
  75 minutes), ran ``signoff run --record`` on each level and then the
  project's own checks.

The partitions were built ahead of ``make signoff`` so that the two could
run side by side, beside the drop's runs of this pass; a single ``make
signoff`` from the empty folder takes the levels one at a time, about six to
seven hours here (an estimate from these stage times).

Every level came out identical to the databases signed off before: the
final ``.odb`` of the bank, the engine and the top, the partitions' netlists,
DEF and slow views hash the same as P44's, P45's and P50's, and the ECO
rounds of the top added the same cells (393, 32 and 12), at 4, 6 and 10
threads where those runs had used other counts. ``runs/signoff.csv`` came
out unchanged.

==============================  ================================================
check                           P76 (clean clone of 1d0e020)
==============================  ================================================
``signoff run``, bank           SIGNOFF PASS, 27 checks; setup +22.8 ps, hold
                                +5.2 ps; mutants 86.7% and 95.0%
``signoff run``, engine         SIGNOFF PASS, 27 checks; setup +9.2 ps, hold
                                +6.6 ps; mutants 90.0% and 85.0%
``signoff run``, top            SIGNOFF PASS, 28 checks; setup +18.2 ps, hold
                                +2.6 ps; mutants 90.0% and 80.0%
floorplan check, each level     passes
flat timing, func and shift     passes: setup +18.2 ps (func, SS), hold +4.3 ps
                                (FF), insertion 542.7 ps, skew 92.7 ps
targets                         fails on two rows, as in P44 to P50: the
                                engine's start (47.49% against 51%) and the
                                update loop's reserve (47.7 ps against 80 ps);
                                every other row passes
scan shift                      passes: bank 6 chains, engine 6, top 34 chains
                                through all three levels (23,278 scan flops)
==============================  ================================================

The top's mutant proof of survivors was stopped by the kernel for want of
memory (Yosys exited with -9), with the drop's partitions building beside
it; the percentages count every survivor as a miss. ``make signoff`` ended
with status 1, from the two target rows alone. Both target misses stand
in ``signoff/pending``; the engine's start has three recorded attempts
(:doc:`engine_utilization`), and the update loop's reserve none beyond the
RTL change of the first placement runs, so the base's closure is not
complete on that row.
