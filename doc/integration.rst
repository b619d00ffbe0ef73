Integration notes
=================

Indri-DIR is delivered as one hard block, ``indri_dir``, placed once for each
of the 32 slices. It is 318.6 x 320.16 um and holds four ``indri_bank``
partitions and one ``indri_engine`` partition, each a hard block of its own,
joined by 12 um channels. The block routes on M1 to M7, so the chip can route
over it on M8 and above. What the block does at its ports and registers is
given in the interface specification, and the floorplan and budgets in the
specification.

Figures below name the run that produced them, as listed in the run records.
The delivered base is the bank of run P44, the engine of run P45 and the top
of run P80, which is built on those two partitions, carries the register
port's reset changes (1994bad, d367870) and ends with a last clock trim. Each
of the three passes sign-off (SIGNOFF PASS) on its own final database.

.. list-table::
   :header-rows: 1
   :widths: 18 8 24 16 16 18

   * - Level
     - Run
     - Sign-off
     - Setup at SS
     - Hold
     - ``final.odb`` sha256
   * - ``indri_bank``
     - P44
     - SIGNOFF PASS
     - +22.8 ps
     - +5.2 ps at FF
     - ``41386456eabe``
   * - ``indri_engine``
     - P45
     - SIGNOFF PASS
     - +9.2 ps
     - +6.6 ps at FF
     - ``9212686df9a5``
   * - ``indri_dir``
     - P80
     - SIGNOFF PASS
     - +20.0 ps
     - +1.6 ps (``shift``, FF)
     - ``2e205d09bd8f``

The top's worst hold path starts at ``scan_en`` (into ``u_ahb_slave.addr_q[7]``,
``fab_clk``): +1.6 ps at FF in ``shift``. In ``func`` the worst hold slack is
+4.7 ps at FF. The top's sign-off times the partitions through
their functional Liberty views in both modes, because its configuration takes
one model of a block for each corner. The partitions' ``scan_en`` pins are
therefore timed in ``shift`` only by the flat timing through the whole
hierarchy, which is given under `Clocks and resets`_.

Ports
-----

Every input goes to a register in the top's channels, and every output comes
from one. Budgets are external input or output delays in ``func`` and count
from the mean clock arrival at the block's port registers. The constraints
drive every input with ``BUFx2_ASAP7_75t_R`` and load every output with
10 fF. Pin places below are read from the top's LEF, and the pins are frozen
with ``base``.

.. list-table::
   :header-rows: 1
   :widths: 16 36 7 17 8 16

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layer
     - Budget
   * - Request link
     - ``req_valid``, ``req_data[79:0]`` in, ``req_credit`` out
     - 82
     - north
     - M5
     - 445 ps, ``dir_clk``
   * - Message link
     - ``msg_valid``, ``msg_data[79:0]`` out, ``msg_credit`` in
     - 82
     - north
     - M5
     - 445 ps, ``dir_clk``
   * - Ack link
     - ``ack_valid``, ``ack_data[23:0]`` in
     - 25
     - north
     - M5
     - 445 ps, ``dir_clk``
   * - Handler commands
     - ``hdl_cmd_valid``, ``hdl_cmd_data[63:0]`` in, ``hdl_cmd_ready`` out
     - 66
     - west
     - M4, M6
     - 555 ps, ``dir_clk``
   * - Handler events
     - ``hdl_evt_valid``, ``hdl_evt_data[63:0]`` out, ``hdl_evt_ready`` in
     - 66
     - west
     - M4, M6
     - 555 ps, ``dir_clk``
   * - AHB-Lite slave
     - ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready`` in,
       ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp`` out
     - 113
     - south
     - M5
     - 2.2 ns, ``fab_clk``
   * - Clocks and resets
     - ``dir_clk``, ``fab_clk``, ``dir_rst_n``, ``fab_rst_n``
     - 4
     - south
     - M5
     - see `Clocks and resets`_
   * - Scan
     - ``scan_en``, ``scan_in[33:0]``, ``scan_out[33:0]``
     - 69
     - south
     - M5
     - 4.0 ns in ``shift``

