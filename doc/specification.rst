Indri-DIR specification
=======================

Indri-DIR is the coherence directory of one slice of a 128-core server
processor. The die has 32 slices, one for each cluster of four cores, and each
slice is home for 1/32 of physical memory. A slice tracks 8,192 lines (4 banks
of 256 sets and 8 ways) and keeps up to four 8-bit sharer pointers for each
line. A read that would need a fifth pointer locks the line and traps to
software, which keeps the full sharer list and answers through the handler
port. The directory keeps no data.

The block is built in ASAP7 at 900 MHz with about 109,000 placed cells and 18
SRAMs. It is closed twice, first on the base RTL (revision ``base``) and then
on the final drop (revision ``coarse``), which adds a coarse-vector fallback
inside the frozen outline and pins.

What can be seen at the ports and registers is specified in the interface
specification, and the protocols between the partitions in the partition
interfaces. The protocol models check the message protocol and the bank
pipeline. Figures marked *estimate* below come from the cell estimates or from
the typical-only SRAM views, and the measured figures are in the run records
under ``runs/``.

Targets
-------

These are the specification's limits. Timing is signed off at SS (0.63 V,
100 C) with 5% on-chip variation, and hold also at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Limit
   * - ``dir_clk``
     - 900 MHz (1.111 ns), functional mode ``func``
   * - ``fab_clk``
     - 250 MHz, asynchronous to ``dir_clk``
   * - Scan shift (mode ``shift``)
     - both clocks at 100 MHz on their own ports, ``scan_en`` = 1
   * - Clock uncertainty
     - 33 ps setup, 8 ps hold
   * - Clock insertion and skew
     - at most 595 ps and 100 ps over every register of the hierarchy
   * - Request to grant, no invalidation
     - at most 9 cycles (exactly 9 by design)
   * - Throughput
     - one request a cycle, spread across banks
   * - Starting utilization
     - 51% in both partitions, at most 56% with the drop
   * - Top channels
     - at most 12 um wide
   * - SLVT cells
     - at most 35%
   * - Idle standard-cell power
     - at most 15% of full load
   * - Static IR drop
     - at most 3% on each rail, 1% in a partition and 2% at the top
   * - Routing
     - partitions M1 to M6, top to M7

Units
-----

The hierarchy has one top and two kinds of hardened partition.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Module
     - Instances
     - Cells (estimate)
     - Contents
   * - ``indri_dir``
     - top
     - 10,000 of its own
     - link registers, ingress buffer, request switch, message merge,
       AHB-Lite slave and register file, synchronizers, root clock gates
   * - ``indri_bank``
     - ``u_bank0`` to ``u_bank3``
     - 20,000
     - one quarter of the directory in four ``fakeram_256x128`` behind
       ``indri_sram_256x128``, pipeline L, R, U, M, write buffer,
       pseudo-LRU flops
   * - ``indri_engine``
     - ``u_engine``
     - 19,000
     - locked-line table, pending-write table, trap queue in two
       ``fakeregfile_128x64`` behind ``indri_rf_128x64``, handler command
       decode, invalidation fan-out

A request enters the ingress buffer straight from ``req_data``. The switch
sends it, oldest first for each bank, to the bank chosen by PA[12:11]. The
bank looks up the set, decides the outcome and puts its messages and engine
records into one output queue in decision order. Messages leave through the
merge onto the message link. Records go to the engine, which runs pending
writes and traps, sends Inv and the delayed grants through the merge, and
passes trap records to the handler.

Bank
~~~~

A bank holds 256 sets of 8 ways. Two 64-bit entries share one 128-bit SRAM
word, so SRAM *k* of a bank holds ways 2\ *k* and 2\ *k*\ +1 of every set at
address = set.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - L
     - request or engine command register and SRAM address (the SRAM samples
       at the end of L). Engine commands have priority over requests.
   * - R
     - SRAM data register with parity check. R also captures the bypass data
       of every update whose SRAM write lands after this request's read: the
       U and M results, every write-buffer entry and the entry drained in the
       previous cycle.
   * - U
     - way compare, requester match, pointer insert or overflow, victim choice
       from the pseudo-LRU flops (256 sets of 7 bits), all in one cycle. The
       result is fed back to U's input for a request to the same set in the
       next cycle.
   * - M
     - messages and engine records into the output queue, write-back into the
       write buffer, where parity is generated outside the loop

The write buffer drains into its SRAM in cycles with no lookup. When it is
full, the bank accepts no request for a cycle. Because requests to one set can
arrive on consecutive cycles, the update (U back to U) is the bank's critical
loop. Its budget is under `Cycle budget`_.

Engine
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Table
     - Entries
     - Notes
   * - Pending-write table
     - ``PW_ENTRIES``
     - planned 32, accepted 16 to 48. Each entry holds the line, requester,
       transaction, way, kind and an 8-bit ack count. Acks index it directly,
       one a cycle. The handler's invalidations have a fixed share
       (``PW_HANDLER_SHARE``, given in the interface specification under
       Transactions, table shares), and the banks split the rest evenly.
   * - Locked-line table
     - 32
     - one lock index for each locking trap, held until the handler's
       unlock. Each index keeps in flops what the handler's commands need:
       tag, set, way, requester, transaction, slice bits, whether the
       lock is a parity lock and whether a request waits for its unlock
       (kinds 0 and 1).
   * - Trap queue
     - 128 records of 128 bits
     - a first-in first-out queue over every row of both
       ``fakeregfile_128x64``, one 64-bit half in each

Each bank holds its share of the three tables as credits (3 pending writes, 8
lock indexes and 32 trap records at ``PW_ENTRIES`` = 16), so a bank never
claims an entry that another bank took in the same cycle. ``PW_ENTRIES`` moves
the engine's size most, and it bounds the invalidating writes in flight.

A record takes the row at the queue's tail and is read out from the head, low
half first. Its row is free once both halves have been read, and its credit
then goes back to the bank named by the record's address field. The row is
not kept for the lock, because a Put to an O line queues a record that takes
no lock (a put owned report), so the 128 rows can all be in use while at
most 32 lines are locked. What an invalidate, unlock or write tag command
needs therefore lives in the locked-line table, and write tag replaces the
tag there. An unlock still waits until its own record has been read out. A
bit for each lock index, set by the trap and cleared when the record's
second half is read, tells the handler logic so.

