Fifteenth pass: the base's top signs off with the register port's mends
=======================================================================

This pass (P80 in the run table) runs the ECO of the base's top again from
P77's routed database, with ECO settings of the top's own, and signs the
top off on it. It also runs the ECO of the drop's partitions again from
P78's and P79's routed databases; both runs were stopped for memory.

Changes
-------

0df81cf gives the top ECO settings of its own (``flow/levels/indri_dir_eco.tcl``),
which the ECO and the stages after it read in place of the level's settings,
so that the stages before the ECO stand. The drop's top ECO settings read
them too. They change three things, each for a miss of P77:

* ECO repeaters of nets between the vertical channels go halfway along the
  way round the engine's nearer end (``repeaters_round_blocks``, as in the
  drop's top since P69). P77's ``eco_repeater3490`` stood east of the
  engine, halfway along the straight line from its driver in the west
  channel, and its input read 330.8 ps of slew at SS against 320.
* The ECO's clock-sink move measures a sink's distance from its leaf buffer
  as the wire runs, round the nearer end of a partition that stands between
  them where no L-shaped path passes it, and moves a sink only to a leaf of
  its own clock (the same root net above the leaf's buffers). P77's
  ``u_switch.dispatch_q[82]`` stood 38 um from its leaf buffer in a straight
  line, under the move's reach of 80 um, across the engine from it; its
  clock pin read 247.4 ps of slew at TT against 60.
* In the ECO's first round, after its clock trim, the cells on input ports'
  paths to ``dir_clk`` registers with under 45 ps of setup at SS move to
  SLVT (resets and ``scan_en`` left out). An input port's budget starts at
  the mean clock arrival of the level that is timed, and flat timing, where
  the partitions' registers count, put P77's reference 29.9 ps later (544.1
  against 514.2 ps): ``req_valid`` to ``u_ingress.data_q[266]`` kept +20.6 ps
  at the top and missed by 9.3 ps flat.

Tried on P77's final database before the run (a session that read it,
applied both settings and wrote nothing): only ``dispatch_q[82]`` moved
(from ``clknet_leaf_28`` to ``clknet_leaf_80``), and 457 cells on 194 port
endpoints brought every one over 45 ps.

The top (P80)
-------------