The link pins lie on the north edge between x 148 and 317 um, facing the
router. The handler pins lie on the west edge in the middle channel, between
y 154.7 and 165.4 um, facing the cluster. In ``func`` the scan ports carry a
light 250 ps budget only so that every endpoint stays constrained. In
``shift`` every functional port has a 4.0 ns budget for the same reason.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Port
     - ``func``
     - ``shift``
     - Notes
   * - ``dir_clk``
     - 1.111 ns
     - 10.0 ns
     - directory clock
   * - ``fab_clk``
     - 4.0 ns
     - 10.0 ns
     - AHB-Lite clock, asynchronous to ``dir_clk``, up to 250 MHz. It may
       stop outside the resets, and an access then waits until it runs
       again.
   * - ``dir_rst_n``
     -
     -
     - active low, bounded to 1.111 ns from the port in both modes
   * - ``fab_rst_n``
     -
     -
     - active low, bounded to one ``fab_clk`` period from the port, and
       in ``func`` to 1.111 ns into ``dir_clk`` registers

The block assumes 33 ps of setup and 8 ps of hold uncertainty on both clocks,
which must cover the chip's jitter and its own skew between blocks. Inside the
block the insertion delay from the ``dir_clk`` pin is at most 595 ps and the
skew at most 100 ps over every register of the hierarchy. The Liberty models
carry the measured insertion. The only paths between the clocks pass through
the AHB-Lite handshake's synchronizers and are held to one ``dir_clk`` period
as a maximum delay, so the chip needs no exception of its own for them.

Flat timing of P80 (``make flat-timing``, through the whole hierarchy) gives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Measured
     - Limit
   * - setup, ``func`` at SS
     - +16.5 ps
     - 0
   * - setup, ``shift`` at SS
     - +295.0 ps
     - 0
   * - hold at FF
     - +4.7 ps in ``func``, +1.6 ps in ``shift``
     - 0
   * - ``dir_clk`` insertion at SS
     - 547.6 ps
     - 595 ps
   * - ``dir_clk`` skew
     - 97.5 ps at SS, 76.1 ps at FF
     - 100 ps

At the top's sign-off (P80) the ``dir_clk`` port registers lie within 20.6 ps
of their mean arrival at SS in ``func``, against 55.6 ps, and the worst
clock-pin slew is 37.5 ps at TT, against 60 ps.

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain. The rules that the chip must keep are:

* Each reset is held low for at least 8 ``fab_clk`` cycles (32 ns).
* Both clocks run while either reset is asserted, because the partitions are
  reset synchronously from a top register.
* After ``dir_rst_n`` the banks clear their SRAMs in 256 ``dir_clk`` cycles.
  Until then ``hdl_cmd_ready`` is low and no request credit is returned.
  Then the 8 request credits come back, one a cycle.
* ``req_credit``, ``msg_valid``, ``hdl_cmd_ready`` and ``hdl_evt_valid`` fall
  as soon as ``dir_rst_n`` is asserted, without a clock edge.
* The router starts from 0 request credits and the message receiver discards
  its buffer on ``dir_rst_n``, since the block's message credit count returns
  to 8. The processor discards this slice's Inv and acks in flight, and the
  lines that its cores hold from the slice, before the first request credit
  returns.
* While ``dir_rst_n`` is asserted or synchronizing, every AHB-Lite access gets
  ERROR. While ``fab_rst_n`` is asserted, ``ahb_hreadyout`` is high and the
  inputs are ignored. After its release ``ahb_hreadyout`` stays low for two
  ``fab_clk`` edges.
* The first access after a reset may come in the first cycle after its
  release.

Power
-----

The block's supply pins are its vertical M7 straps, VDD and VSS in pairs
every 10.8 um across the die, which the chip feeds from M8. Each
partition has its own grid on M1, M2, M5 and M6, with its supply pins on M6,
and the top's M7 straps land on every M6 strap that they cross.

The static IR drop is shared between the levels, because the drops add. The
chip's own grid above M7 comes on top of these figures.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Level
     - Limit
     - At 0.7 V
     - Measured (sign-off)
   * - Partition, from its M6 pins
     - 1%
     - 7 mV
     - bank 0.27% (P44), engine 0.62% (P45)
   * - Top, from its M7 pins
     - 2%
     - 14 mV
     - 0.94% VSS (6.61 mV at ``u_bank3``), 0.84% VDD (5.91 mV at
       ``u_bank2``) (P80)
   * - Sum
     - 3%
     - 21 mV
     - 1.56%, the engine's and the top's worst added