Only a read overflow or write owned lock has a request waiting. Its unlock
always sends that request one reply (GrantS or GrantM as the reply field
asks, Nack for reply 0 or the reserved reply 3), and the unlock of any other
lock sends none. We keep one bit for each lock index for this, because a put
owned report's lock field of 0 is also a valid index, and an unlock sent in
answer to a report must not send a PutAck to a waiting Get.

A parity record waits at the head of its bank's record buffer while a
pending write runs on its way, or while the locked-line table holds a lock
of the same bank, set and way. The second check compares the head's set and
way with the bank's eight lock indexes and is registered like the first, so
the record spends at least one cycle at the head. Without it the handler
could release the set, and with it the trap's lock on the way, while the
trap's request still waits. The hold cannot deadlock. The trap's own record
went into the queue when its lock was taken, so it is ahead of the held
record, and its unlock waits only for the acks of its own invalidations and
needs nothing from the held bank. The held record stops only its own bank's
later records, and the bank's commands still go ahead of its requests, so
the unlock's write reaches the SRAM. The record carries the entry as read,
and the parity unlock then finds the way rewritten by the trap's unlock and
only releases the set.

Neither the trap writer nor the handler reaches the 57-bit fields of the
32 lock indexes in the cycle that picks the index. The choice of bank and
the lowest free index already take most of the trap cycle, and writing
their result into one of 32 entries did not fit in the remainder. The trap
therefore sets the index's valid bit and writes its record into the trap
queue in the trap cycle, but its fields go into one staging
register and reach the table one cycle later. The handler likewise
registers the lock index of an invalidate or unlock at the head, both as an
index and one-hot, and copies that lock's fields into its snapshot one cycle
later through a select driven by the one-hot copy. Each select bit then
drives one entry's 57 bits rather than all 1,824, and every invalidate and
unlock takes one cycle more before it asks for the output. The table
below lists each reader of a lock and why the staged cycle is safe for it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reader in the cycle after the trap
     - Cover
   * - Handler snapshot
     - cannot read the staged index. Its read follows a cycle in which the
       index was already valid, but the trap took it while it was free.
       Checked by an assertion.
   * - Write tag
     - may name the staged index and then wins over the staged tag, which
       is the order of a direct write followed by write tag.
   * - Unlock
     - cannot name the staged index. Like the snapshot, the grant needs
       the lock to have been valid in the cycle before. Checked by an
       assertion.
   * - Parity hold compare
     - holds a parity record at the head of the staged lock's bank for
       that cycle without comparing, because the table still has the
       index's old fields. Such a record leaves one cycle later than it
       would have.

Top
~~~

The ingress buffer has 8 entries, which are the request link's credits. The
upper and lower bank of a side share one request bus from one dispatch
register, with a valid for each bank. Messages of a side join through an
unregistered 2:1 select at the channel corner, and the three streams (west,
east and engine) meet in a 3:1 select at the message port, with a two-entry
buffer on each side's input and a four-entry buffer on the engine's. Every
select serves the oldest first. The engine holds four credits for its buffer,
and a credit comes back five cycles after it was spent, so the engine sends
at most four messages in any five cycles. The final drop gives the engine
five credits and an eight-entry buffer (`Final drop`_).

The AHB-Lite slave runs on ``fab_clk`` and reaches the ``dir_clk`` register
file through a toggle request and acknowledge handshake with two-flop
synchronizers. The register file holds control, status, counters, the error
log, error injection and the space reserved for the drop's region table.

Pipeline and grant latency
--------------------------

Each partition crossing is registered on both sides, and ``req_data`` is
written straight into an ingress entry. A GetS or GetM that needs no
invalidation, to a bank with nothing queued, then takes exactly 9 cycles,
which is the limit. No stage can be added on this path.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Register
     - Place
   * - 1
     - ingress entry
     - top, north channel
   * - 2
     - dispatch register of the side
     - top, north channel
   * - 3
     - bank L
     - bank
   * - 4
     - SRAM read
     - bank
   * - 5
     - bank R
     - bank
   * - 6
     - bank U
     - bank
   * - 7
     - bank M, output register
     - bank
   * - 8
     - merge input buffer
     - top, north channel
   * - 9
     - message port register, grant on ``msg_data``
     - top, north channel

The count holds for an idle bank only if its clock gate opens in time. A
transfer that lands at edge *L* needs the sender's wake high in cycles *L*-2
to *L* (the partition interfaces, Clock gates). The request lands in L at edge
3, so the switch's wake for bank N must be high in cycle 1. We therefore load
that wake register at edge 1 from ``req_valid`` and the bank field of
``req_data``, beside the ingress entry. A wake taken from the ingress entry
would rise in cycle 2, and the first request after an idle gap would take 10
cycles. The term from the link pins has a register of its own, whose only
inputs are the pins, so that placement keeps it beside them; a second register
holds the ingress and dispatch terms, and the wake is the OR of the two. In one
register with the other terms it was placed beside the bank's gate, and the
path from ``req_data`` carried 250 ps of wire (P38).

The same rule sets the ack path. An ack is known only once the ack port
register has captured it, so the wake can rise one cycle later at the
earliest. The ack therefore passes a second top register before it lands in
the engine (port register at edge *a*, second register at *a*\ +1, engine at
*a*\ +2, wake high from cycle *a*). A handler command waits in the top's port
register in the same way until its wake has led by two cycles.

Sizes and floorplan
-------------------

Partition areas
~~~~~~~~~~~~~~~

