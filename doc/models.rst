Protocol models
===============

Two Murphi models check the directory ahead of its RTL. The message model
follows the messages between the slice, the cores and the handler, with one
atomic step for each decision. The pipeline model follows one bank cycle by
cycle, with its stages, write buffer, bypasses and engine credits. Both are
at the smallest size at which requests collide. The final drop has a
message model and a pipeline model of its own (see `Coarse revision`_).

``make model`` runs ``make -C model/murphi``. Each model is turned into C by
rumur, compiled with ``cc -O2 -mcx16`` and run on four threads. A correct
model must report no error and reach every scenario that it lists under
``cover``. The Makefile then builds broken variants by changing one constant
and checks that each one fails with the error it was written to show. A run
that takes more than five minutes fails. The run is not part of CI.

Message model
-------------

``model/murphi/messages.m`` contains three cores, the directory entry of one
set, the engine's pending-write, lock and trap tables, the bank's command
queue, and the handler. Two lines map to the same set, which has one way, so
a miss on one line takes the way from the other. Line 0 is shared by all
three cores. Line 1 is used by one core at a time, because its only job is
to make victims and to share a set with line 0. With two fully shared lines
the search passed 58 million states in 15 minutes without finishing.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Model
     - Design
   * - cores
     - 3
     - 128
   * - ways of the set
     - 1
     - 8
   * - pointers per entry
     - 2
     - 4
   * - pending writes
     - 1 for the bank, 1 for the handler
     - the shares of the interface specification (Transactions, table
       shares)
   * - lock indexes
     - 2
     - 8 per bank
   * - trap records
     - 2
     - 32 per bank

With two pointers the third core's read overflows to the handler. Two lock
indexes allow a parity trap on a way that another trap holds. Records and
lock indexes are counted apart, because a put owned report takes a record and
no lock. Two records are the fewest at which a report can wait ahead of a
later trap of its line, and at which the records run out while a lock index
is free.

A request is decided against the entry in one step, with the outcomes and
precedence of the interface specification (Transactions). The engine sends
one Inv per step, so other messages can come between a decision and its Inv.
Acks complete a pending write, whose grant and entry write follow from the
last ack. Entry writes from the engine pass through the command queue to the
bank in order, and the bank applies them to a parity-locked set as well.

Requests and acks travel in any order. Messages from the slice to one core
about one line arrive in the order in which they left the message link, and
the model needs no more than that from the fabric. Because the engine sends
a pending write's Inv after the decision, a Nack that the bank decides later
for the locked line can leave before that Inv. The model allows this, and no
error follows from it.

A core holds each line in I, S or M, or waits in IS, IM or SM (an upgrade
from S) for a grant, or in PUT for the PutAck of its PutS or PutM. The core
drops its copy when it sends the Put, and PutM writes the data back first. A
Nacked request is sent again unchanged. An Inv is acknowledged in S, M, SM
(the core continues as IM) and PUT. Every M holder writes the line once, as
soon as its GrantM arrives, by stepping a one-bit version, and it writes the
version back to memory on a Put or an Inv.

The handler keeps its own list of the sharers of every O line, reads trap
records in order and may act at any time. Its rules are these:

* Read overflow: the software list is the entry's pointers (or, for an O
  line, its own list) plus the requester. The unlock writes S when the list
  fits the pointers and O otherwise, and replies GrantS.
* Write owned: the handler invalidates every listed core but the requester,
  then writes M with the requester and replies GrantM.
* Put owned: the directory has already answered PutAck and left the O
  entry as it was. The handler takes src off its own list when it reads the
  record, and sends no command.
* Victim owned: the handler invalidates every listed core, then writes I.
* Parity: the handler writes back the state and pointers of the record (for
  O, with its own list unchanged), and neither invalidates from the record
  nor changes its list, since the record may be older than the entry.

A parity error can appear in the entry at any time. It only breaks the
entry's parity, so the record is right at the moment that it is read.

The model checks these properties:

* Single writer, multiple readers: no core holds M while another holds S or
  M, or waits in SM with its S copy.
* Data: every copy in S, M or SM holds the latest version.
* Every core that holds the line (S, M or SM) is in the entry's pointers or
  in the handler's list. While a change is on its way the core may instead
  be in a command queued for the bank, in the list of a trap that the
  handler is working on, or in an invalidation that has not been
  acknowledged.