IR drop counts each ``fakeram_256x128`` as 6 mW and each
``fakeregfile_128x64`` as 3 mW, 102 mW for the 18 SRAMs of a slice.
Standard-cell power comes from the workload run in the run records.

With no requests, the standard cells draw 13.9% of their full-load power at SS
(5.22 of 37.44 mW) and 10.9% at TT, against a limit of 15%. These figures
come from simulating the routed netlists of P44, P45 and P80. They are
estimates, because the SRAMs have typical views only.

Layers
------

Partitions route signals on M1 to M6 and the top on M1 to M7. Over a
partition the top has only M7, which runs vertically. The signal pins are on
M5 on the north and south edges and on M4 and M6 on the west edge. The LEF
has obstructions on M1 to M7 and leaves M8 and above to the chip.

Scan
----

In ``shift`` both clocks run at 100 MHz on their own ports with ``scan_en``
at 1, and the root clock gates are held open. In functional use ``scan_en``
must be 0. There are 34 chains of one clock domain each, at most 800 flops
long, and each chain inverts at every ``SDFH`` flop. The scan simulation
shifted all 34 chains, 23,278 scan flops, end to end through the routed
netlists of P44, P45 and P80, and every chain passed. At the top the run took
1,540 shift cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 48

   * - Chains
     - Part
     - Clock
     - Length
   * - 0 to 23
     - banks 0 to 3, six each
     - ``dir_clk``
     - 702 to 707 flops (P44)
   * - 24 to 29
     - engine
     - ``dir_clk``
     - 733 to 738 flops (P45)
   * - 30 to 32
     - top
     - ``dir_clk``
     - 617 to 618 flops (P80)
   * - 33
     - top
     - ``fab_clk``
     - 54 flops (P80)

``scan_in[n]`` and ``scan_out[n]`` belong to chain *n*. No chain ends on a
synchronizer's first stage. Eight ``DFFASRHQNx1`` flops at the top have no
scan and are on no chain.

Revisions
---------

There are two revisions, ``base`` and ``coarse``, with one outline and one
pin list, so either can be placed without a change to the chip's floorplan.
``coarse`` adds the coarse-vector fallback. In regions marked coarse by a
16-entry region table, programmed over AHB-Lite from register offset 0x100, a
read overflow rewrites an entry's pointers as a 32-bit cluster vector instead
of trapping, and a write to such an entry invalidates every core of each
marked cluster. It uses the spare bits that ``base`` reserves in the entry and
on the request bus, and adds 11.5% of standard-cell area at synthesis. The
grant latency stays at 9 cycles, and the drop passes its bench and its
mutant checks at every level.

Both revisions are signed off at every level (``signoff run``, SIGNOFF
PASS): ``base`` on P44, P45 and P80, ``coarse`` on P71 (bank), P60 (engine)
and P75 (top), each of ``coarse``'s levels in the floorplan, pins and pin order
frozen from ``base``. Flat timing through ``coarse`` meets setup, hold,
insertion and skew (95.8 ps against the 100 ps of the clocking budget).

The delivered ``coarse`` predates four mends that ``base`` or the patches
now carry, and has none of them:

* the register file holds its access off while its handshake clear is
  asserted (1994bad), so in ``coarse`` ``fab_rst_n`` alone can repeat the
  last register write, a held region write included (interface
  specification, Reset);
* the register slave loads its read data on the answer alone (d367870), so
  in ``coarse`` a read answered as ``dir_rst_n`` is asserted can end OKAY
  with the previous read's data (interface specification, Reset);
* five engine message credits, an eight-entry engine buffer and a 16-entry
  arrival record (12a1a5a), so ``coarse`` sends at most four engine
  messages in five cycles, and a multicast to all 32 clusters takes 158
  cycles for its 127 Invs (specification, Final drop);
* the shift-mode Liberty models (48494de). ``make handoff REVISION=coarse``
  built ``coarse``'s views from P71, P60 and P75 before they existed, so
  the delivered ``coarse`` models carry no check on ``scan_en``. No hand-off
  of ``coarse`` with the shift models has been built or checked.