Utilization counts standard cells (with their scan flops), taps and macros
over the core, taken at the floorplan. We size each partition for 51% and
check the SRAMs and the outline against it. The cell areas come from
the kit's LEFs: an ``SDFHx1`` scan flop is 1.35 x 0.27 um (0.365 um2), and
other cells average about 0.10 um2 (a NAND2xp5 is 0.058 um2, an AO22x1 or
XOR2xp5 0.131 um2).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item (estimate)
     - Bank
     - Engine
   * - Flops
     - 3,900
     - 5,900 at ``PW_ENTRIES`` = 32
   * - Other cells
     - 16,100
     - 13,100
   * - Standard cells
     - 1,422 + 1,610 = 3,032 um2
     - 2,151 + 1,310 = 3,461 um2
   * - Taps
     - about 100 um2
     - about 90 um2
   * - Macros
     - 4 x 16.72 x 84.0 = 5,618 um2
     - 2 x 8.36 x 33.6 = 562 um2
   * - Content
     - 8,750 um2
     - 4,113 um2
   * - Outline
     - 132 x 130 = 17,160 um2
     - 30.5 x 272 = 8,296 um2
   * - Utilization
     - 51.0%
     - 49.6%

The bank's flops are mostly the pseudo-LRU state (1,792), the R data register
(512 plus the request), the request and command queues, the output queue and
the write buffer. The engine's are mostly its two tables (32 x 68 and 32 x 63
bits) and the record buffers (4 banks x 2 x 124 bits).

The plan counted about 8% more logic for the drop, and the drop's synthesis
gives 11.5% more standard-cell area over the slice (see Final drop). The
SRAMs are a large fixed share of a bank, so a bank reaches 56% only after 27%
more standard-cell area. The drop adds 11.2% to a bank's standard-cell area
at synthesis, which puts it at about 53%. The engine reaches 56% after 15%
more, and the drop adds 2.8% to its area. Each pending-write entry adds about
31 um2 (68 flops and their read-out), so at ``PW_ENTRIES`` = 48 the engine
starts at 56% instead of 51%, and reaches about 57% with the drop. The
outline is sized for 32 entries. A larger value must be chosen before the outline freezes, and at
48 the engine spine needs 33.2 um.

At the first synthesis and placement the estimates above were replaced by
measured figures (runs P4, P5 and P7 in the run records). A bank placed at
26,563 cells with 4,237 flops and 9,399 um2 of content at the floorplan, so
the bank became 132 x 142.08 um for 51.0%. The engine moved its lock fields
into the trap-queue rows and ``PW_ENTRIES`` was set to 16, which gave 14,935
cells, 2,742 flops and 2,808 um2 of content.

The full 128-record trap queue later moved the lock fields back into flops
(see Scan). The engine's synthesis then gave 21,695 cells with 4,213 flops,
against 15,543 cells and 2,818 flops before, or about 3,800 um2 of content
(estimate, not yet placed). The parity hold for trap locks and the reply bit
of each lock index took it from 21,878 cells and 4,288 flops to 22,786
cells and 4,320 flops, or 3,610 um2 of cell area at synthesis. Staging the
lock fields and registering the handler's lock index, also in one-hot form
for the field select (see Engine), gave 22,463 cells, 4,423 flops and 3,636
um2.

At 51% the first content needs a 19.8 um spine, and that spine does not route.
Nearly every engine net runs lengthwise, so the vertical layers carry the
whole demand (run P11: M3 at 95%, M5 at 77%, overflow 49,166). Two later
attempts moved the register files to the spine's south end (P25) and then the
interfaces of banks 0 and 1 down to the handler entry (P26). The overflow fell
to 6,669, but about 800 nets still cross the spine at the handler entry, where
a row of the 19.8 um spine holds about 710 vertical tracks. The run record
"Engine at a 51% start" gives the details. We therefore keep the plan's spine
width and the plan's die width. The engine is 30.6 x 296.16 um (30.6 rather
than 30.5 keeps the east banks on the top's M5 tracks and the die on whole
sites) and starts at about 32%, below the 51% start. This is listed as a miss
of the utilization target. It leaves the drop plenty of room, since the drop
adds 3.4% to the engine's cells at synthesis.

Engine shape
~~~~~~~~~~~~