* No message arrives that its receiver does not expect. A core fails on a
  grant, Nack or PutAck that it is not waiting for, and on an Inv in I, IS
  or IM. The engine fails on an ack whose token names no waiting write, or
  that comes from a core that was not invalidated.
* Every request is answered: from every reached state, a state can be
  reached in which every core is in I, S or M and no line or set is locked
  (a rumur liveness property, with the handler acting when it can).

The model leaves out resets, so it does not check the stale ack after
``dir_rst_n`` (design review, row E), which the interface specification
(Reset) leaves to the processor. In the states it reaches, no ack ever
names a write that is not waiting, so ``ACK_ERRORS`` must stay 0 in
reset-free runs. It also leaves out the bank pipeline, the pseudo-LRU
choice, pointer order (sharers are a set), the message link's credits (a
core always takes a message), reserved request types, the write tag
command, parity errors that change a field, and the coarse revision. The
handler never invalidates on a read overflow or put owned trap, although
software may.

Pipeline model
--------------

``model/murphi/pipeline.m`` is one bank, one rule firing per ``dir_clk``
cycle. The inputs of a cycle are a request from the switch, the last ack of
one engine entry, and a pending-write record from the other bank. One set is
tracked, in one SRAM word. Requests to other sets also pass through and
write back, but only take their place in the stages and in the write buffer.

A request or command that enters L in cycle *k* moves as follows:

=========  =====================================================
cycle      register
=========  =====================================================
*k*        L, request or command and SRAM address
*k* + 1    S, the SRAM reads the address sampled at the end of L
*k* + 2    R, SRAM data or bypass data
*k* + 3    U, update result
*k* + 4    M, output register and write-back
*k* + 5    write buffer
=========  =====================================================

In a cycle in which L holds nothing, the oldest write-buffer entry moves
into the drain register at the start of the cycle, and its SRAM write lands
at the end of it. The choice is made from the buffer as it was in the cycle
before, so an entry drains one cycle after it enters the buffer at the
earliest. R takes the newest copy of the set from, in order, the U result,
the M result, the write buffer from youngest to oldest, the drain register
and the SRAM. U takes its input from the U result instead of R when the
U result is of the same set. Engine commands enter L before requests. While
the write buffer is full, neither a request nor a command enters L, so that
cycle drains one entry.

An entry is kept as its lag (the number of updates that it misses) and its
lock bit. A lookup either changes nothing, updates the entry, or starts an
invalidating write that needs a pending-write credit and locks the entry.
An update of a locked entry is answered with Nack and changes nothing. The
engine has two pending-write entries, and each bank holds one credit. An
entry is freed in any cycle after its record arrives, which sends an unlock
command to its bank (two-entry queue) and returns the credit one cycle
later. The write buffer has two entries.

The model checks these properties:

* Every lookup and command of the set reads lag 0 at U. A write lost from
  the buffer is found by the next lookup of the set.
* The write buffer never overflows.
* The engine never gets a record without a free entry, and each bank's
  credits plus its entries in use and in flight equal its share.
* An unlock command finds the entry locked.
* The bank can always drain: stages, write buffer, drain register and
  command queue can all become empty (a rumur liveness property).

The model leaves out the parity check and set lock, the pseudo-LRU flops
(read and written in U, with no bypass needed), the output queue and merge,
the lock and trap-record credits (the same credit loop as pending writes),
and more than one waiting request. The set's four SRAM words are one word
here, so in the RTL the bypass rule applies to each SRAM word. The liveness
property is not seen to fail by any pipeline variant. Each variant that
breaks a resource loop fails earlier on a safety check. The message model
shows the same rumur check failing.

Results
-------

These are the runs of ``make model`` on the development machine, which took
about ten minutes in all on a shared machine. The correct models run on four
threads and the variants on one, so that a variant's first error is always
the same. Times are the range over the runs made.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Run
     - States
     - Time
     - Result
   * - ``messages``
     - 5,238,728
     - 256 to 271 s
     - no error, all 11 scenarios reached (about 85 s of search, then the
       liveness proof on one thread)
   * - ``pipeline``
     - 836,010
     - 45 to 54 s
     - no error, all 9 scenarios reached (9 s of search)

The put owned report made the message model grow from 3,816,976 states, since
an O line now keeps its entry while the handler's list shrinks, even to
nothing. The run stays under the five-minute limit with little to spare. If
it must be cut, the first thing to drop is the second record (the report
ahead of a trap of its line needs it), and the model would then no longer
check the order of records.

