Fourteenth pass: the base's top with the register port's reset mends
====================================================================

This pass (P77 in the run table) lays out the base's top again with two
RTL changes to its register port and signs every base level off again. It
also starts the drop's partitions on the drop's engine message rate (P78,
P79). The machine had been replaced, so every level was built again from
an empty build folder.

Changes
-------

* 1994bad: the register file holds its access off while its handshake clear
  is asserted, and the functional constraints bound the paths from
  ``fab_rst_n`` into ``dir_clk`` registers to 1.111 ns. Before, a clear that
  reached the acknowledge toggle an edge before the request synchronizer
  made the access high for one cycle and applied a held ERR_INJECT write
  again (unit test ``tests/unit/top/regfile_reset.sh``: BENCH FAIL before,
  BENCH PASS after).
* d367870: the AHB-Lite slave loads its read data on the answer alone.
  Before, a ``dir_rst_n`` that reached the read data enable before the edge
  at which the read was answered, and the state register after it, ended the
  read OKAY with the previous read's data (unit test
  ``tests/unit/top/slave_reset.sh``: the read split at data cycle 2 ended
  OKAY with 0x11 instead of 0x22 before, and OKAY with 0x22 after).
* 48494de: the views stage writes a second set of Liberty models from the
  ``shift`` constraints (``<level>_shift_<corner>.lib``), and the hand-off
  fails unless ``scan_en`` carries a setup and a hold check in each of them
  (``scripts/check_liberty_scan.py``, whose self-test fails on a functional
  model).
* The drop's engine gets five message credits, and the message port an
  eight-entry engine buffer and a 16-entry arrival record
  (``eco/coarse/0140-rtl-engine-message-rate.patch``).

The partitions of the base (rebuilt)
------------------------------------

``make THREADS=7 bank-finish bank-views`` and ``make THREADS=7
engine-finish engine-views`` in a fresh clone of 5b98425 rebuilt both
partitions, whose RTL and flow these changes do not touch. Their final
databases hash the same as P44's and P45's (sha256 prefixes 41386456eabe
and 9212686df9a5). ``signoff run`` passes on both (SIGNOFF PASS, 27 checks
each). The bank's first run inside ``make signoff`` was stopped by the
kernel for want of memory, with the drop's two ECO runs beside it; it was
run again on its own after them.

The top (P77)
-------------

``make THREADS=6 top-finish`` in the same clone at d367870 built the top on
them: synthesis (8,961 cells), the stages to routing (no violation after
detailed routing), three ECO rounds (428, 24 and 6 new cells), the last
clock trim and the finish. The views stage of each partition ran again,
since the views now take the ``shift`` constraints too. The flow's report
of the final database gives +18.4 ps of setup at SS and +21.3 / +5.2 ps of
hold at SS and FF.

``make THREADS=6 KEEP_BUILD=1 RECORD=1 signoff`` then ran ``signoff run``
on each level and the project's checks. The top does not sign off:

==============================  ================================================
check                           P77
==============================  ================================================
``signoff run``, top            SIGNOFF FAIL: 25 checks pass; ``electrical``,
                                ``clocks`` and ``levels`` fail
electrical                      one pin over the 320 ps slew limit in both
                                modes: ``eco_repeater3490/A``, 330.8 ps at SS
clocks                          one clock pin over the 60 ps clock slew at TT:
                                ``u_switch.dispatch_q[82]$_DFFE_PP_/CLK``,
                                247.4 ps, in both modes
levels                          the bank's own run had been stopped (above),
                                so no run had judged its GDS when the top ran
slack                           passes: setup +11.7 ps, hold +1.7 ps (P50:
                                +18.2 ps and +2.6 ps)
crossings, equiv, drc, lvs,     pass; mutants pass with 7 survivors
ir, mutants and the rest        (90% and 80%)
==============================  ================================================

The project's checks after ``signoff run`` (same make run):

