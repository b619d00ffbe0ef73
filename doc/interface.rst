Indri-DIR interface specification
=================================

Indri-DIR is the home directory of one slice of a 128-core processor. It
tracks which cores hold each line of its 1/32 of physical memory and answers
their requests. It keeps no data. This document gives everything that can be
seen at the block's ports and registers, so that a testbench or a link
partner can be written from it alone.

All ports of the ``dir_clk`` domain are sampled and driven on the rising edge
of ``dir_clk``. AHB-Lite ports belong to ``fab_clk``. Every link is
registered at the port, so a value driven by a partner before edge *k* is
seen by the slice's logic from edge *k* onwards. ``fab_clk`` runs at up to
250 MHz and may stop outside the resets. An access then waits until it runs
again.

Addresses and lines
-------------------

A physical address (PA) is 44 bits and a line is 64 bytes, so a line address
is PA[43:6], 38 bits. The fields of a line address are:

=========  =========  ============================================
PA bits    width      use
=========  =========  ============================================
[10:6]     5          slice; constant for the requests of a slice
[12:11]    2          bank
[20:13]    8          set within the bank
[43:21]    23         tag
=========  =========  ============================================

The slice does not check PA[10:6]. It carries the full line address through
and returns it unchanged in every message about that line.

Cores are named by an 8-bit identifier. The processor uses 0 to 127; the
slice stores and returns all eight bits as received. A cluster is four cores
with the same identifier bits [6:2].

Ports
-----

====================  =====  =====  ==========  ==========================================
port                  dir    width  clock       use
====================  =====  =====  ==========  ==========================================
``dir_clk``           in     1                  directory clock, 900 MHz
``fab_clk``           in     1                  fabric clock, up to 250 MHz, asynchronous
``dir_rst_n``         in     1      async       directory reset, active low
``fab_rst_n``         in     1      async       fabric reset, active low
``scan_en``           in     1                  scan shift enable, 0 in functional use
``scan_in[33:0]``     in     34                 scan chain inputs
``scan_out[33:0]``    out    34                 scan chain outputs
``req_valid``         in     1      dir_clk     request link valid
``req_data[79:0]``    in     80     dir_clk     request
``req_credit``        out    1      dir_clk     one request credit returned per cycle high
``msg_valid``         out    1      dir_clk     message link valid
``msg_data[79:0]``    out    80     dir_clk     message
``msg_credit``        in     1      dir_clk     one message credit returned per cycle high
``ack_valid``         in     1      dir_clk     ack link valid
``ack_data[23:0]``    in     24     dir_clk     ack
``hdl_cmd_valid``     in     1      dir_clk     handler command valid
``hdl_cmd_data``      in     64     dir_clk     handler command
``hdl_cmd_ready``     out    1      dir_clk     handler command ready
``hdl_evt_valid``     out    1      dir_clk     handler event valid
``hdl_evt_data``      out    64     dir_clk     handler event (trap record beat)
``hdl_evt_ready``     in     1      dir_clk     handler event ready
``ahb_*``             both          fab_clk     AHB-Lite slave, see `Registers`_
====================  =====  =====  ==========  ==========================================

Request link
------------

A request is one beat with ``req_valid`` high. The sender holds one credit per
free entry of the slice's ingress buffer and may send only with a credit in
hand. The slice has 8 credits. After ``dir_rst_n`` the sender's count is 0 and
the slice returns all 8, one per cycle on ``req_credit``, once the directory
is cleared (see `Reset`_). A credit is returned when its request leaves the
ingress buffer for a bank.

``req_data``:

========  ======  ===================================================
bits      field   meaning
========  ======  ===================================================
[2:0]     type    0 GetS, 1 GetM, 2 PutS, 3 PutM; 4 to 7 reserved
[10:3]    src     requesting core
[18:11]   txn     requester's transaction tag, returned in the reply
[56:19]   line    PA[43:6]
[79:57]   --      reserved, ignored
========  ======  ===================================================

