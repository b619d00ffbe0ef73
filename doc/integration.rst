Integration notes
=================

Indri-DIR is delivered as one hard block, ``indri_dir``, placed once for each
of the 32 slices. It is 318.5 x 296 um and uses metal up to M7, so the chip
can route over it on M8 and above. The two revisions, ``base`` and
``coarse``, share one outline and one pin list, so either can be placed
without a change to the floorplan. What the block does at its ports and
registers is in the interface specification.

Views
-----

Make builds every view of each revision from a clean checkout. The run
records in ``runs/`` name the run that made a delivered set, and the README
gives its sign-off state.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - layout of the top with the four banks and the engine. The kit's
       SRAMs are abstract models with no layout of their own.
   * - LEF
     - outline, pins, obstructions on M1 to M7, supply pins on the M7 straps
   * - Liberty
     - timing model of the top at SS and FF, one file for each corner
   * - Netlist
     - Verilog of the top, with each partition's own netlist
   * - SPEF
     - parasitics of every level at each corner, for flat timing
   * - SDC
     - the block's constraints in ``func`` and ``shift``

The kit's SRAM views are typical-only, so the SRAM paths inside the block are
timed with an added 10% derate, and figures that rest on them are estimates.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 40 10 12 16

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layers
   * - Request link
     - ``req_valid``, ``req_data[79:0]`` in, ``req_credit`` out
     - 82
     - north
     - M5, M7
   * - Message link
     - ``msg_valid``, ``msg_data[79:0]`` out, ``msg_credit`` in
     - 82
     - north
     - M5, M7
   * - Ack link
     - ``ack_valid``, ``ack_data[23:0]`` in
     - 25
     - north
     - M5, M7
   * - Handler commands
     - ``hdl_cmd_valid``, ``hdl_cmd_data[63:0]`` in, ``hdl_cmd_ready`` out
     - 66
     - west
     - M4, M6
   * - Handler events
     - ``hdl_evt_valid``, ``hdl_evt_data[63:0]`` out, ``hdl_evt_ready`` in
     - 66
     - west
     - M4, M6
   * - AHB-Lite slave
     - ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready`` in,
       ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp`` out
     - 113
     - south
     - M5, M7
   * - Clocks and resets
     - ``dir_clk``, ``fab_clk``, ``dir_rst_n``, ``fab_rst_n``
     - 4
     - south
     - M5, M7
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 69
     - south
     - M5, M7

The links face the router on the north edge, centred over the block. The
handler pins sit on the west edge between the two west banks, in 12 um, and
face the cluster. The LEF gives the exact places.

Every input is registered in the block, and every output comes from a
register. The block is timed with ``BUFx2_ASAP7_75t_R`` driving each input
and 10 fF on each output.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Port
     - ``func``
     - Notes
   * - ``dir_clk``
     - 900 MHz
     - directory clock, 100 MHz in ``shift``
   * - ``fab_clk``
     - 250 MHz
     - AHB-Lite clock, asynchronous to ``dir_clk``, 100 MHz in ``shift``
   * - ``dir_rst_n``
     - active low
     - asserted asynchronously, released through a synchronizer on
       ``dir_clk``
   * - ``fab_rst_n``
     - active low
     - asserted asynchronously, released through a synchronizer on
       ``fab_clk``

The clock insertion inside the block is at most 595 ps from the ``dir_clk``
pin to any register, with at most 100 ps of skew. The Liberty model carries
the measured figure. Both clocks must run while either reset is asserted,
because the partitions are reset synchronously.

Each reset must be held low for at least 8 ``fab_clk`` cycles (32 ns). The
first access may come in the first cycle after its release. After
``dir_rst_n`` the block clears its directory in 256 ``dir_clk`` cycles and
then returns its 8 request credits, one a cycle. Until then
``hdl_cmd_ready`` is low.

Constraints by mode
-------------------

Budgets count from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - Item
     - ``func``
     - ``shift``
   * - ``dir_clk`` period
     - 1.111 ns
     - 10.0 ns
   * - ``fab_clk`` period
     - 4.0 ns
     - 10.0 ns
   * - Uncertainty
     - 33 ps setup, 8 ps hold
     - 33 ps setup, 8 ps hold
   * - ``scan_en``
     - 0
     - 1
   * - ``req_*``, ``msg_*``, ``ack_*``
     - 445 ps in and out
     - no budget
   * - ``hdl_*``
     - 555 ps in and out
     - no budget
   * - ``ahb_*`` on ``fab_clk``
     - 2.2 ns in and out
     - no budget
   * - ``scan_in``, ``scan_out``
     - no budget
     - 4.0 ns in and out
   * - Corners
     - SS with maximum RC, FF with minimum RC
     - SS with maximum RC, FF with minimum RC

The only paths between ``dir_clk`` and ``fab_clk`` pass through the AHB-Lite
handshake's synchronizers. They are held to one ``dir_clk`` period as a
maximum data-path delay, so the chip needs no exception of its own for them.

What the chip must provide
--------------------------

Clocks and power
~~~~~~~~~~~~~~~~

* ``dir_clk`` and ``fab_clk`` at the block's pins, with jitter and the chip's
  own uncertainty within the 33 ps (setup) and 8 ps (hold) that the block
  assumed.
* VDD and VSS on every M7 strap of the block, from M8. The block's own static
  drop, measured from those straps, may reach 3% of the supply, and the drop
  in the chip's grid above them comes on top.
* Power for 16 ``fakeram_256x128`` (6 mW each) and 2 ``fakeregfile_128x64``
  (3 mW each) for each slice, 102 mW, plus the standard cells of the workload
  run in ``runs/``.

Link partners
~~~~~~~~~~~~~

* The router sends a request only with a credit in hand and starts from 0
  credits on ``dir_rst_n``. The block has 8.
* The receiver of the message link discards its buffer on ``dir_rst_n``,
  since the block's credit count returns to 8.
* On ``dir_rst_n`` the processor discards this slice's Inv and acks in flight
  and the lines that its cores hold from the slice, before the first request
  credit returns. The block cannot tell an ack from before the reset from a
  new one, and this is a stated limitation.
* A core sends no request for a line while it waits for a reply about that
  line, and none after a Put to the line until its PutAck has arrived.
* Every core answers each Inv with exactly one ack. The ack link has no flow
  control, and the block accepts one ack every cycle.

Credit loops set the throughput. Eight credits sustain one transfer a cycle
only if a credit comes back within 8 cycles of being spent. The block's own
part is about 2 cycles on the message link and 3 on the request link, so the
message receiver should raise ``msg_credit`` within about 6 cycles of a
message, and the router should use a returned credit within about 5 cycles of
``req_credit`` (estimates).

Handler and AHB-Lite
~~~~~~~~~~~~~~~~~~~~

* The handler reads trap records as two beats and answers with commands as
  the interface specification (Handler port) describes. It never writes a
  reserved state, state I with a nonzero count, or S or M with a count of 0.
* The AHB-Lite master uses 32-bit transfers only. Each access waits about 3
  ``fab_clk`` cycles for the round trip into ``dir_clk``, and gets ERROR
  while the directory is in reset.

Test
~~~~

* ``scan_en`` is 0 in functional use.
* In ``shift`` both clocks run at 100 MHz on their own ports with ``scan_en``
  at 1. The root clock gates are open in this mode.
* The chains and their order are given in the interface specification
  (Scan). Their number is settled before the pins freeze (the design review,
  row F1).