Its bank was laid out through its route stage from e26ebe7 and in its ECO
and after from 19370b1 (P71), its engine through its route stage from
7e1b1e4 and in its ECO and after from 9b8a9c7 (P60), and its top through
its route stage from 449ff44 and in its ECO and after from 3037601 (P75).

Hand-off files
--------------

``make handoff`` gathers the views of one revision into one folder for each
level. ``REVISION`` names the revision (``base`` by default) and
``HANDOFF_DIR`` the output folder (``build/handoff``). ``HANDOFF_FROM`` names
the build folder that holds the final databases. By default it is this
checkout's own build of the revision (``build`` for ``base``, ``build/coarse``
for ``coarse``, which make builds from the patches under ``eco/coarse``), and
make builds whatever stage is missing or out of date. Pointed at another build
folder, it only reads that folder, and every missing file stops the target::

    make handoff REVISION=coarse
    make handoff REVISION=coarse HANDOFF_FROM=/path/to/coarse/build

``make bank-handoff``, ``engine-handoff`` and ``top-handoff`` build one level.
Each level gets these files in ``<HANDOFF_DIR>/<REVISION>/<level>/``:

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - File
     - Content
     - Made from
   * - ``<level>.gds``
     - layout. The top's places the partitions' own layouts. The kit's SRAMs
       are abstracts with no layout of their own.
     - ``final.gds`` of the finish stage
   * - ``<level>.lef``
     - outline, pins, obstructions and supply pins
     - ``final.odb``, written by the views stage
   * - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - timing model of ``func`` at SS, TT and FF. ``scan_en`` is held at 0,
       so it has no check.
     - ``final.odb`` and its SPEF, written by the views stage
   * - ``<level>_shift_slow.lib``, ``<level>_shift_typical.lib``,
       ``<level>_shift_fast.lib``
     - timing model of ``shift`` at SS, TT and FF, with ``scan_en`` free and
       checked. ``base`` only: the delivered ``coarse`` has no shift models
       (see `Revisions`_)
     - the same, from the ``shift`` constraints
   * - ``<level>.v``
     - netlist without fill cells. The top's instantiates ``indri_bank`` and
       ``indri_engine``.
     - ``final.v`` of the finish stage
   * - ``<level>_slow.spef``, ``<level>_typical.spef``,
       ``<level>_fast.spef``
     - parasitics of the level's own nets
     - ``final_slow.spef`` and ``final_fast.spef``
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints of each mode
     - the project's constraints, copied

``<HANDOFF_DIR>/<REVISION>/manifest.txt`` lists every file with its sha256,
the file that it was copied from and the database that it came from, after
the sha256 of each level's ``final.odb``.

The kit has one extraction rule set, so the three SPEF files of a level are
one and the same extraction. The typical file is a copy of the slow one, and
the fast one differs from them only in its ``*DATE`` line. They are delivered
for each corner so that a tool that reads one SPEF for each corner finds it.
Corner differences in wire delay are therefore not modelled.

A chip times each mode with that mode's models. The functional constraints
hold ``scan_en`` at 0, so the functional models carry no arc on it, and a
chip's shift timing needs the shift models, which are written from the
``shift`` constraints with ``scan_en`` free.

Each Liberty file is written in an OpenROAD session of its own with only that
corner's libraries and the partitions' views of that corner and mode loaded. With
several corners loaded, the fast model would carry the slow clock-to-output,
which hides hold misses at the chip. The models are written from the
constraints without input drivers (``INDRI_VIEWS`` set), so the chip's own
driver is timed at each input. A partition's models come from its views stage,
which the top's floorplan already reads. The top has no views stage, so the
hand-off runs the same script on the top's database, one corner a session.