* floorplan checks: every level passes;
* targets: the engine's start (47.49% against 51%) and the update loop's
  reserve (47.7 ps against 80 ps) fail, as in P44 to P76; the IR-drop split
  could not be summed, because the bank's report was missing at that point
  (the top 0.395% / 0.389%, the engine 0.604% / 0.619%); idle power passes
  (13.9% of full load at SS, an estimate on the typical-only SRAM views);
  every other row passes;
* flat timing: func at SS fails setup by 9.3 ps (TNS -141.7 ps), from the
  input port ``req_valid`` to ``u_ingress.data_q[266]``: the input's budget
  is given at the port registers' mean clock arrival (544.1 ps), and that
  flop is clocked at 438.4 ps. Hold passes (func +15.0 / +5.2 ps at SS / FF,
  shift +8.2 / +1.7 ps), and so do insertion (549.8 ps) and skew (94.5 ps);
  shift setup passes (+301.8 ps);
* scan shift: passes at every level, through the bank's 6 chains, the
  engine's 6 and all 34 of the top through the three levels (23,278 scan
  flops).

``make THREADS=4 handoff`` on these databases passes: the clock-to-output
falls from slow to fast at every level (the top: latest 1,126.8, 863.6 and
710.8 ps at ``scan_out[7]``, earliest 625.8, 468.8 and 377.2 ps at
``msg_data[35]``), and ``scan_en`` carries a setup and a hold check in all
nine shift models.

Both slew misses have one cause, read on the final database in OpenROAD:
each net has its driver west of the engine and its load east of it. The
partitions block M1 to M6 and the top's M7 runs north and south, so such a
wire can cross only round an end of the engine.

* ``clknet_leaf_28_dir_clk_tree``: ``clkbuf_leaf_28`` (BUFx8) at (142,
  241) drives four ingress flops beside it and ``u_switch.dispatch_q[82]``
  at (177, 238), east of the engine (x 144 to 174.6). The net has 36.3 fF of
  wire, and the far pin gets 80 ps of wire delay.
* ``net2875``: ``wire2895`` (BUFx16f) at (142, 119) drives only
  ``eco_repeater3490`` at (177, 120), an ECO repeater, through 33.0 fF of
  wire.

The top's figures of this run (``--record``) are not carried into
``runs/signoff.csv``, which keeps P50's, since P77 is not signed off; the
bank's and the engine's came out unchanged.

The flow's own report of the final database shows the repeater's slew
(330.8 ps against 320 ps) and did not repair it. The drop's top settings
already cut leaf nets over 60 um and place ECO repeaters of nets between
the vertical channels round the engine's nearer end (runs P70 to P72); the
base's top does not have them, since its signed-off databases were kept as
built. The mend, not yet made, is either those settings in the base's top
with a new run from its clock-tree stage, or a scripted ECO on the routed
database that moves the flop to an east-side leaf and splits ``net2875`` at
the engine's end.

The drop's partitions (P78, P79)
--------------------------------

In a clone with the drop's patches, ``make REVISION=coarse BASE_BUILD=<base
build> THREADS=4 bank-finish bank-views`` and ``THREADS=5 engine-finish
engine-views`` ran inside the base's frozen floorplans. Both routed: the
bank with no violation (setup -35.3 ps before the ECO), the engine with 3
violations left to the ECO as in P57 (setup -25.7 ps). Both ECO runs were
stopped by the kernel for want of memory while the base's sign-off ran
beside them (the bank in its round 2 reroute, the engine in round 1), after
their OOM score had been raised so that the sign-off would be kept. Neither
has a final database, and the drop's top was not built.

.. figure:: indri_dir_p77.png

   P77's top after the finish (``make top-pictures``), cells shaded by unit.
   The switch's registers stand in the west channel beside the ingress;
   ``u_switch.dispatch_q[82]`` was placed in the east channel, across
   the engine from its clock leaf.
