Idle power on the routed netlists
=================================

The idle power target was first judged by an estimate. The RTL run of
the workload gave the activity of flops, ports, SRAM outputs and clock gates,
and OpenSTA propagated it through the combinational logic of each level's
routed netlist. The figure is now measured on the routed netlists of P19, P20
and P22 themselves, with every pin's activity taken from a simulation of
those netlists. The method and its limits are given in the specification
(Power).

Method and cost
---------------

The bench runs ``+test=workload`` in Verilator on the top's ``final.v``, with
the four banks and the engine as their own ``final.v``. The kit's cell models
are built on UDPs, which Verilator does not read, so the 185 cell masters in
use get two-state models written from their TT Liberty functions. The bench
takes the netlist in place of the RTL without change, because the netlist
keeps the module name and every port, and the bench already holds the scan
ports at 0.

On the netlists the whole run passes with the RTL's windows::

  FIGURE workload_start_ns 440.5
  FIGURE idle_start_ns 4895.6
  FIGURE idle_end_ns 6562.1
  FIGURE cycles 6054
  requests 4004 grants 2262 nacks 0 (credit 0, lock 0) writes 0 victims 0 traps 0
  BENCH PASS

Each window is then dumped in a run of its own, which stops at the window's
end::

  WINDOW END 4895.6 edges 4010 requests 4000
  WINDOW END 6562.1 edges 1500 requests 0

Verilator leaves names with a leading underscore out of a trace unless
told, and most of Yosys's cells are named ``_NNNNN_``. The first trace held
only 8,889 of a bank's 28,409 cell scopes, so the trace now takes
``--trace-underscore``. OpenSTA gives a clock network the ideal activity of
its clock instead of the traced one, which was wrong for the gated banks
(4.15 mW of flop power in an idle bank whose clock port never toggled). The
power sessions therefore define only a virtual clock, which ``read_vcd``
needs.

=================================  ==================  ============
step                               wall time           peak memory
=================================  ==================  ============
Verilator build (4 threads)        8 to 10 min         3.2 GB
three runs on the netlists         16 s                0.1 GB
OpenSTA, one session a level       3 min               1.5 GB each
whole check                        11.6 min
=================================  ==================  ============

The build is kept while the netlists, models and bench do not change, and
the check then takes about 4 minutes. The full-load trace is 150 MB and the
idle one 31 MB. Every pin of every instance was read in both windows
(106,896 a bank, 64,794 in the engine, 43,443 at the top, none unread).

SRAM read data
--------------

The first measurement used the SRAM model as the bench does. In a cycle
without ``ce_in`` it drives its unknown value, as the kit's own model does,
and two-state simulation makes that a fixed pattern. Bank 0's first SRAM
then changed its read data 2,959 times in the 4,010 full-load cycles,
alternating between the pattern and real reads, and the lookup logic behind
it toggled with it. A real macro holds its output, so power runs now define
``INDRI_SRAM_HOLD``, under which the model keeps its last read. A bank's full
load fell from 9.42 to 7.80 mW at SS, and the idle share rose by 2 points.

Results
-------

Standard-cell power in mW with the SRAMs' read data held, against the
estimate of the same databases in parentheses.

==========  ======================  ======================  ======================  ======================
instance    full load SS            idle SS                 full load TT            idle TT
==========  ======================  ======================  ======================  ======================
top         5.394 (5.634)           3.790 (3.776)           6.489 (6.814)           4.484 (4.499)
u_bank0     7.811 (9.596)           0.250 (0.250)           9.367 (11.596)          0.028 (0.031)
u_bank1     7.801 (10.062)          0.249 (0.250)           9.353 (12.183)          0.028 (0.031)
u_bank2     7.794 (10.007)          0.254 (0.254)           9.346 (12.112)          0.033 (0.037)
u_bank3     7.805 (9.958)           0.257 (0.259)           9.360 (12.055)          0.038 (0.042)
u_engine    0.288 (0.295)           0.189 (0.196)           0.148 (0.164)           0.022 (0.038)
sum         36.89 (45.55)           4.99 (4.99)             44.06 (54.92)           4.63 (4.68)
==========  ======================  ======================  ======================  ======================

=====================================================  ==========  ==========
idle / full load                                       SS          TT
=====================================================  ==========  ==========
estimate, propagated activity                          10.9%       8.5%
simulated, SRAM read data as in the bench              11.5%       8.9%
simulated, SRAM read data held (the check's figure)    13.5%       10.5%
=====================================================  ==========  ==========

The target (at most 15%) is met at both corners, with 1.5 points to spare
at SS. Idle power agrees with the estimate within 1%. At idle the banks have
no switching at all and only leak, and the top's clock trunk and registers,
whose activity the estimate also took from the simulation, make 76% of the
total. Full load is where the two differ. With the same
read data as the estimate, the simulated banks draw 1 to 6% less than the
propagated figure, and holding the read data takes off another 17%. The
engine draws almost nothing in either window, because the workload needs no
Nack, pending write or trap.

Checks seen to fail
-------------------

Each check of the script was run once on a bad input:

* a bench log without the idle window (``tests/cases/idle_power_no_idle``)
  and a trace without the partitions' signals
  (``tests/cases/idle_power_unnamed``), both in ``make targets-selftest``,
* a build folder without netlists (``final.v is missing``),
* the cell-model writer given the SEQ Liberty only (``no Liberty cell for
  AND2x2_ASAP7_75t_L, ...``),
* a bench log whose idle window starts at 3,000 ns (``1698 requests in the
  idle window``) and one whose idle window ends after the bench
  (``the idle window's run did not reach the window's end``), both run on
  the bench already built, since the build folder had changed by then,
* the idle trace given as the full-load one (``runs from 4895.6 to 6562.1
  ns, not over the full window``),
* traces with 30 of bank 0's cells taken out of their headers. OpenSTA then
  read 106,778 pins, and the check failed first on the pin count that
  differed from bank 1's and, once the unread bound was checked ahead of it,
  on ``118 pins of u_bank0 have no activity in the full window (at most 20)``.

After these figures were taken, a new engine was finished in the build
folder under the P22 top, with a renamed command port. The next check
stopped at the Verilator build (``Pin not found: 'cmd_data'``), so a
hierarchy whose levels do not fit together is rejected. The figures above
read the P20 engine, whose files were rewritten only after the last power
session had finished with them, and the engine's power is the same in all
three measurements.

Open
----

Glitch power is missing, as it was from the estimate, and the SRAMs' views
are typical-only at both corners. The engine's full-load figure comes from a
workload that leaves it idle, so a trap-heavy load is not covered. The
figure stays open in the pending list until the hierarchy that signs off is
measured, since the partitions and the top are being rebuilt.