GetS asks for a readable copy, GetM for a writable one (also as an upgrade
from S). PutS and PutM tell the directory that the core has dropped the line
(PutM after writing its data back to memory, which is outside this block).
A request with a reserved type is answered with Nack and changes nothing.

Message link
------------

A message is one beat with ``msg_valid`` high. The slice holds 8 credits for
the receiver's buffer, sends only with a credit in hand, and gets one back for
each cycle with ``msg_credit`` high. Its count is reset to 8 by ``dir_rst_n``,
so the receiver must discard its buffer on the same reset.

``msg_data``:

========  ======  ===================================================
bits      field   meaning
========  ======  ===================================================
[2:0]     type    0 GrantS, 1 GrantM, 2 Inv, 3 Nack, 4 PutAck
[10:3]    dst     core that receives the message
[18:11]   txn     the request's txn; for Inv, zero
[56:19]   line    PA[43:6]
[64:57]   token   Inv only: the ack token; zero otherwise
[79:65]   --      zero
========  ======  ===================================================

=========  ===========================================================
message    meaning
=========  ===========================================================
GrantS     the requester may read the line
GrantM     the requester may read and write the line, and holds it alone
Inv        the core must drop the line and answer with an ack carrying token
Nack       the request was not performed; the requester retries later
PutAck     the Put was performed, or was stale and changed nothing
=========  ===========================================================

Every request gets exactly one reply addressed to its src with its txn:
GrantS, GrantM or Nack for a Get, PutAck or Nack for a Put. The reply may be
delayed by invalidations or by the handler. A core sends no new request for a
line while it waits for a reply about that line, and no request for a line
after a PutS or PutM to it until that Put has its PutAck (this keeps a late,
retried Put from removing a newer copy).

Ack link
--------

A core answers each Inv with one ack. There is no flow control; the slice
accepts one ack every cycle.

========  ======  ===================================================
bits      field   meaning
========  ======  ===================================================
[7:0]     token   the token of the Inv being answered
[15:8]    src     the acknowledging core (recorded, not checked)
[23:16]   --      reserved, ignored
========  ======  ===================================================

An ack whose token names no waiting write is ignored. The top counts in
``ACK_ERRORS`` the acks whose token is out of range (16 or more); it cannot
see which of the 16 pending-write entries are waiting, so an ack that names
an idle entry in range is ignored without being counted.

Handler port
------------

Software keeps the sharers of lines that overflow the four pointers. The
handler port carries trap records out and commands in. Both directions are
valid/ready: a beat moves in a cycle where valid and ready are both high.
Valid does not wait for ready, and data is held while valid is high and
ready low.