Every variant fails as intended:

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Variant
     - Change
     - First error
   * - ``messages_no_put_ack``
     - no PutAck
     - GrantM in an unexpected core state, 4,646 states
   * - ``messages_no_parity_hold``
     - parity record never held
     - Inv to a core that holds no copy, 298,587 states
   * - ``messages_hold_writes_only``
     - held for pending writes only
     - single writer violated, 1,022,894 states
   * - ``messages_patch_record``
     - the draft's patched record
     - holder missing from the pointers and the handler's list, 440,656
       states (the restored entry drops the core that the completion
       granted)
   * - ``messages_hold_by_record``
     - hold decided from the record
     - liveness violated, 231,716 states (two cores, one lock index)
   * - ``messages_reports_out_of_order``
     - the handler may take any queued record, not only the oldest, and
       cores ack an Inv in any state
     - holder missing from the pointers and the handler's list, 567,388
       states
   * - ``pipeline_no_bypass_u``
     - no bypass from U into R
     - stale read, request spacing 2
   * - ``pipeline_no_bypass_m``
     - no bypass from M into R
     - stale read, spacing 3
   * - ``pipeline_no_bypass_buffer``
     - no bypass from the write buffer
     - stale read, spacing 4
   * - ``pipeline_no_bypass_drain``
     - no bypass from the drain register
     - stale read, spacing 5 with L empty in the next cycle
   * - ``pipeline_no_feedback_u``
     - no U feedback
     - stale read, spacing 1
   * - ``pipeline_commands_ignore_full``
     - commands enter L into a full buffer
     - write buffer overflow
   * - ``pipeline_no_credits``
     - banks claim from the engine's registered free count
     - pending-write table over-allocated
   * - ``pipeline_credits_to_bank0``
     - credits return to bank 0
     - credit count differs from the table

Counterexamples
---------------

No PutAck (design review, row A). Core 1 gets M, sends PutM, and with no
reply to wait for sends GetS. The GetS overtakes the PutM, the directory
still lists core 1 as owner and answers GrantM to a read, and the late PutM
then removes a live copy. The interface specification already answers every
Put with PutAck and forbids a new request for the line until it arrives.
``+test=directed`` covers it.

Parity trap on a line with a pending write (row D). Core 0 holds line 1.
Core 1's GetS of line 0 locks line 1 as a victim and sends Inv to core 0.
After a parity error, core 2's lookup traps the set with line 1 still
locked. If the handler gets the record at once, its unlock clears the lock
while the write runs, core 0's PutS (already in flight) is performed, and
the Inv reaches a core without the line. The engine must hold the record.

Hold for pending writes only. A read overflow trap on line 0 holds a lock
index. A parity error is trapped with a second lock index, and the handler
unlocks the parity trap first. That clears line 0's lock while the first
trap still holds it. Core 2's upgrade is granted M, and the first trap's
unlock then grants S to core 1. The hold must also cover a trap lock on the
same way.

Record older than the release. This is the rule as the interface
specification (Transactions, parity trap) drafts it, where the engine holds
the record and sends it with the entry as the completion wrote it. Core 0
holds line 1 in M, and core 2's miss starts its victim write. A parity error
is trapped by core 1's lookup, but the record waits in the bank's output
queue while the last ack arrives and the completion writes I. The engine
receives the record after the completion, so it neither holds nor corrects
it. The handler writes back M with core 0, and core 0's next GetS is
answered GrantM. A rule that keys on the parity bit itself also fails: a
second error after the completion makes the old record look current. So the
bank marks the failing way of a parity-locked set when a command writes it,
and the parity unlock of a marked way only releases the set.

Hold decided from the record. The lock bit in a parity record stays set, so
a hold on it never ends, the set stays locked and every retry gets Nack. The
hold must come from the engine's tables.

Put report taken after a later trap. This is the broken variant
``messages_reports_out_of_order``, in which the handler may take a younger
record first. Line 0 starts in I. Core 1 reads it and sends PutS, which stays
in flight. Core 2 reads it too, and core 0's read overflows. The handler
takes that record and unlocks with O and the list {0, 1, 2}. Core 1's PutS
then reaches the O line, gets PutAck and queues a put owned record. Core 1
sends GetS again, which takes a read overflow trap behind the report. The
broken handler takes the read overflow first, finds core 1 already listed
and answers GrantS. It then takes the report and removes core 1, which holds
S while neither the entry nor the list has it, so a later GetM would leave
core 1's copy alive. The variant lets a core ack an Inv in any state, as the
design's cores do. With the model's strict cores it fails sooner, on a
victim owned trap taken ahead of core 2's report, whose Inv reaches core 2
after its Put. In the correct model the handler takes the report first, so
core 1 is removed and then added back. ``+test=traps`` should send PutS and
then GetS from one core to an O line while the handler is slow, and then a
GetM from another core, which must invalidate the first core.

