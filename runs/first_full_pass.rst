First pass to GDS and sign-off
==============================

These runs (P13 to P19 of the run table) took every level through clock
tree, routing, an ECO and fill to GDS, and ran ``signoff run`` on each
routed level. The RTL is that of 7454baa, whose only change after the
partitions were synthesized was assertion code outside synthesis.

Engine outline
--------------

At 30.6 um the engine routed globally with 22 overflows in the first try
(P13). Every one was vertical, in a 10 um strip beside the upper register
file just below the handler entry (x 12 to 21 um, y 134 to 137 um), where
the register file's read data turns up toward the handler pins::

  violation type: Vertical congestion
    comment: capacity:21 usage:22 overflow:1
    bbox = (14.2500, 133.9500) - (14.8200, 134.5200) on Layer -

M3 cannot pass over the register files and M5 can, and M5 was only 35% used,
so M5 now keeps 90% of its tracks at global route instead of 75%. The
engine then routed with no overflow (M3 47%, M5 35%).

Scan enable and clock entry
---------------------------

The first clock-tree runs freed ``scan_en`` so that the shift paths get hold
repair. Repair then drove it through a chain of 40 slew buffers, and the bank
missed setup by 238 ps on ``scan_en`` to the write buffer. With a fanout
bound of 20 in the flow, repair builds a tree, and the bank came back to
-20 ps at the clock tree stage.

The buffer at each clock port was placed beside its pin, but left PLACED it
drifted up to 150 um during repair. It is now site-aligned and FIRM. The
bank's latency fell by about 50 ps (network latency 117 to 267 ps).

Stitching had left the RTL's constant driver of each ``scan_out`` (a tie
and a port buffer) on a net that kept the port's name, so the written
netlist had two drivers on every ``scan_out`` and the shift simulation read
X. The stitching now removes that buffer.

Partitions
----------

=====================  =====================  =====================
stage (SS, ps)         bank P14               engine P15, P16
=====================  =====================  =====================
placement              +20.1                  +0.7
clock tree             -20.0 / hold FF +8.9   -4.9 / hold FF +7.2
global route           -87.0                  -90.3
after routed repair    +4.3 / hold FF +10.0   -42.3 / hold FF +7.0
detailed route         0 markers              0 markers
final, extracted       +8.9 / hold FF +6.2    -51.4 (TNS -1,893)
ECO                    (not run)              +10.0 / hold FF +4.6
=====================  =====================  =====================

The engine's failing paths ran the length of the spine into the output
arbiter (``wake`` to ``msg_data``, 1,082 ps of data path, most of it wire).
The ECO stage moves the combinational cells of every path within 10 ps of
failing to their SLVT twins, which have the same footprint and pins, so no
wire changes. 721 cells moved (4% of the engine's cells).

The first ECO wrote its database from the session in which it had extracted
parasitics, and extraction drops the router's patch wires. Sign-off then
found 6,486 M2 minimum-area faults and 7,881 deck violations on M2, M3 and
V1. The swaps are now applied in a second session to the routed database
as it was written.

Sign-off of the partitions
--------------------------

The bank (P14) passed 22 checks, among them slack at every corner and mode
(setup +3.4 ps, hold +6.2 ps at FF), DRC with no violation, LVS, routing,
IR drop (0.42%) and power (39.8 mW, of which 31.6 mW are the SRAMs' own).
It failed on:

* gatesim: every run from the all-ones start stopped on an RTL assertion of
  the top's handler port before reset. All RTL checks now wait for a first
  reset.
* structure: the zero token field of a bank's messages and the unread
  parity bit of a command's entry. Both are listed with their reasons.
* clocks: clock-pin slew of 70.6 ps at TT on 6 of 4,237 flops, against 60.
  Every one sat on a leaf that also drove an SRAM clock pin. Each SRAM clock
  pin now gets its own buffer beside that leaf.
* electrical: three pins at 341 ps slew against 320 at SS, and 16 input
  ports that met logic with no buffer. Placement now buffers every input,
  and routed repair keeps a 10% slew and load margin.
* mutants and record: a pending row that the new bench had already closed,
  and no recorded figures yet.

The engine (P16, with the dropped patch wires) passed 19 checks, slack among
them (setup +7.0 ps, hold +2.0 ps). Beyond the patch-wire faults it failed on
the same clock slew and input buffering as the bank (82.4 ps at TT on 24
flops next to the register files, 79 unbuffered inputs, one net at 730 ps),
on structure (listed now), and on rtl: 434 of 2,719 registers (the pending
write table's line, count and kind fields) and 10 register-file address pins
differ from the RTL over random cycles, although equiv proves the final
netlist equal to the synthesized one. That has not been explained yet.
Mutants: 24 of 30 (two proved equivalent), against 26.

Not run in this pass: the scan shift simulation, flat timing and the
project's own target scripts on routed databases (see the later runs).