Trap records (``hdl_evt_*``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A trap record is 128 bits sent as two beats, bits [63:0] first. The engine
keeps up to 128 records in a first-in first-out queue and sends them in the
order in which it takes them from the banks (see `Order`_).

==========  =======  ==========================================================
bits        field    meaning
==========  =======  ==========================================================
[63:0]      entry    the directory entry as read (see `Directory entry`_)
[66:64]     kind     see below
[74:67]     src      requester
[82:75]     txn      requester's txn
[115:83]    addr     PA[43:11] of the request (parity: of the request that found it)
[118:116]   way      way of the entry in its set
[123:119]   lock     lock index, named by the handler's commands; zero for kind 2
[127:124]   --       zero
==========  =======  ==========================================================

=====  ====================  ============================================================  ===========  ====================
kind   name                  cause                                                         locks        request
=====  ====================  ============================================================  ===========  ====================
0      read overflow         GetS to an S line with four other sharers, or to an O line    line         waits for the unlock
1      write owned           GetM to an O line                                             line         waits for the unlock
2      put owned             PutS or PutM to an O line                                     nothing      PutAck at once
3      victim owned          a miss chose a victim in O; addr and entry are the victim's   victim line  Nack at once
4      parity                a lookup found a parity error in the set                      set          Nack at once
=====  ====================  ============================================================  ===========  ====================

Kinds 0, 1, 3 and 4 hold a lock index from the trap until the handler's
unlock. For kind 3 the addr field holds the victim's PA[43:11], built from
the entry's tag and the set.

A put owned record (kind 2) is a report. The directory has already answered
the Put with PutAck and left the O entry as it was, so the handler only
removes src from its own list of the line's sharers and sends no command. The
record holds no lock index. Its lock field is zero, which is also a valid
index of bank 0, so the handler must never use it in a command. The entry
field holds the O entry as read, with its lock bit clear.

Handler commands (``hdl_cmd_*``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ===========================================================
bits        field
==========  ===========================================================
[2:0]       opcode: 0 invalidate, 1 unlock, 2 write tag, 3 to 7 reserved
[7:3]       lock index
==========  ===========================================================

Invalidate ([15:8] core) sends Inv for the locked line to that core. It uses
a pending write of the handler's own share (see the table shares under
`Transactions`_). While none is free the
command waits at the head of the command buffers, and ``hdl_cmd_ready`` falls
once the top's two-entry port buffer and the engine's two-entry buffer are
full.

Unlock writes the locked entry and releases it. The handler takes the lock
index from a record of kind 0, 1, 3 or 4.

==========  ===========================================================
bits        field
==========  ===========================================================
[9:8]       reply to the waiting request: 0 Nack, 1 GrantS, 2 GrantM, 3 reserved, sent as Nack
[12:10]     state of the new entry
[44:13]     pointers of the new entry, pointer 0 in [20:13]
[47:45]     count of the new entry
[48]        spare bit of the new entry
==========  ===========================================================

Only a read overflow or write owned lock (kind 0 or 1) has a request
waiting, and its unlock sends that request exactly one reply, as the reply
field gives. The unlock of a victim owned or parity lock sends no message,
whatever the reply field holds. Note that an unlock sent in answer to a put
owned report acts on whichever trap holds index 0 of bank 0.

The tag of the new entry is the lock's tag. The unlock waits at the head of
the command buffers until every invalidate issued for the same lock index has
been acknowledged, and ``hdl_cmd_ready`` falls once the buffers are full, so
a grant never overtakes the invalidations that it depends on. It is also held until the lock's own record has left the trap
queue, which matters only to a handler that sends commands ahead of reading.
The unlock frees the lock index. For a parity trap it also releases the set.

Write tag ([30:8] tag) replaces the lock's tag, so that the handler can
repair a line whose tag was hit by the parity error. A command with a
reserved opcode, or one that names a free lock index, is accepted and does
nothing.

The handler must not write state I with a nonzero count, nor state S or M with
a count of 0, nor a reserved state.

Directory entry
---------------

The directory holds 8,192 entries: 4 banks, 256 sets, 8 ways.

========  ========  ===========================================================
bits      field     meaning
========  ========  ===========================================================
[22:0]    tag       PA[43:21]
[25:23]   state     0 I, 1 S, 2 M, 3 O (overflow, software holds the list); 4 to 7 reserved, read as I
[57:26]   pointers  four 8-bit core identifiers, pointer 0 in [33:26]
[60:58]   count     number of valid pointers, 0 to 4, packed from pointer 0
[61]      lock      the line is locked
[62]      parity    even parity over the 64 bits
[63]      spare     0 in ``base``; the format bit in ``coarse`` (see `Coarse revision`_)
========  ========  ===========================================================

In state M, pointer 0 is the owner and the count is 1. In state O the pointers
and count are kept as they were when the line overflowed.

Transactions
------------

A request is decided against its line's entry. A way matches when its state
is S, M or O and its tag equals the request's tag. A line is locked if its
entry's lock bit is set, or its set is locked by a parity trap.

Outcomes, in order of precedence:

1. Set locked by a parity trap, or the matching way locked: Nack, no change.
2. Reserved type: Nack, no change.
3. A parity error in any of the set's eight entries: parity trap (below).
4. The cases in the tables below. Where the case needs an engine table entry
   and its bank holds no credit for one, the reply is Nack and nothing
   changes.

Get requests (a *sharer* is a core listed in the pointers):

=======================  ======================================  ==========================================
entry                    GetS                                    GetM
=======================  ======================================  ==========================================
miss, free way           new entry S, src; GrantS                new entry M, src; GrantM
miss, no free way        victim (below); Nack                    victim (below); Nack
S, src a sharer          GrantS                                  src the only sharer: M, src; GrantM.
                                                                 Otherwise pending write
S, src not a sharer      count < 4: insert src; GrantS.          pending write
                         count = 4: read overflow trap
M, src the owner         GrantM, no change                       GrantM, no change
M, another owner         pending write                           pending write
O                        read overflow trap                      write owned trap
=======================  ======================================  ==========================================

Put requests (PutS and PutM behave alike):

=======================  ===============================================
entry                    PutS, PutM
=======================  ===============================================
S or M, src listed       remove src, packing the rest; count 0 gives I; PutAck
miss, or src not listed  PutAck, no change (stale Put)
O                        PutAck, no change, and a put owned record
=======================  ===============================================

A new entry takes the lowest-numbered free way. Each set has a 7-bit
pseudo-LRU tree over its ways, which is touched, at the decision, on every hit
that does not get Nack and on every new entry. Completion and unlock writes do
not touch it. Bit 0 is the root, bits 1 and 2 choose within ways 0 to 3 and
4 to 7, and bits 3 to 6 within the pairs (0, 1) to (6, 7). A bit of 0 points
at the lower-numbered side. A touch of a way points every bit on its path
away from it. For example, after ways 0 to 7 are filled in order, every bit is
0 and the victim is way 0, and touching ways 4, 7 and 1 then makes it way 5.

Pending write. The line is locked and a pending-write entry is taken. Inv goes
to every sharer other than src, each with the entry's token. When all acks
are in, the requester gets GrantM (GetM) or GrantS (GetS, whose old owner was
invalidated), the entry becomes M or S with src as pointer 0 and count 1, and
the line unlocks.

Victim. With no free way in the set, a pseudo-LRU victim is chosen among the
unlocked ways: it follows the bits from the root, but turns to the other side
of a bit whose side holds no unlocked way. If all eight are locked the miss only gets Nack. A victim in S
or M is locked and invalidated through a pending-write entry with no grant,
after which its way is written as an all-zero entry (I). A victim in O takes a victim owned trap. In both
cases the miss gets Nack, and its retry finds the freed way.

Traps. The line is locked, a lock index is taken and a record is queued for
the handler. A read overflow or write owned request waits for the handler's
unlock, whose reply field answers it. The handler may use invalidate commands
before unlocking. A victim owned or parity trap Nacks the request at once.

Put to an O line. The Put is answered with PutAck at once, the entry keeps
its state, pointers and count, and a put owned record is queued. No lock is
taken, so the line stays open to the next request. A Put to a locked O line
gets Nack like any request to a locked line. For example, core 9 holds an O
line whose software list is {4, 9, 12, 20, 33}. Core 9's PutS gets PutAck and
queues a put owned record with src 9. If core 9 then sends GetS, it takes a
read overflow trap behind that record, so the handler first removes 9 and
then adds it back with the read overflow.

Parity trap. A lookup that finds an entry with bad parity locks the whole
set, queues a parity record with that entry as read (the lowest failing way)
and answers Nack. The entry is not rewritten until the handler's unlock,
except by work that already held the way: the completion of a pending write
that was running on it, or the unlock of a trap that had locked it. The
engine holds the parity record while either holds the way, so the record
never reaches the handler ahead of that work. A record held for a pending
write carries the entry as the completion wrote it. A record held for a trap
lock leaves once the handler's unlock of that lock has been performed, and
carries the entry as read. When a completion reached the bank before the
record reached the engine, the record also carries the entry as read. In
every case the parity unlock rewrites the way only if the way still fails
parity. A way that a completion or an unlock has rewritten keeps its entry,
and the parity unlock only releases the set. A second parity error injected
on that completion's or unlock's own write-back defeats this, since the way
then fails parity again.

For example, a read overflow on line X of bank 0 holds lock index 0, and the
write-back that locked X carried inverted parity. A lookup of another line
of the set then takes a parity trap on X's way with lock index 1. Its record
waits in the engine until the handler's unlock of index 0 has been
performed, so the handler cannot release the set and clear X's lock while
the read overflow still waits. The hold cannot deadlock. The trap's own
record was queued when its lock was taken, so it is ahead of the held
record, and its unlock waits only for the acks of its own invalidations. The
handler must therefore be able to unlock a lock without first reading a
later record. While a parity record is held, the later records of its bank
wait behind it and that bank's replies can be delayed, while the other banks
go on.

Table shares. Each bank holds credits for its share of the engine's tables,
and the handler's invalidations have pending-write entries of their own.
Bank *b* holds lock indexes 8\ *b* to 8\ *b*\ +7 and tokens 3\ *b* to
3\ *b*\ +2, and the handler's invalidations use tokens 12 to 15.

==================  ========  ==========  ===================  ==========================================
table               entries   per bank    taken by             returned when
==================  ========  ==========  ===================  ==========================================
pending writes      16        3           pending write,       its completion is performed, after its last
                                          victim invalidation  ack, once its grant and entry write can be
                                                               sent; a stalled message link delays it
lock indexes        32        8           kinds 0, 1, 3, 4     the handler's unlock is performed
trap records        128       32          kinds 0 to 4         its second beat leaves the trap queue
==================  ========  ==========  ===================  ==========================================

The handler's invalidations have the other 4 of the 16 pending-write entries
(``PW_ENTRIES``), so at most 4 handler Invs wait for acks at a time and a
fifth invalidate waits at the head of the command buffers until an ack
frees an entry. A case that needs an entry of a table for which its bank
holds no credit is answered with Nack and changes nothing. A locking trap
needs a lock credit and a record credit, a Put to an O line a record credit
only.

A record's credit goes back to its bank when its second beat is read out of
the trap queue into the engine's event register, which can be before the
handler takes that beat. The engine and the handler port hold at most two
beats past the queue, which is one record. So with ``hdl_evt_ready`` held low
and the queue empty at the start, one bank can have 33 records accepted (32
in the queue and one in the port), for example 33 Puts to O lines, and its
next trap or Put to an O line gets Nack for want of a record credit. The credit reaches the bank a few cycles after the
read, so a test should count on it only once the handler has taken the
record's second beat and 8 more cycles have passed.

Order
-----

* Messages about one line leave on the message link in the order in which
  the directory decided them.
* Requests to one bank are looked up in the order in which they arrived.
  Requests to different banks are independent, and the order between their
  replies is free.
* A pending write's Invs leave in pointer order. Acks may arrive in any order.
* Trap records of one bank leave in the order in which the bank decided
  them. Between banks the order is free. Every record of a line comes from
  the bank that holds the line, so a put owned record always reaches the
  handler before any record of the same line that the bank decided later,
  such as the read overflow of the core that had just put the line.
* The handler must take each put owned record into its list before it acts
  on any later record of the same line. An Inv that the handler sends to a
  core that has already put the line is acknowledged like any other, so a
  report still in the queue does no harm.
* Handler commands take effect in the order given.

Latency and throughput
----------------------

A GetS or GetM that needs no invalidation, to a bank with nothing queued,
gives its GrantS or GrantM on ``msg_data`` exactly 9 cycles after the request
is on ``req_data`` (request on the link in cycle 0, grant in cycle 9). Requests
spread evenly over the four banks, each with at most one message, are
accepted at one a cycle for as long as the message link returns its credits.
The engine's messages (Invs, and the replies of completions and unlocks)
leave at most four in any five cycles in ``base``, and in ``coarse`` one a
cycle while the message link returns its credits.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:2]``; the rest of the address is the
fabric's. Only 32-bit accesses are supported. A transfer with ``ahb_hsize``
other than 2 gets an ERROR response. Reads of unlisted addresses return 0 and
writes to them are ignored. Accesses wait (``ahb_hreadyout`` low) for a round
trip through the synchronizers into ``dir_clk``, 3 or 4 ``fab_clk`` cycles.