Bypass sources (row R5). A write-back P and a lookup X of the same set that
enters L *n* cycles after P need these sources:

=================================================  ==============================
spacing *n*                                        P's copy is in
=================================================  ==============================
1                                                  U result, fed back into U
2                                                  U result, bypassed into R
3                                                  M result
4, or later while P waits in the buffer            write buffer
5, with L empty in the next cycle, so P drains     drain register
=================================================  ==============================

The last row is the design review's case. ``+test=same_set`` must run
spacings 1 to 6, with and without a free cycle after the lookup, and with a
younger write-back of another set in the buffer.

Full write buffer. An unlock command that enters L while the buffer is full
takes the only cycle that could drain it, and the next write-back overflows.
``+test=writes`` must send unlocks while other sets' write-backs fill the
buffer.

Credits (row R4). A bank that claims an engine entry from the engine's
registered free count claims one that is already gone. The shortest case
needs only one bank claiming on consecutive cycles, and two banks in one
cycle are the same fault. With credits, a bank claims only from its own
share, so two banks can never take the same last entry. ``+test=full``
covers it.

Rules for the specification
---------------------------

The models needed these rules, and the specification should state each one:

1. The fabric delivers messages from the slice to one core about one line
   in the order in which they leave the message link. Requests and acks need
   no order.
2. A pending write's Inv leaves when the engine sends it. A Nack that the
   bank decides later for the locked line may leave before it.
3. A core drops its copy when it sends PutS or PutM, answers an Inv in every
   state in which it holds a copy or waits for a PutAck, and sends a Nacked
   request again unchanged. Once the write that sent an Inv has completed,
   a Put sent again by that core is stale and gets PutAck.
4. A parity trap needs a lock index and a trap-record credit like any other
   trap. Without them, the request gets Nack, nothing changes, and a later
   lookup finds the error again.
5. The engine holds a parity record while its own tables show a pending
   write or a trap lock on the same set and way.
6. The bank marks the failing way of a parity-locked set when an engine
   command writes it. The parity unlock of a marked way releases the set and
   leaves the entry as it is. This replaces sending the record with the
   entry as the completion wrote it.
7. The handler restores a parity entry from its record without
   invalidating any core or changing its own sharer list.
8. The pipeline timing and bypass order are those of the pipeline model
   above. The bypass takes the newest copy of each SRAM word of the set.
9. While the write buffer is full, neither a request nor an engine command
   enters L. The free cycle drains one entry, and M adds at most one, so the
   buffer needs no room for the requests already in the pipeline.
10. A bank claims an engine entry only against its own credits.
11. A Put to an unlocked O line is answered with PutAck at once, leaves the
    entry as it is and queues a put owned record that takes a record credit
    and no lock index. Without a record credit it gets Nack.
12. The handler takes records in the order in which they leave, and takes a
    put owned record into its list before it acts on any later record.

Coarse revision
---------------

The final drop has two models of its own beside these, so that the ``base``
models stay as they are. ``model/murphi/coarse.m`` is the message model with
the format bit, the region bit and multicast invalidation, and
``model/murphi/pipeline_coarse.m`` is the pipeline model with the mode select
in the update loop. ``make model`` runs both, and their broken variants, after
the ``base`` models.

Message model of the drop
~~~~~~~~~~~~~~~~~~~~~~~~~

The smallest size at which requests collide on a coarse entry has two
clusters and a cluster with two cores, so that one core can put the line
while the other of its cluster still holds it. The model has three cores:
cores 0 and 1 form cluster 0, and core 2 is cluster 1. The cluster map
breaks the symmetry between cores, so cores are a plain range. With one
pointer, a GetS from a second core fills the entry, and the next one
converts it or traps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Model
     - Design
   * - cores, clusters
     - 3, in clusters of 2 and 1
     - 128, in 32 clusters of 4
   * - pointers per entry
     - 1
     - 4
   * - pending writes
     - 1 for the bank, 1 for the handler
     - as in ``base``
   * - lock indexes
     - 1
     - 8 per bank
   * - trap records
     - 2
     - 32 per bank