``make THREADS=6 top-finish`` in the base clone at 0df81cf reran the ECO
from P77's routed database (the stamps of the stages before it held), then
the last clock trim and the finish. The ECO's first round moved
``dispatch_q[82]`` to ``clknet_leaf_80``, put 514 cells of 219 port
endpoints on SLVT, and placed 13 repeaters round the engine (round 2 one
more); its three rounds added 427, 17 and 7 cells and rerouted with no
violation. The ECO took 1 h 56 min (P77's 1 h 49 min), with the drop's two
ECO runs beside it. The
flow's report of the final database gives +32.0 ps of setup at SS and
+15.0 / +4.7 ps of hold at SS and FF.

``signoff run signoff/indri_dir.toml --record -j 6`` on P80, with the
bank's and the engine's sign-off reports of the fourteenth pass (P44 and
P45 rebuilt identical) in place:

==============================  ================================================
check                           P80
==============================  ================================================
``signoff run``, top            SIGNOFF PASS, 28 checks pass (lock, frozen,
                                antenna, rebuilt, faults and record not
                                applicable; the clone has no copy of the
                                specification's limits beside it)
slack                           setup +20.0 ps at SS, hold +4.7 ps at FF in
                                func and +1.6 ps at FF in shift, the worst
electrical, clocks              pass (P77: one repeater input at 330.8 ps,
                                one clock pin at 247.4 ps)
ir                              0.94% (VSS), 0.84% (VDD)
mutants                         90.0% and 80.0%, seven survivors (14, 22,
                                24, 93, 95, 104, 108), as many as in P77
drc, lvs, equiv, crossings      pass
==============================  ================================================

``signoff run signoff/indri_dir.toml --release -j 6`` with an output
folder of its own then passed too (SIGNOFF PASS, 29 checks, the record's 21
figures equal to those written by the run before).

The project's checks on P80, each run on its own after the sign-off:

* flat timing (``make flat-timing``): passes in both modes at both corners:
  func setup +16.5 ps at SS (P77: -9.3 ps), hold +15.0 / +4.7 ps at SS / FF,
  shift hold +8.1 / +1.6 ps, insertion 547.6 ps, skew 97.5 ps at SS;
* scan shift (``make scan-sim``): passes at every level, all 34 chains of
  the top through the three levels (23,278 scan flops);
* floorplan check of the top: passes (``scripts/check_floorplan.tcl``);
* targets (``make targets``): the engine's start (47.49% against 51%) and
  the update loop's reserve (47.7 ps against 80 ps) fail, as since P44, and
  the ingress write's reserve now fails too: 210.1 ps against 220 ps (P50:
  286.8 ps), below. The IR-drop split (sums 1.448% VDD and 1.562% VSS),
  channels, SLVT share (top 9.2%, hierarchy 1.4%), idle power (13.9% of full
  load at SS, 5.22 of 37.44 mW, an estimate on the typical-only SRAM views)
  and the dispatch path (+33.6 ps) pass;
* hand-off (``make THREADS=4 handoff``): passes; the top's clock-to-output
  falls from 1,118.9 to 862.3 to 711.6 ps at ``scan_out[6]`` from SS to FF,
  and ``scan_en`` carries a setup and a hold check in all nine shift
  models.

``runs/signoff.csv`` now holds P80's figures for the top; the bank's and
the engine's are unchanged.

The ingress write's reserve (``scripts/check_reserves.tcl``, on the flow's
extraction at SS) ends at ``u_ingress.data_q[424]``, from ``req_data[25]``.
That flop is clocked by ``clkbuf_leaf_28`` at 421.5 ps, 91.4 ps before the
request ports' budget reference (512.9 ps). The leaf is the one that lost
``dispatch_q[82]``: without the far sink and its 36 fF of wire it became the
top's earliest clock group (421.4 ps at the last clock trim, where P77's
earliest was ``clkbuf_leaf_64`` at 427.4 ps). The last clock trim lifts only
groups under the partitions' earliest register (423.0 ps here), so it left
the leaf as it was, and the reserve, which setup alone does not hold, lost
the difference. The path passes setup and flat timing.

A trial on P80's final database, outside make (one OpenROAD session that
read it with its SPEF, wrote nothing, and estimated only the new net from
placement), put one BUFx4 ahead of ``clkbuf_leaf_28``: the ingress write
then kept 232.3 ps, the leaf's four ingress flops kept at least 51.9 ps of
hold at FF and 133.2 ps of setup on the paths that they launch, and the top's
worst setup and hold stayed at +32.0 and +4.7 ps. Not done: a trim that
holds the groups capturing request ports to the reserve, in the ECO settings
or as a scripted stage on the routed database, and sign-off after it. The
miss stands in the pending list.

The drop's partitions (P78, P79 again)
---------------------------------------

In the drop clone at 98588fe, ``make REVISION=coarse BASE_BUILD=<base build>
THREADS=4 bank-finish bank-views`` and ``THREADS=5 engine-finish
engine-views`` ran the ECO again from P78's and P79's routed databases,
beside the base's top. The kernel stopped both for want of memory while the
top's sign-off ran, whose equivalence and mutant steps took two Yosys
processes of 16 GB each: the bank in its round 2 reroute (round 1: 8 new
cells), the engine at iteration 30 of its round 1 touched reroute, which had
kept 6 to 16 markers from its 10th iteration on (39 nets rerouted, 12 new
cells). Neither has an ECO database, and the drop's top was not built.

.. figure:: indri_dir_p80.png

   P80's top after the finish (``make top-pictures``), cells shaded by unit.