The banks fix the engine's shape. A bank is 132 x 142.08 um and cannot be
turned by 90 degrees, since its SRAMs stand in a row along its south edge and
its engine pins face the spine. In a near-square die the four banks stand in
two columns of two, because a single row or column of four would be about
4:1. At 51% the engine needs about 5,860 um2 of outline (2,813 um2 of content
over 51%, with the core's 0.54 um margins).

The engine must fill a band between or beside the banks, and that band runs
the whole height or width of the bank array. If the engine runs the whole
band, it is a strip whose width is its area over the band's length. Between
the columns the band is 296.16 um long (two banks and the middle channel), so
the strip is 19.8 um wide. Between the rows it is 276 um long (two banks and a
vertical channel), so the strip is 21.2 um tall. If the engine is shorter than
its band, it is wider still, and the rest of the band beside it is an empty
gap as wide as the engine, more than 12 um, so it cannot pass as a channel.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Engine placed
     - Engine (um)
     - Result
   * - Between the columns, full height
     - 19.8 x 296.16
     - strip as long as the die
   * - Between the rows, full width
     - 276 x 21.2
     - strip as long as the die
   * - Square, between the columns
     - 76.6 x 76.6
     - gaps of 76.6 um beside it over 219.6 um
   * - In place of a fourth bank
     - 132 x 142.08
     - the slot's free area is a gap, 15% start
   * - In a 12 um channel
     - 12 x 488
     - longer than the die

Every arrangement thus makes the engine a strip as long as the die or leaves
a gap wider than a channel. The strip between the columns is the one the
plan chose, and at 51% it does not route.

Frozen outlines
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Level
     - Outline (um)
     - Starting utilization
   * - ``indri_bank``
     - 132 x 142.08
     - 51.0% (9,399 um2 of content)
   * - ``indri_engine``
     - 30.6 x 296.16
     - about 42% (estimate from synthesis, was 32% with 2,815 um2 of
       content), see above
   * - ``indri_dir``
     - 318.6 x 320.16
     - channels only, no bound

Die
~~~

The die is 318.6 x 320.16 um (102,003 um2). Across, it holds two banks (132 um
each), the engine spine (30.6 um) and two vertical channels (12 um each), so
318.6 um, or exactly 5,900 sites. Upward, it holds the south channel, two
banks (142.08 um each), the middle channel and the north channel (12 um
each). The top's core spans the die's width and is inset by two rows at the
south and north edges.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Region
     - Place (x, y in um)
     - Size (um)
   * - North channel: link registers, ingress buffer, switch, merge
     - full width, y 308.16 to 320.16
     - 318.6 x 12
   * - ``u_bank0`` (R0), ``u_bank1`` (MY)
     - x 0 and 186.6, y 166.08
     - 132 x 142.08
   * - Middle channel: handler pins, port registers and buffers on the west
       side
     - x 0 to 144 and 174.6 to 318.6, y 154.08 to 166.08
     - 2 x 144 x 12
   * - ``u_bank2`` (R0), ``u_bank3`` (MY)
     - x 0 and 186.6, y 12
     - 132 x 142.08
   * - ``u_engine``
     - x 144 to 174.6, y 12 to 308.16
     - 30.6 x 296.16
   * - Vertical channels: root gates and enable registers, bank-to-engine
       wiring, the lower banks' request and message paths
     - x 132 to 144 and 174.6 to 186.6
     - 12 x 296.16
   * - South channel: AHB-Lite, synchronizers, register file, clock root,
       scan
     - full width, y 0 to 12
     - 318.6 x 12

Cell counts
~~~~~~~~~~~

The requirements' size of about 109,000 placed cells was an estimate made
before any synthesis (bank 20,000, engine 19,000, top 10,000 of its own). The
design is off it with ``PW_ENTRIES`` at 16, the setting nearest the planned
size, so the planned size is now stated from the measured counts. A count here
is every standard cell of the routed level except taps and fill.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Level
     - Estimate
     - Synthesis
     - Routed
     - Placed in the die
   * - ``indri_bank``
     - 20,000
     - 26,441
     - 28,944
     - 4 x 28,944
   * - ``indri_engine``
     - 19,000
     - 22,461
     - 26,435
     - 26,435
   * - ``indri_dir`` (own)
     - 10,000
     - 8,938
     - 12,053
     - 12,053
   * - Whole slice
     - 109,000
     -
     -
     - 154,264

The figures come from runs P28, P32 and P22 (the top's from the older
partitions). The bank makes most of the difference. Its synthesis has 4,237
flops (3,900 planned) and 22,204 other cells (16,100 planned). The other cells
average 0.10 um2, as planned, so the excess is more logic rather than smaller
cells: the bypass into R, which selects each of the 512 data bits from five
sources (design review R5), and the update stage's compare, match and insert
for eight ways, which the estimate did not break down. The bank's floorplan
content is 9,399 um2 against 8,750 planned, and its outline grew from 130 to
142.08 um to keep 51%. Placement, the clock tree and repair add about 2,500
cells to a bank, its port buffers among them. The engine holds 16
pending-write entries instead of 32, but each of its 32 locks keeps 57 bits
of fields in flops since the trap queue became a first-in first-out queue
(4,423 flops in all), and placement adds its port buffers and one tie cell
for each constant load. The top's tree (its chains, leaf buffers and trim
buffers) and its port buffers add about 3,100 cells to its synthesis.

The ``cells`` settings of the limits are ceilings of twice each level's
estimate (bank 40,000, engine 38,000, top 20,000), since synthesis settings
alone move a count by half, so the counts above are within them.

Inside a bank
~~~~~~~~~~~~~

The four SRAMs stand in a row along the south edge. Every signal pin of a
``fakeram_256x128`` is on its west side (M4), so S0 (MY) faces S1 (R0) and S2
(MY) faces S3 (R0) across 30 um pin channels. The row measures 4 x 16.72 +
2 x 30 = 126.88 um and leaves 5.12 um of the bank's 132 um. The backs carry
no pins and take no placement halo, so S0 and S3 sit near the bank's edges and
S1 and S2 nearly back to back. A 2 um halo on each of the four backs would
need 8 um.

The pin channels hold the R data registers, the write-data muxes and the
SRAMs' hold buffers. Above the SRAMs a logic band of 44 um meets the north
edge, where the request and message pins sit at the engine end. The
engine-facing edge (east for R0, west for the mirrored banks) carries the
engine interface, clock, reset, scan, wake and ``busy``.

Inside the engine
~~~~~~~~~~~~~~~~~

Both ``fakeregfile_128x64`` stand at mid-height against the west edge in MY
(their pins face east), beside the handler entry, and leave about 19 um of the
core's width for cells. The pending-write table sits toward the north end, where acks arrive
and grants leave.

Nothing of the top can cross a partition horizontally, because the top routes
only M7 over a partition and M7 runs vertically. The engine therefore drives
its bank commands from a copy of the command register on each long edge, one
for each side. Signals between the west and east sides of the top run through
the north or south channel.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Edge
     - Ports
     - Layers
   * - North
     - ``req_*``, ``msg_*``, ``ack_*`` (189 pins), centred over the switch
     - M5 and M7
   * - West
     - ``hdl_*`` (132 pins) in the middle channel's 12 um
     - M4 and M6
   * - South
     - ``ahb_*`` (113 pins), ``dir_clk``, ``fab_clk``, ``dir_rst_n``,
       ``fab_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5 and M7

The handler pins are the densest. On M4 and M6 every other track gives 125 and
93 places in 12 um, so 132 pins fit.

Cycle budget
------------

Inside a partition a path has about 960 ps. Between partitions it has about
850 ps, because the two ends see the full skew and a longer unshared clock
path.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item (ps, SS)
     - Inside a partition
     - Across a channel
   * - Period
     - 1,111
     - 1,111
   * - Setup uncertainty
     - -33
     - -33
   * - Flop setup (``SDFHx1``, about)
     - -40
     - -40
   * - Skew
     - 0
     - -100
   * - Derate on unshared clock (5% of both unshared halves)
     - -30 (2 x 300 ps)
     - -45 (2 x 450 ps)
   * - Left for data, before its own 5%
     - 1,008
     - 893
   * - Data path, after 5%
     - 960
     - 850

Note that the left column assumes the local skew of a path inside a partition
is small. The update loop's registers sit in one cluster of the bank's tree.