The region bit comes with each request as a parameter of the lookup, so
every lookup can see either value. This covers a region table that is
rewritten at any time, since the ingress entry keeps whatever value the
request took. The entry has a format bit and a vector of two cluster bits.
The rules are those of the interface specification (Coarse revision): the
conversion, GetS, GetM and Put on a coarse entry, multicast for GetM and for
a coarse victim, and the completions. The handler may end a read overflow
in coarse format, with a vector that covers its list and the requester. A
core answers a multicast Inv in every state. An Inv from a pointer entry to
a core without a copy is still an error.

A multicast in the design always has an Inv to send, because a cluster has
four cores. In the model, cluster 1 has only core 2, so a GetM from core 2
with only cluster 1 marked has nobody to invalidate and is granted at once.

The model checks the properties of the ``base`` message model, with a core
counted as tracked when its cluster is marked in a coarse entry or in a
queued coarse command, and with a coarse entry always in S with at least one
cluster marked. To finish within five minutes it leaves out parity errors,
the parity hold and the second lock index, and line 1 is used by core 2
alone. The ``base`` model checks parity, and a coarse entry traps only for
parity, with a record that the handler writes back unchanged. With line 1
open to every core, one core at a time, the search ended at 13.2 million
states after 255 s on three threads, and the liveness proof did not finish
within the limit.

Pipeline model of the drop
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model adds the format bit to every copy of the entry, a GetS in
a coarse region that converts the entry or marks its cluster, and an unlock
command that writes pointer format, as a completion does. R registers the
format bit of the copy that it captures. U takes the bit from R, or from its
own result when that result is fed back, and the model checks that the bit
used by the select is the format of the entry that U updates. The other
bank's records are left out, because the drop does not change the credit
loop that ``base`` checks. The requester's cluster bit is not modelled. It
is registered in the same way as the format bit, and a stale value could
only come from a cluster bit being cleared, which happens only together
with a change of format or tag.

Results of the drop
~~~~~~~~~~~~~~~~~~~

This is one run of ``make model THREADS=3`` on the development machine,
which took 13 min 22 s for the ``base`` and drop models and all their
variants. In the same run the ``base`` models gave the figures of
`Results`_ again (``messages`` 5,238,728 states in 265 s, ``pipeline``
836,010 states in 44 s), and every ``base`` variant failed as listed there.

.. list-table::
   :header-rows: 1
   :widths: 30 14 10 46

   * - Run
     - States
     - Time
     - Result
   * - ``coarse``
     - 4,532,288
     - 193 s
     - no error, all 9 scenarios reached (79 s of search on three threads,
       then the liveness proof on one)
   * - ``coarse_put_clears``
     - 5,869
     - 0 s
     - fails as intended: a holder in neither the entry nor the handler's
       list
   * - ``coarse_keyed_on_region``
     - 2,434
     - 0 s
     - fails as intended: a holder in neither the entry nor the handler's
       list
   * - ``coarse_owned_converts``
     - 142,128
     - 5 s
     - fails as intended: single writer violated
   * - ``pipeline_coarse``
     - 869,955
     - 31 s
     - no error, all 10 scenarios reached (6 s of search)
   * - ``pipeline_coarse_format_from_r``
     - 4,752
     - 0 s
     - fails as intended: mode select from a stale format bit, at a
       spacing of 1

Counterexamples and tests
~~~~~~~~~~~~~~~~~~~~~~~~~

Each broken variant gives a counterexample, and each becomes a directed test
of the top-level testbench (``+test=NAME``). The design review rows D1 to D5
name them.

Put clears the cluster (``coarse_put_clears``, row D1). Core 0 reads line 0
and sends PutS, which stays in flight. Core 1's GetS in a coarse region finds
the entry full and converts it, with cluster 0 marked. Core 0's PutS then
clears cluster 0, and the entry becomes I while core 1 still holds S. A
later GetM would be granted without invalidating core 1.
``+test=coarse_put`` converts a line with cores 4, 5, 36 and 70 and a GetS
from 100, sends PutS from core 4 and waits for its PutAck, and then sends
GetM from core 40. It must see Inv to core 5 and to every other core of
clusters 1, 9, 17 and 25, and the grant only after all acks.