=========  ============  ====  =====================================================
offset     name          type  content
=========  ============  ====  =====================================================
0x000      ID            RO    0x1D1D_0001 (revision 1, base); 0x1D1D_0002 in ``coarse``
0x004      STATUS        RO    [0] clear done, [1] ack error seen (sticky)
0x008      ERR_INJECT    RW    [0] arm, [2:1] bank, [31:3] ignored and read 0; arm clears
                               itself when that bank's next write-back has been written
                               with inverted parity
0x00C      ERR_LOG       RO    [7:0] set, [10:8] way, [12:11] bank, [31:16] parity traps
0x010      REQUESTS      RO    requests accepted, wraps
0x014      GRANTS        RO    GrantS and GrantM sent, wraps
0x018      NACKS         RO    Nacks sent, wraps
0x01C      TRAPS         RO    trap records sent to the handler, wraps
0x020      ACK_ERRORS    RO    acks whose token was 16 or more, wraps
0x100      REGION[16]    --    reserved in ``base`` and read 0; the region table in
                               ``coarse`` (see `Coarse revision`_)
=========  ============  ====  =====================================================

Counters and the status and log registers are cleared by ``dir_rst_n``.
ERR_LOG is written from each parity record sent to the handler.

A bank's next write-back is its next write of an entry that a request, a
completion or an unlock changes. A decision that changes nothing writes
nothing. The next lookup of the set finds the injected error.