Bank update loop
~~~~~~~~~~~~~~~~

The loop's logic and wire may take at most 880 ps at SS, which leaves 80 ps of
setup slack in ``base`` for the drop's mode select (an AO22x1-class 2:1
select, about 45 ps at SS). A signed-off loop slack under 80 ps in ``base``
misses this budget even though it passes timing, and the routed base keeps
46.4 ps (P28, from the flow's extraction). The drop therefore keeps the
select's control out of the loop (see `Update loop and dispatch path`_).

The SRAM read (L to R) is not in the loop. The ``fakeram_256x128`` view gives
218 ps from clock to data at the typical corner only, and sign-off adds 10%
for a typical-only view, so we count 240 ps (estimate).

Dispatch path
~~~~~~~~~~~~~

The drop matches each request against the 16 regions in the cycle after the
request is written into its ingress entry, from a register that holds the
tag written last (one request is written a cycle), not between the ingress
buffer and the dispatch register. The routed base keeps 28.8 ps on the
dispatch path (P22, from the flow's extraction), so the match has no room
there, and the dispatch path carries one more bit through its existing
select.

A first version matched as ``req_data`` was written, in the ingress write's
slack: a masked 23-bit compare and a 16-input OR were estimated at about 220
ps at SS against the base's 233.6 ps (P22) and 286.8 ps (P50) on that path.
The estimate did not hold in layout. In the drop's routed top (P62) the match,
with the tag bits' fan-out to the 16 comparators, took about 600 ps from the
pin, and the ingress write missed setup by 160 ps after the ECO's flavor
swaps. Matched on the registered tag, it starts at the clock edge instead of
after the request's 445 ps input budget. Its result is kept in the entry's
coarse flop at the end of that cycle, and an entry that the oldest-entry
select takes in that same cycle gives the match directly, as data beside the
select, so the grant keeps its 9 cycles. Whether the data term stays off the
dispatch path's critical select in layout is to be shown by the drop's next
top run; it has not been laid out yet.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers. Every
port has ``BUFx2_ASAP7_75t_R`` as its driver and 10 fF as its load.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Top ports
     - Budget
     - Room inside (before 5%)
   * - ``req_*``, ``ack_*`` in
     - 445 ps
     - 593 ps to the port register
   * - ``req_credit``, ``msg_*`` out
     - 445 ps
     - 633 ps from the port register
   * - ``msg_credit`` in
     - 445 ps
     - 593 ps
   * - ``hdl_*``
     - 555 ps each way
     - 483 ps in, 523 ps out
   * - ``ahb_*`` (``fab_clk``)
     - 2.2 ns each way
     - 1.73 ns in, 1.77 ns out
   * - ``scan_*`` (``shift``)
     - 4.0 ns each way
     - 5.9 ns in, 6.0 ns out

The top's port budgets end at its own port registers in the channels, so no
partition pin sees them. A partition pin gets its share of the 850 ps
crossing instead.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Share of a crossing
     - Data path
     - SDC
   * - Sender: clock to partition output pin
     - 200 ps
     - output delay 870 ps
   * - Top: pin to pin, up to 300 um of wire and the corner select
     - 450 ps
     -
   * - Receiver: partition input pin to register
     - 200 ps
     - input delay 830 ps
   * - Partition scan ports in ``shift``
     -
     - 5.0 ns each way

For example, an output pin with 870 ps of output delay leaves 1,111 - 33 -
870 = 208 ps, which is 200 ps after the 5% derate. The input delay of 830 ps
leaves 1,111 - 33 - 40 - 830 = 208 ps in the same way. The top's 450 ps
carries 300 um of repeated M4 or M5 wire (about 75 ps for each 75 um at SS,
estimate) with room for the corner select. A scan port gets the top's 4.0 ns
plus 1.0 ns for the route across the top.

Two paths are not registered on both sides. The corner select lies inside a
bank-to-merge crossing and is paid from the top's 450 ps. A root gate's enable
is a top register beside its gate, and it is checked as a clock-gating path.
The enable launches from a leaf (at most 595 ps) and is captured at the gate,
which sits about 180 ps from the clock root. With 90 ps from clock to output
and 60 ps of gate setup, it has 1,111 + 180 - 595 - 90 - 60 - 33 = 513 ps for
a short wire.

Clocking
--------

``dir_clk`` enters at the south edge and feeds the clock root in the south
channel. Trunks run up both vertical channels to one root clock gate
(``ICGx1``) for each partition, beside that partition's clock pin, and to
delayed branches for the top's own registers. The gate's enable is the OR of
the partition's registered reset, its own ``busy`` and a wake from every sender
that can reach it (the partition interfaces, Clock gates). In ``shift`` the
gates' test enable is held high. The top's storage is clock gated by its write
enables.

.. list-table::
   :header-rows: 1
   :widths: 54 46

   * - Clock budget (SS)
     - Figure
   * - Insertion at any register of the hierarchy
     - at most 595 ps
   * - Skew over the hierarchy
     - at most 100 ps, so every register at 495 to 595 ps
   * - Top's tree to a partition clock pin, gate included
     - at most 220 ps
   * - A partition's own tree
     - 275 to 375 ps
   * - Top's own registers
     - 495 to 595 ps, through delayed branches

For example, bank 0's pin lies about 240 um of wire from the root (up the west
vertical channel to y 219). A clock wire on M7 repeated every 100 um costs
about 55 ps a segment at SS, so the branch takes about 135 ps. With the root
buffer (about 25 ps) and the gate (about 40 ps) that is 200 ps (estimate).
The lower banks' and the engine's branches are shorter and are padded to
match.

The tree builder makes only the top's register tree. Left to itself it put the
five partition pins on a tree of their own with long unbuffered leaves, which
clocked bank 0 about 240 ps after bank 3. So the root gates are taken off the
root net while it runs, and each then gets its own chain of buffers, one every
100 um, from the clock root along the south channel and up its vertical
channel. The branches are then balanced at SS on placement estimates. Every
group of registers on one leaf, and every partition counted at the middle of
its own tree's insertion from its timing view, gets delay buffers ahead of its
driver until its mean arrival is within about one buffer delay (25 ps) of the
latest group's. The top's clock nets are routed on M5 to M7, whose wires have
about a third of M2's resistance.

Routed wires move the groups away from that balance. In P22 the banks' trees
came out 54 ps apart and the top's own registers spread over 122 ps, so the
flat skew was 132.7 ps. The ECO stage therefore runs the same trim again on
the parasitics extracted from the routed top, with each partition still
counted at the middle of its view's insertion, before its hold repair. The
new delay buffers stand beside the drivers they delay, and the top is then
routed again from its global routes. Flat timing checks the result through
the partitions' own netlists and parasitics.

Each ECO round after the first reroutes the whole top, its clock nets with it,
so the balance of the first round drifts again. In P49 five of the top's leaf
groups ended 17 to 19 ps before the earliest partition register, and flat skew
read 106.4 ps against 100 ps. A last trim therefore follows the ECO and
changes only flavors, so no wire moves. The partitions hold both the earliest
and the latest registers of the hierarchy, since their own trees span about
70 ps, so the skew through it stays within their spread as long as no top
register is clocked before the earliest partition register. That floor is the
earliest early arrival at SS of a partition's clock pin plus its view's early
internal latency. Each group of top registers under the floor gets its leaf
buffer, then the pads and buffers that feed that leaf alone, moved from LVT to
RVT, nearest the registers first, until it reaches the floor within 2 ps. A
group's swaps are taken back if hold at FF or setup at SS would fall under its
margin (2 ps and 5 ps, or the slack before the trim where that is lower).

The drop's top splits its register tree at the clock entry into a west and an
east half, one on each side of the engine, and reroutes fully in each ECO round
as the base does. Its trims pad with BUFx2 instead of BUFx4, which gives about
a quarter less power for the same delay, and share pads between siblings:
where every load of a clock net leads, through pads only, to a group or a
shared point that gets pads, the least of their counts goes ahead of that
net's driver instead, and this repeats up the tree. In each round, groups
above the lowest level that every group can reach by giving up the pads
directly ahead of it lose pads, so that the tree's latency comes down where
the routed wires allow. The top's tree toggles in every cycle, idle or not,
so the number of pads enters the idle power directly.

A port's budget starts at the mean clock arrival of the level that is timed:
the top's own registers when the top is timed on its partitions' views, and
every register of the hierarchy in flat timing, where the partitions bring
the mean earlier at FF (17.2 ps in P72). The drop's top therefore keeps 30 ps
of hold at FF, on placement estimates, on the paths from its input ports to
its own registers, by delay buffers after each such port's input buffer.

``fab_clk`` serves only the AHB-Lite side of the handshake in the south
channel. The two clocks meet only in the handshake's synchronizers, whose data
stays stable while the toggle crosses. Those paths are held to one
``dir_clk`` period as a maximum data-path delay.

Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain. Inside partitions reset is synchronous
(ASAP7 scan flops have no asynchronous reset) and arrives from a top register.
Because the registered reset is a term of every gate enable, a gated partition
always sees it. ``busy`` resets to 1, and a bank holds it through its SRAM
clear of 256 cycles. The port-level rules are in the interface specification
(Reset).

A partition's registers are reset at the third ``dir_clk`` edge after
``dir_rst_n`` falls (reset register, enable register, gate). Each reset, taken
into the other domain, clears the handshake within about 4 cycles of the
slower clock. The minimum length of 8 ``fab_clk`` cycles (32 ns, or 29
``dir_clk`` cycles) therefore covers every stage twice.

Routing and the north channel
-----------------------------

Partitions route on M1 to M6 and the top on M1 to M7. Over a partition the top
has only M7. The north channel carries the request and message paths of each
side between its corner and the switch and merge at the centre. A cut beside
the switch carries one side's buses.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Nets at a cut beside the switch
     - Count
   * - Request bus of the side (58 bits, one valid for each bank)
     - 60
   * - Message path after the corner select (65 bits, valid, select)
     - 67
   * - ``msg_taken``, request credits and switch wakes of two banks
     - 6
   * - Functional nets
     - 133
   * - Scan, reset and clock branches, repeater detours (allowance)
     - 37
   * - Planning figure
     - about 170

The channel's horizontal layers give these tracks (tech LEF pitches):

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Layer
     - Pitch
     - Tracks in 12 um
     - After 25% adjustment
   * - M4
     - 48 nm
     - 250
     - 187
   * - M6
     - 64 nm
     - 187
     - 140
   * - Both
     -
     - 437
     - 327

About 170 nets use 52% of the 327 tracks. If the top's channel grid repeats
the partitions' M6 straps (a 0.288 um pair every 5.4 um), about 24 M6 tracks
go to supply and the share rises to 55%. M2 serves the channel's own cells.
Before the side's banks shared one bus and one message path, a cut carried
about 330 nets, which is more than the channel has.

The channel's cells (about 770 um2, estimate) cluster around the centre and
spread over about 110 um of its length at 60% local density, so the cuts
inside that stretch are the ones the global route must confirm.

Power
-----

A partition has M1 and M2 rails and M5 and M6 straps, with its supply pins on
M6. The SRAMs' M4 supply pins join the M5 straps. The top adds M7 straps over
the whole die, which are its supply pins and land on every M6 strap of the
partitions that they cross.

The static drop on each rail is split between the levels, because the drops
add.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Level
     - Share
     - At the nominal 0.7 V
   * - Partition, from its M6 pins
     - 1%
     - 7 mV
   * - Top, from its M7 pins to the partitions' pins
     - 2%
     - 14 mV
   * - Sum
     - 3%
     - 21 mV

The top gets the larger share because the current of all five partitions
passes its M7 straps and their vias. IR drop counts each ``fakeram_256x128`` as
6 mW and each ``fakeregfile_128x64`` as 3 mW, so a bank's SRAMs draw 24 mW
(34 mA at 0.7 V) and the slice's 102 mW. The SRAMs are most of a bank's
current and sit along its south edge, so the straps over them carry the most.
Standard-cell power comes from the workload run and is recorded in ``runs/``.

Idle power must stay under 15% of full load. We compare against full-load
standard-cell power, the stricter reading. At idle every partition is gated,
and only the top's trunks, its gates and its own registers (about 1,800 of
some 23,300 flops, or 8%) still see the clock, so idle power should be about
10% of full load (estimate).

