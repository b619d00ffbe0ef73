Twelfth pass: the drop's top with its reset registers apart, port hold delays and shared trim pads
===================================================================================================

These runs (P73 onward in the run table) take on what kept the drop's top of
P72 from sign-off and from its targets: one ECO repeater on the partitions'
reset net at 356.6 ps of slew against 320 ps, 12.4 ps of hold missing at FF
in flat timing, and idle power at 17.5% of full load at SS against 15%.

Causes, read on P72
-------------------

**The reset net.** The repeater ``eco_repeater7705`` drove the ``dir_rst_n``
pins of the engine and of banks 0, 1 and 3. Walking the net back from it on
P72's final database: three ECO repeaters (one from each round) and an
``INVx8`` at (138.9, 122.0) um, driven by ``u_gate_control.bank_rst_n_q[2]``,
which also drove bank 2's pin. That register was the only one left of the
gate control's five partition reset registers (``bank_rst_n_q[3:0]`` and
``engine_rst_n_q``): they are equal, and synthesis merged them, so one
register in the west channel drove reset pins on both sides of the engine,
and every ECO round's reroute took the net round the engine again.

**Flat hold at the handler port.** On P72's final database, timed at the top
on the partitions' views, the hold paths from the input ports at FF kept
+4.8 ps at worst (``hdl_cmd_data[40]`` into the command buffer); 173
endpoints kept less than 60 ps, 128 of them from ``hdl_cmd_data``. Flat
timing read -12.4 ps on the same path: an input port's budget starts at the
mean clock arrival of the level that is timed, and the flat mean, which the
partitions' registers bring earlier at FF, lay 17.2 ps before the top's own.
The ECO keeps 5 ps of hold on every path and 25 ps on partition inputs, but
nothing more on input ports.

**Idle power.** The idle window of the targets' power run on P72 (SS),
split by cell kind in one STA session with the same trace: the top's 2,446
registers 2.31 mW, its 193 clock-tree buffers 1.35 mW, the 852 trim pads
1.60 mW, all other cells 0.41 mW (5.67 mW in all). The trim pads were BUFx4,
each group's own chain ahead of its driver; 672 of the 852 repeated a pad
that every sibling under the same clock net also had (wire2511's nine leaves
had four or more each). With every pad swapped to BUFx2 in the same session,
the pads read 0.91 mW, and in a chain each gave 19.7 ps at SS (BUFx4: 26.1
ps), so BUFx2 gives about a quarter less power for the same delay.