An event is in its counter two ``dir_clk`` cycles after it is on its port (a
request on ``req_data``, a Grant or Nack on ``msg_data``, a record's second
beat taken on ``hdl_evt_data``), and an ack error three cycles after its ack.
A read returns the counts as they stand when the access reaches ``dir_clk``.

Reset
-----

Both resets are asserted asynchronously and released through two-flop
synchronizers in their own clock domain.

``dir_rst_n`` clears every table of the directory, the ingress buffer, the
merge and the engine, and with them every pseudo-LRU tree and every set lock
of a parity trap. After its release each bank writes every entry of its
SRAMs to zero, which takes 256 cycles. Until all four banks are clear, no
request credit is returned and ``hdl_cmd_ready`` is low; then the 8 request
credits are returned one per cycle. The first credit comes 267 cycles after
the release (11 for the synchronizer and reset registers, 256 for the
clear). Messages, acks and handler events in
flight are discarded: the link partners reset their credit counters with the
same reset, and the processor must discard this slice's outstanding Inv and
acks and the lines that its cores hold from it, since a stale ack from before
the reset could otherwise complete a new pending write.

The handler must treat the assertion of ``dir_rst_n`` as a reset of its own
state. It drops a record of which it has taken only the low beat, so that
the next beat it takes is the low beat of a new record. It drops every
command that the port has not accepted, since a lock index that it names may
be taken by a new trap. It also drops its sharer lists, because the clear
leaves every entry in I.