The figure is measured on the routed netlists. The bench's ``+test=workload``
run gives two windows by its own figures. Full load runs from
``workload_start_ns`` to ``idle_start_ns``, while requests arrive at one a
cycle spread over the banks. Idle runs from ``idle_start_ns`` to
``idle_end_ns``, 1,500 cycles with ``dir_clk`` running and no request. The
bench runs in Verilator on the top's final netlist, with the four banks and
the engine as their own final netlists and the SRAM models of ``sim/``. The
cells are two-state, zero-delay models written from the kit's TT Liberty,
because the kit's Verilog models are built on UDPs, which Verilator does not
read. Every net of the slice is dumped in each window, and OpenSTA reads the
trace into each level's final database with its extracted parasitics and
reports standard-cell power at SS and TT. Every pin takes its activity from
the trace, so nothing is propagated.

The check (``scripts/check_idle_power.py``) fails when a level has no final
netlist, database or parasitics, when the run on the netlists does not pass,
when ``dir_clk`` does not rise once a cycle through a window or the idle
window has a request, and when more than 20 pins of an instance have no
activity in a window. It takes 12 to 15 minutes with 4 threads, 8 to 10 of
them for the Verilator build, which is kept while its inputs do not change.

Three things limit the figure:

* The SRAMs have typical views only, at both corners. Their pin loads and
  output slews enter the cells' power, and their own power is not counted.
