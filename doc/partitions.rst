Partition interfaces
====================

The slice is built as four bank partitions (``indri_bank``, instances
``u_bank0`` to ``u_bank3``), one engine partition (``indri_engine``,
``u_engine``) and the top (``indri_dir``). Field layouts and sizes are in
``rtl/common/indri_pkg.sv``; this page gives the protocols between the levels.
Every partition output is driven by a register, and every partition input is
captured by a register before it meets other logic, apart from the stated
exceptions (the corner select and the gate enables).

Clocking and reset inside a partition
-------------------------------------

A partition has one clock port, ``dir_clk``, driven by its root clock gate in
the top. Its reset ``dir_rst_n`` is synchronous, active low, and comes from a
top register. The partition's gate is enabled while the reset is asserted,
so every partition register sees the reset.

Transfers between partitions
----------------------------

Credits. Most crossings use credits: the sender holds one credit per free
entry of the receiver's buffer, sends a one-cycle valid only with a credit in
hand, and gets one credit back per cycle in which the receiver's credit
output is high. Counts after reset:

================================  ===========  =====================================
crossing                          credits      receiver's buffer
================================  ===========  =====================================
switch to bank request            4 per bank   bank request queue (L and its queue)
engine to bank command            2 per bank   bank command queue
bank to engine record             2 per bank   engine record buffer of that bank
top handler port to engine        2            engine handler command buffer
engine to top handler event       2            top event buffer
engine to merge message           4            merge input buffer of the engine
================================  ===========  =====================================

An engine message credit can be spent again five cycles after it was spent:
the engine's output register, the buffer write, the send with the credit
register, the engine's credit register and its count. The 4 credits
therefore carry at most four messages in any five cycles. The final drop
gives the engine 5 credits and the message port an eight-entry engine buffer,
so its messages leave one a cycle.

Each bank also holds its shares of the engine's tables as credits (3 pending
writes, 8 lock indexes, 32 trap records), taken when its record is sent and
returned by a one-cycle pulse on ``pw_credit``, ``ll_credit`` or
``tq_credit``.
A locking trap takes a lock index and a trap record, and a put owned record
(kind 2) a trap record only. The engine returns a trap record's credit to the
bank named by the record's address bits PA[12:11], since a put owned record
has no lock index.

A bank returns its 4 request credits only after its SRAM clear; before that
its credit output stays low. The top counts a bank as clear once it has
received all 4.

Bank messages. The upper and lower bank of a side share one message path
through an unregistered 2:1 select at the channel corner, so a bank can't
know in time whether it was picked. A bank drives ``msg_valid`` and
``msg_data`` from its output register and holds them until it sees
``msg_taken`` (a top register) high. The top sets ``msg_taken`` of a bank for
one cycle after capturing its message, and ignores that bank's ``msg_valid``
in that cycle. In the cycle with ``msg_taken`` high the bank loads its next
output, so each bank sends at most one message every two cycles.

Records. A bank's output queue holds messages and records in decision order.
A record is sent to the engine (credit protocol) only after every older
message of that bank has been taken by the merge.

Record contents. A pending-write record (kind 5) carries the entry as it
was before the update, so the engine can send Inv to its sharers. Its lock
bit, which is always 0 on this path, is set to 1 when the request was a GetM
and left 0 for a GetS, so that the engine sends the right grant. In
``coarse``, the entry's format bit (bit 63) in a pending-write or victim
record tells the engine to invalidate by cluster from the vector in the
pointer field.

Requests. The switch drives one request bus per side (banks 0 and 2 on the
west side, 1 and 3 on the east) from one dispatch register, with a valid for
each bank. A request that finds the bank's pipeline free enters stage L in
the cycle that it lands. Bus bit 57 is low in ``base`` and carries the
ingress entry's coarse bit in ``coarse``.

Commands. The engine drives one command bus per side, ``cmd_data_west``
for banks 0 and 2 and ``cmd_data_east`` for banks 1 and 3, from two copies of
its command register that always hold the same command, with a valid for
each bank. The top cannot route across the engine, so each copy leaves the
engine on its own long edge. Commands enter stage L with priority over
requests and produce no message from the bank.

Pipelines
---------

Grant path with no contention (request on ``req_data`` in cycle 0):

=====  ============================================
cycle  register holding the request or its result
=====  ============================================
1      ingress buffer entry (top)
2      dispatch register (top)
3      bank L: request register, SRAM address
4      SRAM read
5      bank R: SRAM data register
6      bank U: update result
7      bank M: output register
8      merge input buffer (top)
9      message port register (top), grant on ``msg_data``
=====  ============================================

The bank's update loop (U) is one cycle: the registered SRAM data or the
bypass goes through way compare, requester match, pointer insert or overflow
and victim choice, and back to the bypass for the next request to the same
set.

Clock gates
-----------

Each partition has a root clock gate in the top (ICG, test enable tied to
``scan_en``). Its enable comes from a top register::

  enable(k+1) = reset(k) | busy(k) | wake_1(k) | ... | wake_n(k)

where *k* counts ``dir_clk`` cycles and ``busy`` and every ``wake`` are
registered outputs of their partitions or top registers. The enable register
changes at edge *k+1*, and the gate then passes edge *k+2*. So an input that
is 1 in cycle *k* opens edge *k+2*.

Rule for a sender. A transfer that lands at edge *L* (the receiving register
captures it there) needs wake high in cycles *L-2*, *L-1* and *L*. The first
opens edge *L*, the other two open edges *L+1* and *L+2*, after which the
receiver's own busy, which now counts the landed transfer, holds the gate
open. The window is fixed and does not depend on the busy that the sender
saw.

Rule for a receiver. ``busy`` is 1 in reset, through a bank's SRAM clear,
and whenever the partition holds work: a valid stage, a queued entry, a
message or record not yet taken, or a credit of its own that has not come
back. ``busy`` must be a register, and must rise in the cycle after a
transfer lands.

================  ==========================================================
gate              enable terms
================  ==========================================================
``u_bankN``       reset, bank busy, switch wake (request to bank N), engine wake N
``u_engine``      reset, engine busy, wake of each bank, ack port wake, handler port wake
================  ==========================================================

Credits to a bank and messages taken from it need no wake, since the bank is
busy while it waits for them. The engine raises wake N for every command it
sends to bank N and for every table credit that it returns to bank N.

Parity error injection
----------------------

``err_inject`` is a level from the top's ERR_INJECT register (arm and bank
match). While it is high, the bank's next SRAM write-back from the update
stage is written with its parity bit inverted, and the bank pulses
``err_injected`` for one cycle. The top then clears the arm bit.

Scan
----

Each partition declares its chains as ports (``scan_in``, ``scan_out``,
``scan_en``). In the RTL ``scan_out`` is driven low; the flow replaces flops
with SDFH scan flops and stitches the chains after placement.