``fab_rst_n`` resets the AHB-Lite slave. Either reset, synchronized into the
other domain, also clears both sides of the register handshake, so that no
access is repeated or lost. An access under way when ``fab_rst_n`` is
asserted is performed once or not at all. While ``dir_rst_n`` is asserted or
synchronizing, the slave answers every access with ERROR. An access whose
answer arrives at the ``fab_clk`` edge at which ``dir_rst_n`` is asserted ends
either with ERROR or with OKAY and, for a read, the register's value. While ``fab_rst_n``
is asserted the slave drives ``ahb_hreadyout`` high and ignores its inputs.

``req_credit``, ``msg_valid``, ``hdl_cmd_ready`` and ``hdl_evt_valid`` fall as
soon as ``dir_rst_n`` is asserted, without waiting for a clock edge. After
``dir_rst_n`` alone, an AHB-Lite access whose address phase is sampled at the
first or second ``fab_clk`` edge after the release still gets ERROR, while the
release synchronizes. One sampled at the third edge or later is performed. After ``fab_rst_n`` is released, ``ahb_hreadyout`` stays
low for two ``fab_clk`` edges, so an access started in the first cycle waits
and then completes. When both resets are released together, the first access
waits and succeeds.

Minimum lengths: each reset must be held low for at least 8 ``fab_clk`` cycles
(32 ns), which covers both synchronizers in both domains. The first access
after a reset may come in the first cycle after its release.