Rules keyed on the region bit (``coarse_keyed_on_region``, row D2). Core 0
reads line 0, and core 1's GetS converts it. Core 2's GetS carries a clear
region bit, and the broken bank reads the vector as a full pointer entry,
so it traps and the record names core 0 alone. Core 1 holds S and is in
neither the entry nor the handler's list. ``+test=coarse_gets_new_cluster``
sends GetS to a coarse entry from a core of an unmarked cluster with the
region bit set and clear, and checks GrantS with no trap record and the new
cluster bit (seen by the next GetM's Invs). ``+test=coarse_region_toggle``
clears and sets the region's coarse bit while coarse entries exist and
requests arrive, and checks that GetS, PutS and GetM on those entries never
trap and that every GetM invalidates every core of every marked cluster.

An O line converted (``coarse_owned_converts``, row D3). Core 0 reads line 0,
core 1's GetS traps in a region that is not coarse, and the handler writes O
with the list {0, 1}. Core 2's GetS then arrives in a coarse region, and the
broken bank converts the O entry, whose pointers no longer name cores 0 and
1. Core 2's GetM invalidates only cluster 1 and is granted M while cores 0
and 1 hold S. ``+test=coarse_owned_gets`` makes line X overflow to the
handler with a list of five cores, marks X's region coarse, and sends GetS
from a sixth core. It must see a read overflow record, and after the
handler's unlock a GetM must invalidate every core of the handler's list
and the new sharer.

Format bit taken from R (``pipeline_coarse_format_from_r``, row D4). A GetS
in a coarse region converts a full entry, and a GetS of the same set enters
L one cycle later. Its R registers the format bit of the copy read before
the conversion, while U takes the converted entry from its own result, so
the select reads the vector as pointers. ``+test=coarse_same_set`` sends a
converting GetS and then GetS, GetM and PutS to the same set at spacings of
1 to 6 cycles, to the same way and to another way, and checks every reply
and the Invs of a final GetM. With the bank's format bit taken from R, its
first case (a GetS from a new cluster one cycle behind the conversion)
rebuilds the vector from the vector's own bytes, and the final GetM misses
clusters 1, 9, 17 and 25.

The other tests of the drop cover rules that no variant breaks:

* ``+test=coarse_multicast``: GetM and evictions of coarse entries with one
  to 32 clusters marked, with the requester inside and outside a marked
  cluster. It checks every Inv's destination and order, the ack count (up to
  127 for a GetM and 128 for a victim), acks from cores that hold no copy,
  and the grant after the last ack, with acks in random order and delayed.
* ``+test=coarse_region_rewrite``: region registers written while requests
  for the region wait in the ingress buffer. A request on ``req_data`` after
  the write's data phase has ended must follow the new value, and an older
  one may follow either. The test also checks that a GetS on I in a coarse
  region is granted in exactly 9 cycles.
* ``+test=coarse_workload``: the sustained workload in a coarse region,
  with GetS and Puts only, so that conversions, GetS to coarse entries and
  Puts to them are answered at one request a cycle. It gives ``FIGURE
  grant_latency_cycles`` (exactly 9) and ``FIGURE requests_per_cycle`` (at
  least 0.99) of the drop, and then adds GetM that multicast while the
  region's coarse bit is cleared and set.
* ``+test=coarse_reset``: ``dir_rst_n`` alone in mid-traffic with coarse
  entries and a multicast in flight, after which every region register reads
  0 and a full entry traps; ``fab_rst_n`` alone, after which the table reads
  as written; a region write in each cycle of the AHB-Lite transfer around
  each reset, and an access in the first cycle after each reset ends.

Rules of the drop
~~~~~~~~~~~~~~~~~

The drop's models needed these rules, which the interface specification
(Coarse revision) and the specification (Final drop) state:

1. Every rule depends on the entry's format bit. The region bit only
   chooses between conversion and the read overflow trap for a GetS from a
   new core to a full S entry in pointer format.
2. A Put to a coarse entry gets PutAck and changes nothing.
3. A GetS to an O line traps in every region.
4. A core answers every Inv with an ack, also in I, IS and IM, since a
   multicast reaches every core of a marked cluster.
5. A request keeps the region bit that it took at the ingress (in the cycle
   after its write), and either value of that bit gives a correct outcome.
6. The handler may end a read overflow in coarse format only with a vector
   that covers its list and the requester.
7. U computes the format bit for the request behind it, and that bit
   replaces R's whenever U's result is fed back.