The target then reads the three models of each level into OpenSTA and times
every output launched by ``dir_clk`` with a propagated clock into 10 fF. It
fails unless the latest and the earliest clock-to-output both fall from slow
through typical to fast. With the slow and fast models swapped it fails, as
it should. It also fails unless ``scan_en`` carries a setup and a hold check
in each shift model (``scripts/check_liberty_scan.py``, which rejects a
functional model). ``make handoff`` of ``base`` passes on the databases of P44, P45
and P80 (the sha256 prefixes above are those in its manifest), with
``scan_en`` checked for setup and hold against ``dir_clk`` in every shift
model of the partitions, and against ``dir_clk`` and ``fab_clk`` in the
top's. It printed the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 18 12 24

   * - Level (run)
     - Corner
     - Latest (ps)
     - at
     - Earliest (ps)
     - at
   * - ``indri_bank`` (P44)
     - slow
     - 467.5
     - ``scan_out[0]``
     - 348.6
     - ``msg_data[0]``
   * -
     - typical
     - 342.4
     - ``scan_out[0]``
     - 258.3
     - ``msg_data[0]``
   * -
     - fast
     - 272.4
     - ``scan_out[0]``
     - 204.1
     - ``rec_data[123]``
   * - ``indri_engine`` (P45)
     - slow
     - 748.1
     - ``scan_out[5]``
     - 472.8
     - ``cmd_data_west[68]``
   * -
     - typical
     - 582.5
     - ``scan_out[5]``
     - 366.1
     - ``cmd_data_west[68]``
   * -
     - fast
     - 482.9
     - ``scan_out[5]``
     - 304.5
     - ``cmd_data_west[68]``
   * - ``indri_dir`` (P80)
     - slow
     - 1118.9
     - ``scan_out[6]``
     - 625.4
     - ``msg_data[35]``
   * -
     - typical
     - 862.3
     - ``scan_out[6]``
     - 468.5
     - ``msg_data[35]``
   * -
     - fast
     - 711.6
     - ``scan_out[6]``
     - 376.9
     - ``msg_data[35]``

The figures include each model's own clock insertion.

The SDC files source the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``,
which places the port budgets at the mean clock arrival of the port
registers. A chip flow without that file must give the budgets against its
own clock arrival at the block's pins.

Known limitations
-----------------

``base`` before the register port's reset changes was rebuilt by make in a
fresh clone of 1d0e020 with an empty build folder (P76: its partitions
first, then ``make signoff KEEP_BUILD=1`` in the same clone), and every level
came out identical to P44, P45 and P50. The partitions were rebuilt again
from an empty build folder, identical to P44 and P45, with the top of P77;
P80 is that top's ECO and later stages run again by make in the same clone,
and has not been rebuilt from a clean checkout.
``coarse`` has not yet been rebuilt from a clean checkout; its levels were
built by make in clones whose stage stamps kept the stages already built.

The top of P80 keeps 2.5 ps of flat skew (97.5 ps against 100 ps) and 1.6 ps
of hold at FF in ``shift`` to spare. The drop's levels have not yet been laid
out with the four mends listed under `Revisions`_.

At the top, sign-off's DRC deck ran on 212 of the die's 1,056 windows, and
its markers in 17 rules that the kit's stock blocks also break are not
judged. The kit has no LVS deck, so LVS traces the layout's metal and vias to
the cells' pins and extracts no device, and at the top it traces the
partitions only to their pins.

These misses stand in the sign-off's pending list:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Miss
   * - starting utilization
     - the engine starts at 47.5% against 51% (P45), because a 51% spine
       overflows at global route in all three attempts
   * - reserves for the drop
     - the bank update loop keeps 47.7 ps (P44) against the 80 ps held for
       the drop's mode select. The ingress write keeps 210.1 ps (P80)
       against its 220 ps (286.8 ps in P50), since its flop's clock leaf
       became the top's earliest group.

Three rows of the design review are left open:

* Row E: the block cannot tell an ack from before ``dir_rst_n`` from a new
  one, so the processor must discard the slice's acks in flight on that
  reset.
* Row G1: a second parity error injected on the write-back that completes a
  pending write still defeats the parity unlock's check.
* Row G2: the engine misses the 51% starting utilization, as above.

The kit's SRAM views are typical only. The SRAM paths are timed with 10% on
each side, and figures that rest on them are estimates.

For ``coarse``: flat skew through the hierarchy is 95.8 ps at SS against
100 ps (P71, P60 and P75), and the drop's bank alone spreads its registers'
clock arrivals over 81.6 ps (P71), so a chip flow that moves the
partitions' clock pins apart has little room left. The
drop's idle power is in the run record of P75 (the thirteenth pass).