* The simulation has no delays, so glitches and their power are missing.
* In a cycle without ``ce_in`` the ``fakeram_256x128`` model drives its
  unknown value, which two-state simulation makes a fixed pattern. The
  power run defines ``INDRI_SRAM_HOLD`` so that the model keeps its last
  read, as a real macro would. The kit's own model drives an unknown value
  there too, so the held read is an assumption. With the pattern instead,
  each bank's full load is 17% higher.

Scan
----

Scan uses ``SDFH`` flops in chains of one clock domain with at most 800 flops
in ``base``, so that the drop fits without new pins. No chain ends on a
synchronizer's first stage. A chain of 800 flops loads in 8 us at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 18 18 18

   * - Part
     - Chains
     - Capacity
     - ``base`` (estimate)
     - With the drop
     - ``PW_ENTRIES`` = 48
   * - Each bank
     - 6
     - 4,800
     - 3,900
     - 4,200
     -
   * - Engine
     - 6
     - 4,800
     - 5,900
     - 6,400
     - 7,000 (7,600 with the drop)
   * - Top, ``dir_clk``
     - 3
     - 2,400
     - 1,700
     - 2,327 (synthesis)
     -
   * - Top, ``fab_clk``
     - 1
     - 800
     - 90
     - 84 (synthesis)
     -

The chains are numbered as in the interface specification (Scan), 34 in all.
The bank and the top fit. The top's figures with the drop are from its
synthesis (``make REVISION=coarse top-synth``), which has 2,327 ``dir_clk``
and 84 ``fab_clk`` flops against 1,853 and 58 in the synthesis of ``base``.
The drop adds 474 ``dir_clk`` flops: 16 region registers of 29 bits, one
coarse bit in each of the 8 ingress entries and bit 57 of each side's
dispatch register. That leaves 2,327 flops for 2,400 places in three chains,
at most 776 in a chain, and it is why a region register holds its base and
size in one word. The 26 ``fab_clk`` flops come from the AHB-Lite slave,
which now keeps 29 bits of the write data instead of 3.

On the plan's estimate the engine did not fit, because a locked-line entry
in flops must keep the waiting request's line, source and transaction for
the unlock's reply (the design review, row F1). The engine first kept those
fields in the trap-queue row of each lock, with 2,742 flops (run P5). A full
128-record queue frees a row as soon as it has been read, so the fields are
in flops again, 57 bits for each of the 32 lock indexes. At ``PW_ENTRIES`` =
16 the engine's synthesis gives 4,423 flops, at most 738 in each of its six
chains, which leaves 377 flops of the chains for the drop. The 34 chains
stand.

Final drop
----------

The final drop (revision ``coarse``) lets a line that many cores read stay
in the directory instead of overflowing to software. In a region of memory
marked coarse, a GetS that finds the four pointers full rewrites them as a
32-bit cluster vector and sets the entry's format bit (bit 63, the spare bit
of ``base``). A write to such an entry, or its eviction, sends Inv to every
core of each marked cluster through the engine's fan-out. What the drop
changes at the ports and registers, with every rule that a testbench needs,
is given in the interface specification (Coarse revision). This section
gives the design.

The drop is a patch of RTL and tests under ``eco/coarse/``. Make applies it to
a copy of ``base`` and implements it inside the frozen outline, pins,
partition shapes and SRAM placement, with its own sign-off configurations,
which include the same limits and a frozen table. The ``base`` RTL and
scripts stay buildable as they are, and both revisions are delivered.

Operation
~~~~~~~~~

A request takes its region bit in the top. In the cycle after ``req_data``
is written into an ingress entry, its tag (PA[43:21]), held in a register,
is compared with the 16 region registers, and the OR of the matches of the
registers with their coarse bit set is written into that entry's coarse bit.
A request therefore takes the region table as it stands one cycle after its
write. The bit travels with the
request on bit 57 of the side's request bus, which ``base`` ties low, and
through the bank's L and R registers to U. The ingress entry, not the region
table, is the source of the bit, so a region write never changes a request
that is already inside the slice.

The bank decides every request by the format bit of the entry that it hits,
not by the region bit. On a coarse entry, a GetS sets its requester's cluster
bit and is granted, a Put gets PutAck and changes nothing, and a GetM sends
a pending-write record (kind 5), as a GetM to a shared pointer entry does.
The region bit is read in one case only: a GetS from a new core to an S
entry in pointer format with count 4. If the bit is set, U builds the vector
from the clusters of the four pointers and the requester, sets the format
bit and answers GrantS. The count field keeps its 4. The new entry goes back
through the write buffer like any update, with no record and no engine
credit. If the bit is clear, the request takes the read overflow trap of
``base``.