Scan
----

``scan_en`` high in the shift mode shifts the 34 chains from ``scan_in`` to
``scan_out``, with both clocks at 100 MHz. Chains 0 to 29 are in the
partitions (six per bank in bank order, then six in the engine), 30 to 32 are
the top's ``dir_clk`` registers and 33 its ``fab_clk`` registers. Each chain
holds at most 800 flops and inverts at each SDFH flop. In functional use
``scan_en`` must be 0 and ``scan_in`` is ignored.

Coarse revision
---------------

The final drop (revision ``coarse``) adds a coarse-vector fallback for
lines that many cores read. In a region of memory marked coarse, a GetS that
finds the four pointers full rewrites them as a 32-bit cluster vector instead
of trapping. Everything in the sections above holds in ``coarse`` unless this
section changes it. The ports and their widths are the same.

Coarse entries
~~~~~~~~~~~~~~

Entry bit 63 is the format bit: 0 for pointer format, 1 for coarse format. A
coarse entry is always in state S. Its pointer field holds the cluster
vector, in which bit *c* (entry bit 26 + *c*) set means that cores 4\ *c* to
4\ *c*\ +3 may hold the line. Its count field holds 4 and is not used. Tag,
lock and parity have their usual meaning, and parity covers all 64 bits. The
cluster of core *n* is *n*\ [6:2], and the coarse revision assumes core
identifiers 0 to 127.

Every rule below depends on the entry's format bit, never on whether the
request's region is coarse. The only rule that looks at the region is the
conversion of a full pointer entry.

Requests on coarse entries
~~~~~~~~~~~~~~~~~~~~~~~~~~

The precedence of `Transactions`_ is unchanged: a locked set or line gives
Nack, a reserved type gives Nack, and a parity error in the set gives a
parity trap before any of the cases here. A coarse entry that is not locked
is decided as follows:

=========  ===================================================================
request    outcome on a coarse entry
=========  ===================================================================
GetS       set the requester's cluster bit (no write if it is already set);
           GrantS
GetM       pending write by multicast (below); at the last ack the entry
           becomes M in pointer format with src as pointer 0 and count 1, and
           the requester gets GrantM
PutS,      PutAck, no change. The cluster stays marked, because another core
PutM       of it may still hold the line.
=========  ===================================================================

A GetM always takes a pending write, also when only the requester's own
cluster is marked, and it needs a pending-write credit like any other. A GetS
or Put to a coarse entry needs no engine table. A coarse entry never takes a
trap except a parity trap, so a Put to it never queues a put owned record.

Conversion. A GetS to an unlocked S entry in pointer format with count 4,
from a core that none of the pointers names, is decided by the region bit
that the request took when it entered the slice (below):

=============  ================================================================
region         outcome
=============  ================================================================
coarse         the entry becomes coarse: the vector marks the clusters of the
               four pointers and of the requester, the format bit is set, the
               count stays 4; GrantS. No lock, no record, no engine table.
not coarse     read overflow trap, as in ``base``
=============  ================================================================

For example, pointers {4, 5, 36, 70} and a GetS from core 100 give the vector
with bits 1, 9, 17 and 25 set, which is 0x0202_0202.

Every other case is decided as in ``base`` in every region. In particular a
GetS to an O line takes a read overflow trap even in a coarse region, because
the stale pointers of an O entry do not name its sharers.

Victim. A coarse victim is invalidated by multicast through a pending-write
entry with no grant, and its way then becomes I, as for a victim in S.

Cluster bits are cleared only by the completion of a GetM (the entry then
leaves coarse format) or of a victim invalidation (the way becomes I).

Multicast invalidation
~~~~~~~~~~~~~~~~~~~~~~

