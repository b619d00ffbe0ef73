Design review
=============

The architecture was reviewed before design work by working concrete cases
through it and recomputing its budgets. Every fault below was shown with a
failing case. Rows R1 to R12 come from the first review, and rows A to E from
a second reading of the fixed architecture, in which nothing was run. Both
sets were fixed before the RTL. Rows F1 to F6 were found while deriving the
sizes and budgets of the specification.

Testbench runs are named by their plusargs. Where a later row replaces the fix
of an earlier one, the earlier row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The grant latency treated partition crossings as free. With every
       crossing registered on both sides, a GetS to an idle line reached
       ``msg_data`` after 11 cycles.
     - high
     - ``req_data`` is written straight into the ingress entry, and the path
       is ingress, dispatch, L, SRAM, R, U, M, merge input, message port: 9
       cycles, with no stage to spare.
     - ``+test=directed`` (isolated GetS on I, exactly 9 cycles), the figure
       ``grant_latency_cycles`` of ``+test=workload``
   * - R2
     - The root gates ignored traffic between partitions. From idle, a GetM
       to a shared line sent its record to a gated engine, which lost it, so
       the line stayed locked and every retry got Nack. An unlock to a gated
       bank was lost in the same way.
     - high
     - Every sender raises a wake for its receiver, and each enable is the
       OR of reset, ``busy`` and the wakes. The wake and ``busy`` pins are
       fixed in ``base``. The wake window is set by row B.
     - ``+test=idle``, the top's gate assertions
   * - R3
     - Reset never reached a gated partition. With ``busy`` at 0 after
       power-up, a bank never cleared its SRAMs or returned credits, and
       after ``dir_rst_n`` alone a gated engine kept old pending writes.
     - high
     - The registered reset is a term of every enable. ``busy`` resets to 1
       and a bank holds it through its 256-cycle clear.
     - ``+test=reset_dir`` with the partitions gated at assertion, the
       four-state reset simulation
   * - R4
     - Engine entries were claimed from stale counts. With 31 of 32 pending
       writes in use, banks 0 and 1 both took the last one in one cycle, and
       one writer got neither grant nor Nack. The trap queue could overflow
       the same way.
     - high
     - Each bank holds credits for its share of every engine table and
       answers Nack at zero. The engine returns a credit when the entry is
       freed, and keeps its own share for handler invalidations.
     - ``+test=full``, ``+test=writes``, the pipeline model (``make model``)
   * - R5
     - The bypass missed a write-back. P (set 9) was in L in cycle 0, X (set
       9) in cycle 5, and P drained in cycle 6, after X's SRAM read and before
       its R. X saw neither copy and wrote back the entry without P's
       pointer.
     - high
     - R captures bypass data from the U and M results, every write-buffer
       entry and the entry drained in the previous cycle.
     - ``+test=same_set`` (spacings of 1 to 6 cycles with drains between),
       the pipeline model
   * - R6
     - Handler invalidations counted no acks. After a GetM to an O line with
       six software sharers, the handler sent six Inv and an unlock, and the
       writer got M while the sharers still held S.
     - high
     - A handler invalidate takes a pending write of kind handler, and the
       engine holds the unlock and its reply until those acks are in.
     - ``+test=traps`` (acks delayed past the unlock), the message model
   * - R7
     - A parity error in a tag locked the wrong line. A flipped bit turned X
       into X'. The trap locked X', and a later GetM to X missed and got M
       while two cores still shared X.
     - high
     - A parity error locks the whole set until the unlock, the failing entry
       is not rewritten before the handler's state write, and the record
       carries the raw entry, set and way. ERR_INJECT flips the parity of a
       bank's next write-back.
     - ``+test=parity`` (a tag bit and a pointer bit)
   * - R8
     - The AHB-Lite toggle handshake broke on a reset of one side. After
       ``dir_rst_n`` alone the last write was replayed, and after
       ``fab_rst_n`` alone the dir side saw an access that was never made.
     - medium
     - Replaced by row C. The slave still answers ERROR while the directory
       is in reset.
     - ``+test=reset_fab``, ``+test=reset_both``, ``+test=reset_dir``
       (``dir_rst_n`` in each cycle of a write and of a read)
   * - R9
     - A handler command accepted in the first cycle after reset was
       overwritten by the SRAM clear, and stale router credits could overfill
       the ingress buffer after ``dir_rst_n`` alone.
     - medium
     - Request credits and ``hdl_cmd_ready`` stay off until every bank is
       clear, and the link partners reset their credit counters with
       ``dir_rst_n``.
     - ``+test=reset_dir`` (a command and a request in the first cycle after
       the clear, credit count across a reset in traffic)
   * - R10
     - Four engine chains of 1,000 flops could not hold the engine, which had
       at least 4,220 flops at 48 pending writes, with the drop still to come
       and the pins frozen.
     - medium
     - Chains of at most 800 flops in ``base``: six in each bank, six in the
       engine and four in the top, 34 in all. Row F1 shows that the engine
       needs more.
     - the floorplan and scan check in CI, the scan shift simulation
   * - R11
     - The north channel lacked tracks. A cut beside the switch carried the
       request and message buses of two banks, about 330 nets, against 327
       adjusted M4 and M6 tracks.
     - medium
     - The upper and lower bank of a side share one request bus and join
       their messages through a 2:1 select at the channel corner, so a cut
       carries about 170 nets.
     - the top's global-route congestion report and layout picture in
       ``runs/``
   * - R12
     - The cycle budget left out flop setup and the derate on unshared clock,
       so a loop sized to 80 ps of slack would show about 20 ps at sign-off.
     - medium
     - About 960 ps inside a partition and 850 ps across a channel. The bank
       update loop gets at most 880 ps of logic and wire at SS.
     - the bank's placed and signed-off timing reports of the update loop in
       ``runs/``
   * - A
     - An accepted Put had no reply, so a retried Put could arrive late and
       erase a live copy. A holds X in S. C's GetM locks X and sends Inv to
       A, and A's PutS, already in flight, gets Nack. C is granted and later
       evicts X, and A's GetS is granted. A's retried PutS is then accepted
       and removes A's pointer while A holds X, so D's GetM sends A no Inv.
     - high
     - PutAck answers every accepted or stale Put, and a core sends no
       request for the line until its PutAck has arrived.
     - ``+test=directed`` (this sequence), the message model
   * - B
     - A sender that dropped wake on seeing an old ``busy`` let the clock
       stop with its transfer inside. The request lands in cycle 2, after
       ``busy`` fell, and the enable is 0 in cycle 2, so the request waits
       in L or the grant takes 10 cycles.
     - high
     - The sender holds wake for a fixed window, from two cycles before the
       transfer lands through the landing cycle, whatever ``busy`` it saw.
       ``busy`` rises in the cycle after the landing.
     - ``+test=idle``, the top's gate assertions
   * - C
     - The handshake's reset rule (each toggle copying the other during a
       reset) could start false or repeated accesses, and with both sides in
       reset it might never settle.
     - medium
     - Either reset, synchronized into both domains, clears both toggles and
       their synchronizers. No access starts until both sides are out of
       reset, and a reset lasts at least 8 ``fab_clk`` cycles.
     - ``+test=reset_fab``, ``+test=reset_both``
   * - D
     - A parity error in a line with a pending write lost the new owner. The
       unlock of the pending write was dropped, or overwritten by the
       handler's later state write.
     - high
     - Engine commands still apply to a parity-locked set. The engine holds
       the parity record while the pending write on that way is running and
       sends it with the entry as the completion wrote it. The handler's
       unlock rewrites the way only while it still fails parity (row G1).
     - ``+test=parity`` (behind a write in each slot of each bank's share,
       then that bank's whole share of writes at once), the bank's unit test
       of the race
   * - E
     - An ack from before ``dir_rst_n`` could complete a new pending write
       after it. The ack link has no flow control, and nothing bounds an old
       ack's delay.
     - medium
     - None in the slice, which cannot tell an old ack from a new one. The
       interface specification (Reset) makes ``dir_rst_n`` part of a slice
       reset in which the processor discards this slice's Inv, acks and
       cached lines before the first request credit returns. This is a
       stated limitation.
     - the interface specification (Reset), ``+test=reset_dir`` (no stale
       acks are sent)
   * - F1
     - The engine does not fit its six chains. At 32 pending writes it holds
       about 5,900 flops: 32 x 68 in the pending-write table, 32 x 63 in the
       locked-line table (the unlock's reply needs the waiting request's
       line, source and transaction), 4 x 2 x 124 in the record buffers, and
       its port registers. Six chains hold 4,800. At 16 entries it still
       needs 4,824, and at 48 with the drop about 7,600.
     - high
     - The lock fields live in the trap-queue row of each lock instead of
       flops, and ``PW_ENTRIES`` is 16. The first synthesis then gave 2,742
       engine flops, whose longest chain holds 457 (run P5), so the six
       chains stand. Row G3 moves the lock fields back into flops, which
       gives 4,213 engine flops, about 703 a chain.
     - the first synthesis's flop count, the floorplan and scan check in CI,
       the scan shift simulation
   * - F2
     - An ack could reach a gated engine. An ack on ``ack_data`` in cycle
       *c* is in the port register from edge *c*\ +1, and a direct path
       would land it in the engine at edge *c*\ +2. Its wake would have to
       be high in cycle *c*, before the top knows of the ack. The link has
       no flow control, so a lost ack leaves its pending write open and the
       line locked, and a stray ack goes uncounted in ACK_ERRORS.
     - high
     - The ack passes a second top register before the engine, and the wake
       is loaded with the port register, so it leads the landing by two
       cycles. The engine's ``busy`` also covers every waiting pending write.
     - ``+test=idle`` (acks and a stray ack after idle gaps),
       ``+test=writes``, the top's gate assertions
   * - F3
     - The 9-cycle grant needs the bank's gate open at edge 3. A request on
       ``req_data`` in cycle 0 lands in L at edge 3, so the switch's wake
       must be high in cycle 1. Taken from the ingress entry, it rises in
       cycle 2, and the first request after an idle gap takes 10 cycles.
     - medium
     - The switch's wake for each bank is a register loaded at edge 1 from
       ``req_valid`` and the bank field of ``req_data`` (bits 25:24), beside
       the ingress entry.
     - ``+test=idle`` (first request after an idle gap, exactly 9 cycles),
       ``+test=directed``
   * - F4
     - Nothing can cross the engine sideways, because over a partition the
       top has only M7, which is vertical. A command bus shared by all banks
       and driven from one edge reaches the far banks only around the
       engine's north end. Its 81 nets then load the north channel's centre
       and run about 400 um to bank 3, beyond the 300 um that the crossing
       budget carries. The far side's wakes to the engine's gate meet the
       same problem.
     - medium
     - The engine drives a copy of its command register from each long
       edge, one for each side. Top signals between the sides use the north
       or south channel and are counted in those channels' budgets.
     - the floorplan and scan check in CI (pin sides), the top's
       global-route congestion report, flat timing across the hierarchy
   * - F5
     - The accepted range of ``PW_ENTRIES`` does not fit the engine's
       outline. Each entry adds about 31 um2, so at 48 entries the engine
       starts at 56% instead of 51% and reaches 60% with the drop.
     - low
     - ``PW_ENTRIES`` is 16, and the outline follows the first synthesis.
       A larger value must be chosen before the outline freezes.
     - the floorplan and scan check in CI (utilization), the first
       synthesis's area
   * - F6
     - The bank's SRAM row leaves 5.12 um of its 132 um. With a placement
       halo of 2 um on every macro side, the four backs need 8 um and the
       row does not fit.
     - low
     - The SRAMs' backs carry no pins and get no halo. Halos stay on the pin
       sides, inside the 30 um pin channels.
     - the floorplan and scan check in CI (macro placement and keep-outs)
   * - G1
     - The protocol models found a race in row D's fix. When a pending
       write completed at the bank before its parity record reached the
       engine, the record carried the stale entry, and the handler's unlock
       wrote it back over the new owner.
     - high
     - A parity unlock rewrites its way only if that way still fails
       parity; otherwise it only releases the set. A second parity error
       injected on the completion's own write-back still defeats this, and
       is listed as a limitation.
     - the bank's unit test of the race (fails without the fix), the
       message model's variants (``make model``)
   * - G2
     - The engine at 51% starting utilization is a 19.8 um spine, and it
       does not route. Nearly every net runs lengthwise, so M3 reaches 95%
       and M5 77% at global route (overflow 49,166).
     - high
     - The engine keeps the plan's spine width, 30.6 x 296.16 um, and
       starts at about 32%. The 51% start is missed on the low side and
       listed as a miss. The spine leaves the drop ample room.
     - run P11, the engine trial at 30.5 um and the engine's routed runs
       in the run records
   * - G3
     - The trap queue's 128 rows cannot all be used. Every trap holds one
       of the 32 lock indexes until its unlock, so at most 32 records wait.
     - low
     - The queue is first in, first out over all 128 rows, and a row is
       free once the handler logic has read it. A Put to an O line takes no
       lock: it is answered with PutAck and leaves a put owned report, so
       records and lock indexes are counted apart (32 and 8 a bank). The
       lock fields that the commands need move from the row to flops of
       the locked-line table, which costs about 6,150 engine cells at
       synthesis (21,695 against 15,543).
     - ``+test=trap_queue``, which fills all 128 rows with records of both
       kinds and checks every bank's record credits and bank 0's lock
       credits, the engine's
       unit test with all 128 rows in use, the message model's put owned
       report and its variant ``messages_reports_out_of_order``

Review of the 128-record trap queue
-----------------------------------

This review covers the change that made the trap queue first in, first out
over all 128 rows, answers a Put to an O line at once with a put owned report,
and counts record and lock credits apart (row G3). We read the interface
specification (Trap records, Handler commands, Transactions, Order, Reset),
the specification (Engine), the protocol models and the RTL of the trap queue,
the locked-line table, the handler command logic and the bank update against
the requirements, and worked each case below step by step. We also ran the
message model (no error in 5,238,728 states, 331 s on two threads), its
variants ``messages_hold_writes_only`` and ``messages_reports_out_of_order``
(both fail as listed under the protocol models' results), the reference
model's 13 tests, the engine and bank unit tests (all pass), and the top-level
testbench with each of its 12 plusarg sets. The testbench was built with
Verilator 5.046 outside sign-off, with a behavioural latch in place of the
library's clock gate cell, and five of its runs fail. The put owned rule
itself held in every case that we worked, but the faults H1 to H5 were found
around it. H2, H4 and H5 are older than the change. For H2 we also ran a copy
of the engine unit test with one added case, which is not kept: a read
overflow record of bank 1 for set 5, way 2, and then a parity record for the
same way. The parity record was read out within 80 cycles while the read
overflow still held its lock index. This review changed no RTL, testbench or
specification. Rows H1 to H5 have since been fixed as their Fix column
gives.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The top-level testbench still follows the previous put owned rule. Its
       scoreboard expects a Put to an O line to trap and hold a lock, its
       handler answers a put owned record with an unlock of the record's lock
       field (0) and reply 3, and ``+test=traps`` checks that the line goes
       back to S. On the current RTL five of the 12 runs fail:
       ``+test=directed``, ``+test=traps``, ``+test=full``,
       ``+test=reset_dir`` and ``+test=random +seed=7``. Typical lines are
       "PutAck for request 13 PutS src 22 ... expected a trap" and "trap
       record names lock index 0, which is held". This testbench is the bench
       of all three sign-off configurations, so their bench check cannot
       pass, the coverage given for row G3 is not shown, and the top-level
       put owned path stays unchecked until the testbench is fixed.
     - high
     - Fixed. The testbench follows the new rule. The scoreboard answers a
       Put to an unlocked O line with PutAck and expects a report that takes
       a record credit and no lock. The handler model takes src off its list
       and sends no command. ``+test=traps`` checks that the entry stays O and
       has the case of the protocol models (Counterexamples, put report taken
       after a later trap): PutS and then GetS from one core while the
       handler is held, then a GetM from another core, which must invalidate
       the first.
     - all 12 runs of the top-level testbench, which pass at the top, bank
       and engine configurations
   * - H2
     - A parity record is not held for a trap lock on its way. In bank 0, X
       is S with pointers {1, 2, 3, 4} and ERR_INJECT is armed. Core 5's GetS
       overflows and locks X with lock index 0, and that lock's write-back
       carries the inverted parity. Core 6's lookup of another line of the
       set then takes a parity trap with lock index 1, whose record carries
       X's entry with its lock bit set. No pending write runs on the way, so
       the engine sends the record at once, since the interface
       specification (Transactions) and the locked-line table hold a parity
       record only for a pending write. The handler reads both records and
       unlocks 1 first with S and {1, 2, 3, 4}, which nothing forbids. The
       way still fails parity, so the bank rewrites it with the lock bit
       clear and releases the set. Core 1's GetM invalidates 2, 3 and 4 and
       is granted M. The unlock of 0 then writes O and sends GrantS to core
       5, which shares X with an M owner. This is the model's variant
       ``messages_hold_writes_only`` (single writer violated after 1,022,894
       states), and the hold that it drops is rule 5 of the protocol models
       (Rules for the specification), which the specification and the RTL
       leave out. The engine unit test never sends a parity record for a way
       that a trap holds, so it cannot see this.
     - high
     - Fixed. The engine holds a parity record at the head of its bank's
       record buffer while the locked-line table holds a lock of the same
       bank, set and way, as it does for a running pending write, and lets
       it go once that lock's unlock has been performed. The check is eight
       registered compares for each bank. The record then carries the entry
       as read, and the parity unlock finds the way rewritten and only
       releases the set. The hold cannot deadlock, because the lock's own
       record is ahead of the held one in the queue and its unlock needs
       only the acks of its own invalidations, and the held record stops
       only its own bank. The interface specification (Transactions, parity
       trap) and the specification (Engine) state the hold, and the handler
       must be able to unlock without reading a later record. The engine
       grew from 21,878 to 22,786 cells at synthesis, together with row H3.
     - the engine unit test's ``test_parity_lock_hold`` (a read overflow of
       bank 1 for set 5, way 2 and a parity record for the same way, which
       must wait 80 cycles while bank 2's record passes it, and parity
       records beside a victim owned lock, which must not wait) and its
       random traffic, which now sends parity records to ways that traps
       hold. Both fail on the RTL before the fix ("parity record left while
       lock 8 held its way"). The correct message model holds the record in
       the same way and ``messages_hold_writes_only`` shows its loss. Neither
       was rerun, since the model is unchanged. ``+test=parity`` arms
       ERR_INJECT before a read overflow in each bank, with the trap on a
       different lock slot in each, and checks that the parity record waits
       300 cycles and that a GetM from a listed core is not granted before
       the read overflow's unlock. It also checks that parity records beside
       traps on other sets and banks do not wait.
   * - H3
     - An unlock with reply 3 unlocks a trap that waits for a grant. Cores 20
       to 24 share X, which is O in bank 0. Cores 22 and 23 put X, and each
       gets PutAck and a report whose lock field is 0. Core 25's GetM then
       takes a write owned trap with lock index 0. A handler that still
       answers a report the previous way sends unlock 0 with reply 3 and
       state S. Lock 0 is valid and its record has been read, so the engine
       performs it. X's way gets the handler's S entry, lock 0 is freed, and
       core 25 gets PutAck for its GetM, a reply that the message link never
       gives a Get. The handler's own answer to core 25's record then names a free index and
       does nothing. ``+test=traps`` shows this on the RTL ("PutAck answers
       request 15 GetM src 25 ... before the handler unlocked it"). The
       specification treats such a command as a handler error, yet keeps the
       encoding and sends it as given, and a report's zero lock field names a
       valid index.
     - medium
     - Fixed. Reply 3 is reserved. Each lock index keeps one more bit, set
       for kinds 0 and 1, and the unlock replies only for such a lock, with
       GrantS or GrantM as given and with Nack for reply 0 or 3. The waiting
       request gets exactly one reply, and a lock of kind 3 or 4 sends none.
       A stale unlock in answer to a report still frees the trap that holds
       index 0 and writes its entry, but that request now gets Nack and is
       retried. Record bit 124 was not used, since the kind field already
       marks a report, so bits [127:124] stay zero. The interface
       specification (Handler commands, Trap records) states the reply rule
       and that a report's lock field must never be used in a command.
     - the engine unit test's ``test_unlock_replies`` (unlock 0 with reply 3
       while a read overflow holds index 0, reply 0 to a write owned lock,
       reply 2 to a victim owned and reply 1 to a parity lock) and random
       handler replies of 0 to 3. They fail on the RTL before the fix
       ("message type 4 from the engine", "message type 1 ... with none
       expected"). ``+test=traps`` sends an unlock of index 0 with reply 3
       to a write owned trap holding index 0, which must get Nack, and
       answers a victim owned lock with reply 2. ``+test=parity`` answers
       every parity lock with reply 1. The scoreboard fails any message that
       answers no outstanding request.
   * - H4
     - A record cut in half by ``dir_rst_n`` shifts every later record. The
       handler has taken the low beat of a record when ``dir_rst_n`` is
       asserted. After the clear, the low beat of the first new record
       arrives and the handler pairs it with the beat that it holds, so it
       reads kind, src and lock from the wrong bits, and every later record
       is off by one beat. An unlock still to be sent may also name an index
       that a new trap has taken. The interface specification (Reset) says
       that handler events in flight are discarded, but not what the handler
       must drop.
     - low
     - Fixed in the interface specification (Reset), which now says that
       the handler treats ``dir_rst_n`` as a reset of its own state. It
       drops a half-taken record, every command not yet accepted and its
       sharer lists, since the clear leaves every entry in I.
     - ``+test=reset_dir``, with the reset asserted after the handler has
       taken the low beat of a record and the next records checked field by
       field
   * - H5
     - The handler's share of pending writes is given three ways. The
       interface specification (Table shares) gives the handler 4 of the 16
       entries, the specification (Engine) says that eight entries are the
       handler's own, and the size table of the protocol models gives 6 per
       bank and 8 for the handler. A test written from the specification
       expects a fifth handler invalidate to go out at once, while the design
       holds it until an ack frees an entry.
     - low
     - Fixed. The RTL gives the handler ``PW_HANDLER_SHARE`` = 4 entries at
       any ``PW_ENTRIES``, and the banks split the rest (3 each at 16). The
       interface specification (Transactions, table shares) states it once,
       with the fifth invalidate waiting for an ack, and the specification
       and the protocol models refer to it.
     - the engine unit test's ``test_tables_full`` (ten invalidates with
       acks held, of which four leave), and ``+test=full``, with eleven
       invalidates for one write owned trap and the acks held, of which
       exactly four Invs may leave
   * - H6
     - Checked: a Put and later requests of the same core. Core 9 is on the
       list {4, 9, 12, 20, 33} of O line X. Its PutS gets PutAck and a
       report, and its GetS takes a read overflow behind that report in the
       bank's order, so the handler removes 9 and adds it back, and core 4's
       later GetM invalidates 9. A PutS that reaches X while a write owned
       trap holds it gets Nack, the core acks the handler's Inv while it
       waits, and its retry finds M and gets a stale PutAck. The handler
       never invalidates from a stale list.
     - none
     - none needed
     - the message model (cover "put owned report ahead of a trap from the
       same core", no Inv to a core without a copy)
   * - H7
     - Checked: every sharer puts. Cores 4, 9, 12, 20 and 33 put X and get
       PutAck, and the entry stays O while the list empties. The next GetS
       takes a read overflow and the handler writes S with the requester
       alone. A GetM instead takes a write owned trap with no Inv, and a
       victim choice takes a victim owned trap that writes I. The outcome is
       right, at the cost of one trap.
     - none
     - none needed
     - the reference model's test of a put owned list that empties
   * - H8
     - Checked: credits with the handler held off. With ``hdl_evt_ready``
       low, bank 2 accepts 33 reports, and its next Put to an O line and its
       next trap get Nack while Puts to S and M lines and grants go on. With
       its 8 lock indexes in use, its Puts to O lines are still reported. A
       Put to a locked O line gets Nack and is retried. The queue cannot
       overflow, since 4 banks of 32 record credits fill exactly its 128
       rows.
     - none
     - none needed
     - ``+test=trap_queue``, the engine unit test
   * - H9
     - Checked: order, the unlock's wait and write tag. Every record of a
       line comes from the bank that holds it, and the trap writer takes each
       bank's records in order, so the free order between banks never
       reorders one line's records. A parity record held at a bank's head
       holds that bank's later records too. The unlock's wait for its record
       never binds for a handler that takes the lock index from the second
       beat. Write tag now writes the locked-line table, whose fields outlive
       the freed row.
     - none
     - none needed
     - the engine unit test
   * - H10
     - Checked: a parity trap with reports for lines of its set. A report
       decided before the parity trap reaches the handler first. After the
       trap every Put to the set gets Nack until the parity unlock, and a Put
       whose lookup finds the error takes the parity trap in place of a
       report.
     - none
     - none needed
     - the message model, ``+test=parity``
   * - H11
     - Checked: resets with records queued. ``fab_rst_n`` leaves the queue
       and the credits as they are. ``dir_rst_n`` empties the queue, the lock
       table and the unread bits, each bank restarts with 32 record and 8
       lock credits, and the clear leaves every entry in I, so no list kept
       for an old O line is needed after the reset (row H4).
     - none
     - none needed
     - ``+test=reset_dir``, ``+test=reset_fab``,
       ``+test=reset_both``

Review of the final drop
------------------------

The coarse-vector drop was reviewed as it was first sketched, before its
rules were settled, against the requirements, the plan and the
specification, interface and partition documents of ``base``. Nothing was
run in the review. Rows D1 to D5 are its faults. The fixes are in the
specification (Final drop) and the interface specification (Coarse
revision), and the drop's protocol models show D1 to D4 failing without
their fix. The directed tests, specified in the protocol models document
(Coarse revision), are in the drop's testbench, and every run of its coarse
run list passes on the drop's RTL. ``+test=coarse_same_set`` was also run
with the bank's format bit taken from R while U's result is fed back, as in
the pipeline model's broken variant. It then fails at a spacing of one
cycle, and no other run of the drop does. The drop's timing rows wait for
its implementation, and the figures of ``base`` are those of
``scripts/check_reserves.tcl`` on the flow's extraction.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A Put to a coarse entry lost sharers. X is coarse with clusters 1
       and 9 marked, and cores 4 and 5 hold S. Core 4's PutS ran the
       pointer rule "remove src" on the vector and cleared cluster 1, so
       core 40's GetM sent Inv only to cluster 9 and was granted M while
       core 5 still held S.
     - high
     - A PutS or PutM to a coarse entry gets PutAck and leaves the vector
       as it is. Cluster bits are cleared only by a GetM's completion or an
       eviction.
     - the drop's message model and its variant ``coarse_put_clears``
       (fails), ``+test=coarse_put`` (passes)
   * - D2
     - Rules were keyed on the region bit. A coarse entry keeps count 4, so
       a GetS from an unmarked cluster was taken for a read overflow again
       and the vector was rewritten as pointers. After a region's coarse bit
       was cleared, the next GetS to a coarse entry trapped and the handler
       read the vector as four pointers.
     - high
     - Every rule is keyed on the entry's format bit (entry bit 63) in every
       region. The region bit only chooses, for a GetS from a new core to a
       full S entry in pointer format, between conversion and the read
       overflow trap.
     - the drop's message model, whose requests carry either region bit,
       and its variant ``coarse_keyed_on_region`` (fails),
       ``+test=coarse_gets_new_cluster`` and ``+test=coarse_region_toggle``
       (both pass)
   * - D3
     - A GetS to an O line converted it. The handler held X as O with the
       list {4, 8, 12, 16, 20} in a region that was not coarse. The region
       was then marked coarse, and core 24's GetS rewrote the stale
       pointers as a vector without core 20's cluster, so a later GetM left
       core 20's copy alive.
     - high
     - Only an S entry in pointer format with count 4 converts. A GetS to
       an O line takes a read overflow trap in every region. The handler
       may end that trap in coarse format with a vector that covers its
       whole list and the requester.
     - the drop's message model and its variant ``coarse_owned_converts``
       (fails), ``+test=coarse_owned_gets`` (passes)
   * - D4
     - The update loop had no room shown for the mode select. The loop
       keeps 80 ps for a select of about 45 ps, but the routed base keeps
       46.4 ps (P28), so a select whose control comes from the entry in the
       loop would fail setup in the frozen outline.
     - medium
     - R registers each way's format bit and the requester's cluster bit,
       and U computes both for the request behind it from its own new
       entry, so the select is driven by flops and its data enters the
       existing select of the new entry as one more term. The 46.4 ps stays
       listed against the 80 ps reserve until the drop's loop is signed
       off.
     - the drop's pipeline model and its variant
       ``pipeline_coarse_format_from_r`` (fails), ``+test=coarse_same_set``
       (passes, and fails with the format bit taken from R),
       the update loop group of ``scripts/check_reserves.tcl`` and the
       bank's sign-off timing report, for ``base`` (46.4 ps, P28) and for
       the drop
   * - D5
     - The dispatch path had no room for the region match. The top repairs
       to a 0 ps margin and keeps 28.8 ps on the dispatch path (P22), so a
       match after the oldest-entry select would fail setup, and an extra
       stage would make the grant take 10 cycles.
     - medium
     - The region is matched as ``req_data`` is written into its ingress
       entry (233.6 ps in P22 against the match's 220 ps, estimate), and
       each entry keeps one coarse bit, which travels on request bus bit 57.
       A request keeps the bit that it took, whatever is written to the
       table later.
       Laid out (P62), that match with the tag's fan-out to the 16
       comparators took about 600 ps from the pin, not 220 ps, and the
       drop's top missed setup there by 160 ps after the ECO's flavor
       swaps. The match now runs in the cycle after the write, on a
       registered copy of the written tag; the entry keeps its result, and
       gives the match itself if selected in that cycle. Not yet laid out.
     - the ingress write and dispatch path groups of
       ``scripts/check_reserves.tcl`` and the top's sign-off timing report,
       for ``base`` (233.6 ps and 28.8 ps, P22) and for the drop,
       ``+test=coarse_region_rewrite`` (a GetS in a coarse region granted in
       exactly 9 cycles), ``+test=coarse_every_region`` (all 16 registers
       in use, a tag inside each converts and one beside each traps) and ``+test=coarse_reset`` (both pass), ``FIGURE
       grant_latency_cycles`` = 9 of ``+test=coarse_workload``