Changes (3a5214b, 449ff44; the drop's top file only)
----------------------------------------------------

* The five reset registers are kept apart in synthesis (``kept_registers``),
  so that each is placed by its own partition's pin.
* The clock-tree stage, once the tree and its skew trim are done, adds
  BUFx2 (RVT) delays after the input buffer of each input port whose hold
  paths to the top's registers keep under 30 ps at FF on placement
  estimates, as long as the port's worst setup path keeps 100 ps after them.
  Paths into the partitions keep the ECO's 25 ps partition-input margin.
* The skew trim pads with BUFx2 and shares pads. In each round, where every
  load of a clock net leads, through pads only, to a group or shared point
  that gets pads in that round, the least of their counts goes ahead of the
  net's driver and the loads keep the rest; this repeats up the tree. Once
  the rounds are done, the pads that the trim put in are shared again the
  same way over all rounds. In each round, groups above the lowest level that
  every group can reach by giving up the pads directly ahead of it lose pads,
  nearest first. On extracted parasitics, a cell taken off a net reads no
  wire on it when it comes back (on P72's extraction, a buffer fed over 29.9
  ps of wire read none after a pad came off), so the trim keeps counting the
  feed wire it lost, and reads a new shared point's feed wire before its
  first pad goes in.
* On placement estimates the trim's rounds stop within one and a half pads,
  since the ECO trims again on extracted parasitics.

Trials on P72's databases, outside make: the clock-tree stage on P72's
placement left 182 pads (519 BUFx4 in P72), with 25.1 ps of spread after its
third round; the ECO's trim on P72's routed database and ECO swaps left 121
pads (333 BUFx4 in P72) and its latest group at 525.6 ps (548.4 ps in P72),
with 18.6 ps of spread.

The first run (P73)
-------------------

``make REVISION=coarse BASE_BUILD=<base build> THREADS=12 top-finish`` on
3a5214b. The kept registers changed the netlist, and the top was placed
anew: 248 signal nets now joined cells on both sides of the engine (181 in
P72), 40 of them the register file's (11 in P72), and each of them has to
route round one of the engine's ends. The clock-tree stage gave setup -0.9
ps, 142 trim pads and 579 port hold delays; global routing stopped with
1,830 of overflow on M5 and M7 after its 50 iterations (P72 had needed 36 to
clear). A trial with the port margin at 30 ps and only the top's own
registers counted still overflowed (1,697): 242 of the 449 delays stand at
the north end of the engine (in the 579 of the first run, those there served
``req_data``, ``ack_data``, ``ack_valid`` and ``msg_credit``), where P72's
clock-tree stage had put 189 hold buffers too. On P72's placement with the
same clock-tree stage, global routing had no overflow.

The top level file now leaves global routing 5% of M5 and 10% of M7 in
reserve (10% and 25% before; the engine keeps none on M5). On P73's
clock-tree database a global route with that reserve had no overflow after
37 iterations, where reserving 10% on M7 alone left 1,908.

The drop's top with the reserve (P74)
-------------------------------------

``make REVISION=coarse BASE_BUILD=<base build> THREADS=12 top-finish`` on
449ff44, from synthesis. The clock-tree stage gave setup -0.9 ps, 142 trim
pads and 449 port hold delays (135 ports under 30 ps at first, worst -45.7
ps; ``ack_valid`` took one pass of delays and then kept -7.0 ps on the
estimates, since its setup of 209.2 ps could not carry the rest; after the
stage's own repair its worst hold path, into ``u_ack_port.wake_q``, kept 34.5
ps on the estimates). Global routing had no overflow after 37 iterations,
and detailed routing ended with no marker after 20 minutes.

The ECO's trim stopped the ECO in its first round, at the trim's third
round: the new BUFx2 pads, which have no parasitics until the ECO reroutes, read 13.6 ps each on the
extracted database (17.6 to 18.4 ps at the clock-tree stage, 19.7 ps on
P72's routed wires), so its round 2 put 170 pads on 159 groups and one group
came out 12.9 ps past the latest, which the trim treats as an error. BUFx4
had read 25.2 ps a pad in P72's ECO, against 24.5 to 25.5 ps at its
clock-tree stage. The ECO's trim now pads with BUFx4 from a 30 ps step, as
the base's does, in the drop top's ECO settings
(``flow/levels/coarse/indri_dir_eco.tcl``, 4590657), so that only the ECO
and the stages after it run again; the clock-tree stage keeps BUFx2.

The second ECO run stopped the same way: the trim's spread went 60.6, 37.3,
34.7 and 35.9 ps in its rounds 1 to 4, on a pad delay read as 30.0, 22.5,
19.5 and 25.3 ps, and a group passed the latest by 15.4 ps. After the
clock-tree stage's sharing, many groups' first ECO pad goes on a long feed
wire; the group's driver then gets a sharp input edge in place of the
wire's and speeds up, so the step read from the padded groups runs under a
later pad's delay. The trim on P74's routed database and ECO swaps, outside
make (one STA session, about 20 s each):

==========================================  ===========  ============
trial                                       pads         spread
==========================================  ===========  ============
each group its own pads, step as read       stopped in   --
                                            round 3
each group its own pads, step at least      322          24.6 ps
25 ps
shared pads, step at least 25 ps            94           28.3 ps,
                                                         latest 534.0
                                                         ps
==========================================  ===========  ============

The ECO's trim now takes its step as at least 25 ps and takes no pad off,
whose accounting of lost feed wires had been tried on P72's database alone
(15dc78b), and the third ECO run went on from P74's routed database. Its
trim gave the trial's figures (94 pads, 28.3 ps of spread, latest group at
534.0 ps), and openroad then stopped in round 1 (SIGABRT, an assertion in
the timing graph's tables, inside a path end's property). The ECO's hold
pass at partition inputs reads each input's setup slack while it walks the
list of hold paths, and a read on a pin whose timing that round's buffers
had changed renewed the search under the list. The drop top's ECO settings
now hold a copy of that pass that lists the pins first and reads their
setup slack after (86009b5); the shared ECO script is left as it is, since
a change to it would run every level's ECO again.

P74's final database: figures at SS (hold also at FF) from the flow's own
reports, and the top's registers' arrivals (late, SS) read in one STA
session on the final database with the flow's extraction:

========================================  ====================  ==========================
point                                     P72                   P74
========================================  ====================  ==========================
after the clock tree, setup WNS           -45.5 ps              -0.9 ps
global route after repair, setup WNS      -266.1 ps             -92.8 ps
detailed route markers                    0                     0
after the ECO's flavor swaps              +12.2 ps              +16.9 ps
spread in the ECO trim's rounds           101.5, 62.6, 25.0 ps  60.6, 37.3, 34.5, 34.2 ps;
                                                                28.3 ps after sharing
latest clock group in the ECO's trim      548.4 ps              534.0 ps
trim pads, clock-tree stage and ECO       519 + 333 (BUFx4)     142 (BUFx2) + 94 (BUFx4)
port hold delays                          --                    449
new cells in ECO rounds 1, 2, 3           554, 27, 9            355, 64, 7
markers after each ECO round              0, 0, 0               0, 0, 0
last clock trim, cells to RVT             4                     29
final, setup WNS / TNS                    +14.2 / 0             +26.2 / 0
final, hold WNS at SS / FF                +6.7 / 4.8            +16.4 / 4.8
top registers' arrivals                   522.7 to 568.2 ps     475.6 to 552.2 ps
========================================  ====================  ==========================

The third ECO run took 39 minutes (the route stage 30, synthesis to the
clock tree 4). After the ECO's full reroutes, the last clock trim found its
floor (the earliest partition register, 441.8 ps early at SS) above groups
of the east half, the earliest ``clkbuf_leaf_6_dir_clk_east_net`` at 407.1
ps, 34.7 ps under it. It moved 14 groups, but its flavor swaps lift a group
only through the cells that feed that group alone, about 10 ps each, and
it ended with the earliest group at 417.0 ps.

.. figure:: indri_dir_coarse_p74.png

   P74 after finish: the partitions as blocks and the top's cells in the
   channels, shaded by unit (``flow/layout_image.py`` on the final DEF).

Sign-off and the project's own checks on P74
--------------------------------------------

``signoff run signoff/indri_dir_coarse.toml -D base=<base build> --record
-j 10`` on P74, P71 and P60: SIGNOFF PASS, 30 checks passed (not
applicable: antenna, rebuilt, faults, and record, whose figures this run
wrote to ``runs/signoff.csv``), in about 20 minutes. Setup +26.2 ps, hold +4.8 ps;
electrical passes (13 of 13: no pin over the slew limit), clocks 16 of 16
(the port registers' skew and the TT clock slew included), levels 2 of 2,
mutants 27 of 30 (90%) and 16 of 20 (80%), with the survivors 15, 22 and 24
(all) and 93, 95, 104 and 107 (control) of P72.

The release runs (``--release``, each with an ``--out`` of its own, on the
same databases): the drop's engine (P60, ``-j 2``) and bank (P71, ``-j 3``)
each gave SIGNOFF PASS, 30 checks passed (not applicable: antenna, rebuilt,
levels, faults), beside the top's runs, and the top (P74, ``-j 8``, after
the recorded run) SIGNOFF PASS, 31 checks passed (not applicable: antenna,
rebuilt, faults), its record check comparing its figures with the row just
written.

The top's scan shift passes (``tests/scan/run.sh top``: 34 chains, 23,926
scan flops through all three levels, 535 s).