A pending write on a coarse entry sends Inv to every core of each marked
cluster, except the requester of a GetM. The Invs leave in ascending cluster
order and, within a cluster, in ascending core order, with the entry's token.
Each core answers with one ack whether or not it holds the line, and the
write completes when all of them are in:

=================  ===========================================  =============
pending write      acks (*k* clusters marked)                   at most
=================  ===========================================  =============
GetM               4\ *k*, less 1 if the requester's cluster    127
                   is marked
victim             4\ *k*                                       128
=================  ===========================================  =============

For example, with clusters 1 and 9 marked, core 5's GetM sends Inv to cores
4, 6, 7, 36, 37, 38 and 39 in that order and waits for 7 acks, and an eviction
of the same entry sends 8 Invs, cores 4 to 7 and 36 to 39. Because every
core of a marked cluster gets an Inv, a core must answer an Inv in I, in IS
and in IM as well. The rule of `Order`_ that Invs leave in pointer order
applies to pointer entries.

Region table
~~~~~~~~~~~~

The region table has 16 entries, one register each. A request is in a
coarse region when any entry with its coarse bit set matches the request's
tag, PA[43:21]. Entry *n* matches when PA[43:21] and its base are equal in
every bit from bit *size* of the tag upwards, so the region covers
2\ :sup:`size` x 2 MiB from the base with its low *size* bits ignored.
Entries may overlap, and a match of any of them is enough. An entry with
its coarse bit clear never matches.

===============  =======  ====  ==============================================  ======
offset           name     type  content                                         reset
===============  =======  ====  ==============================================  ======
0x100 + 4\ *n*   REGION   RW    [22:0] base, PA[43:21] of the region;           0
(*n* = 0 to 15)                 [27:23] size, 0 to 23, where 24 to 31 act as
                                23 and match every address; [30:28] read 0;
                                [31] coarse
===============  =======  ====  ==============================================  ======

For example, REGION[3] = 0x8200_0040 marks 32 MiB from PA 0x0_0800_0000 as
coarse (base 0x40, size 4). A read returns the base, size and coarse bit as
written, so a write of 0xFFFF_FFFF reads back as 0x8FFF_FFFF.

A request takes its region bit once, in the cycle after it is written into
the ingress buffer, and keeps it until it is decided, so a request that is retried after
a Nack is matched again. A region register write is performed in the
``dir_clk`` domain before the AHB-Lite data phase ends. Every request that is
on ``req_data`` after that data phase has ended uses the new value, and a
request sent earlier may use the old or the new one. Either outcome is a
correct one, since the region bit only chooses between a conversion and a
trap. Clearing a region's coarse bit does not change entries that are
already coarse. They stay coarse until a GetM or an eviction ends them.

Trap records and handler commands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Coarse entries take no lock index except for a parity trap. The rules of
`Handler port`_ hold, with these additions:

=============================  ================================================
case                           rule
=============================  ================================================
parity record of a coarse      the entry field holds the entry as read, with
entry                          bit 63 set and the vector in bits [57:26]
unlock of a parity lock on a   the handler restores the entry as the record
coarse entry                   gives it: state S, pointers [44:13] the vector,
                               count 4, spare [48] set
unlock of a read overflow      may write a coarse entry (state S, spare set,
                               count 4) in place of O when the vector marks
                               the cluster of the requester and of every core
                               on the handler's list. The handler then drops
                               its list for the line.
any other unlock               spare must be 0
=============================  ================================================

The handler must not write the spare bit with a state other than S or with
an empty vector. A read overflow record of an O line in a coarse region is
the same record as in ``base``.

Resets of the region table
~~~~~~~~~~~~~~~~~~~~~~~~~~

``dir_rst_n`` resets every region register to 0, so after the reset no
region is coarse until software writes the table, and the SRAM clear leaves
every entry in pointer format. A region write during ``dir_rst_n`` gets ERROR
like every access at that time. ``fab_rst_n`` alone leaves the table as it
is. The minimum lengths of `Reset`_ are unchanged.