The engine sees the format bit in the entry field of every pending-write
and victim record. For a coarse entry it loads the pending write's 8-bit ack
count with four times the number of marked clusters, less one for a GetM
whose requester's cluster is marked, and its fan-out walks the vector from
cluster 0 upwards and sends one Inv a cycle to each of the cluster's four
cores in turn, skipping the requester. The completion is that of ``base``:
the last ack sends GrantM and an engine command that writes the entry as M
in pointer format with src as pointer 0, or I for a victim.

For example, line X lies in a coarse region and is S with pointers {4, 5,
36, 70}. Core 100's GetS converts X, whose vector then marks clusters 1, 9,
17 and 25 (0x0202_0202). Core 8's GetS sets bit 2. Core 4's PutS gets PutAck
and leaves bit 1 set, since core 5 may still hold X. Core 5's GetM then
sends 19 Invs, to cores 4, 6 and 7 and then cores 8 to 11, 36 to 39, 68 to 71
and 100 to 103, and gets GrantM after the 19th ack, when X becomes M with
pointer 5.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Unit
     - What the drop adds
   * - Top
     - 16 region registers in the ``dir_clk`` register file (base, size
       and coarse bit, 29 flops each), a 23-bit register of the tag
       written last and the match on it, one coarse bit and one written
       flag in each of the 8 ingress entries, request bus bit 57, and at
       the message port an eight-entry engine buffer and a 16-entry
       arrival record
   * - Bank
     - conversion and the coarse rules in U, and for the mode select a
       registered format bit and cluster bit for each way in R and for the
       request behind in U
   * - Engine
     - ack count from the vector, the cluster fan-out (a 5-bit cluster
       and a 2-bit core counter) beside the pointer fan-out, and five
       message credits, so that its messages leave one a cycle

Update loop and dispatch path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mode select lands in the bank's update loop, where the routed ``base``
keeps less than the 80 ps reserved for it (`Bank update loop`_). We keep its
control out of the loop. As R registers each way's tag match and the
requester's place among its pointers, it also registers each way's format
bit and whether the requester's cluster bit is set in that way's vector,
from the same data that it captures. U computes the same two bits for the request behind it from the
new entry that it writes, next to the match and place that it already
computes for that request. When U's result is fed back to the next request
of the set, the next request takes these U registers in place of R's, as it
does for the match and place. The select between the pointer update and the
vector update is then driven by flops, and the coarse value enters the
existing AND-OR select of each way's new entry as one more term. The vector
of a conversion is decoded from the four pointers beside the pointer insert.

The pipeline model checks this path. With the format bit taken from R while
U's result is fed back, a GetS one cycle behind a conversion of its set
reads the new vector as pointers (variant ``pipeline_coarse_format_from_r``).

The region match runs in the cycle after the ingress write, on a registered
copy of the tag (`Dispatch path`_). The dispatch path only carries the one
coarse bit through its oldest-entry select, so the grant keeps its 9 cycles.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Reserved in ``base``
     - Used by the drop for
   * - Entry bit 63 (spare)
     - format bit
   * - Request bus bit 57, tied low
     - the ingress entry's coarse bit
   * - The record's 32-bit pointer field and format flag
     - the vector and format bit to the engine and the handler
   * - 80 ps on the bank update loop
     - the select's data term, with its control from flops
   * - About 220 ps at the ingress write
     - none since the match moved to the cycle after the write; the first
       version's match needed about 600 ps there (P62)
   * - Utilization from 51% to 56%
     - 11.5% more standard-cell area over the slice at synthesis (cells:
       bank +14.7%, engine +3.4%, top +36.9%)
   * - Register space from offset 0x100
     - region table

The figures of ``base`` come from ``scripts/check_reserves.tcl`` on the
flow's extraction. The drop's sign-off must show the loop and the ingress
write meeting setup with the select and the match in place.

Special cases
~~~~~~~~~~~~~

Region changes. A region register can be written at any time. Requests
already written into ingress entries keep the bit that they took, so a GetS
decided after the write may still convert, or trap, by the old value. Both
outcomes are correct, since the bit only chooses between conversion and
trap. Clearing a coarse bit leaves coarse entries as they are, and setting
one converts nothing until a GetS finds a full pointer entry.

Overflowed lines. A GetS to an O line traps in every region. Its pointers
are those of the moment it overflowed and do not name the sharers that the
handler has added or removed since. The handler may end that read overflow
in coarse format by writing a vector that covers its whole list and the
requester, and then drops its list.

Puts. A Put to a coarse entry gets PutAck and leaves the vector as it is,
because the bank cannot tell whether another core of the cluster still
holds the line. Cluster bits are cleared only by a write's completion or an
eviction.

Traps and handler commands. A coarse entry takes no lock index and sends no
record except for a parity error. A parity record carries the entry as read,
with the vector in its pointer field and the format flag set, and the
handler's unlock restores it with the spare bit of the command set. The
engine and the bank need no change for this, since the unlock command of
``base`` already carries the spare bit and the full pointer field.

Fan-out occupancy. A multicast sends up to 128 Invs, one a cycle, and holds
the fan-out until its last one has left. Invs of other pending writes wait
behind it, and the handler's Invs go ahead of it.

Resets. The drop's state is reset with the domain that it lives in:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - State
     - ``dir_rst_n``
     - ``fab_rst_n``
   * - Region registers (``dir_clk`` register file)
     - cleared to 0
     - kept
   * - Coarse bit of each ingress entry
     - cleared with the entry
     - kept
   * - Format and cluster bits in R and U
     - none needed, since the stage's valid is cleared
     - kept
   * - Cluster fan-out counters and multicast ack counts
     - cleared with the pending-write table
     - kept
   * - Entry format bits
     - 0 after the SRAM clear
     - kept

After ``dir_rst_n`` the slice behaves as ``base`` until software writes the
region table again. ``fab_rst_n`` resets only the AHB-Lite side, and the
handshake rules of `Resets`_ keep a region write from being lost or repeated.