``make REVISION=coarse BASE_BUILD=<base build> THREADS=4 flat-timing`` on
P71, P60 and P74:

=======================  ============  ============  ===========================
mode, corner             setup         hold          clock
=======================  ============  ============  ===========================
func, SS                 +10.4 ps      +16.4 ps      insertion 565.6 ps passes,
                                                     skew 119.3 ps fails
func, FF                 --            +4.8 ps       --
shift, SS                +33.5 ps      +16.4 ps      as at func, SS
shift, FF                --            +4.8 ps       --
=======================  ============  ============  ===========================

Hold through the hierarchy now passes at both corners (-12.4 ps at FF in
P72); the worst path at FF is a scan input of the register file
(``u_regfile.region_base_q[165]``). Skew fails: the earliest register is
the top's ``u_ingress.data_q[381]`` (446.3 ps, early at SS), 24.7 ps before
the earliest partition register (bank 3, 471.0 ps), and the latest bank 0's
(565.6 ps). The partitions' own spread is 81.6 ps as before; the top's
registers run from 446.3 to 518.4 ps. These are the east-half leaves that
the last clock trim could not lift. The likely causes, which were not
measured one by one: the ECO trim's estimate put the groups within 28.3 ps
with its new pads read without wires, its three full reroutes then moved the
clock wires again, and the pads that its sharing put ahead of shared points
are out of reach of a last trim that swaps only the cells feeding one leaf
alone.

``make REVISION=coarse BASE_BUILD=<base build> THREADS=4 targets`` on P71,
P60 and P74: every target passes. Utilization (bank 53.15% at the floorplan
and 55.43% final, engine 48.47% and 53.20%, against the 56% ceiling),
channel width (12.00 um), SLVT share (0.9%, 6.9% and 5.4%; 2.3% over the
hierarchy), the IR-drop split (sums 1.466% VDD and 1.583% VSS), the setup
checks on the update loop (+22.0 ps), the dispatch path (+26.2 ps), the
ingress write (+76.8 ps), the region match (+107.5 ps) and the match into
dispatch (+33.3 ps), and idle power: 14.8% of full load at SS (5.84 of
39.44 mW) and 11.3% at TT, against 15% (17.5% and 14.0% in P72). The top
takes 4.38 mW at SS while idle (5.67 mW in P72) and 6.48 mW under full load
(7.87 mW). The SRAMs have typical views only, so these figures are estimates
in that respect.

``make REVISION=coarse BASE_BUILD=<base build> handoff`` then built the
drop's hand-off views of every level from P71, P60 and P74 (GDS, LEF,
Liberty and SPEF at three corners, netlist and both modes' SDC, with a
manifest of their hashes).
