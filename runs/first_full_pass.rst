First pass to GDS and sign-off
==============================

These runs (P13 to P18 of the run table) took every level through clock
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

Top level
---------

The top (P17) was built on the views of P14 and P16. Its clock tree stage
ended at -1.7 ps setup and +9.5 ps hold at FF on placement estimates, but
global routing showed -636.6 ps setup and -120.7 ps hold. The worst paths
run through the switch's dispatch logic, which is spread along the 318 um
north channel: nets of 47 fF with 240 to 430 ps slews, and the top's own
registers clocked at about 573 ps, after a 148 ps wire from the clock entry.

Routed repair on global-route parasitics reroutes after every buffer. Setup
repair ended at -105 ps (TNS -170 ns), and hold repair had not finished
after 30 minutes, so the top now repairs on placement estimates in that
stage, which did not improve the routed figures (-565.8 ps, hold -123.7 ps
at FF). The incremental global route after repair had stopped on GRT-0228
(an edge usage of 65535), so a whole global route follows the repair.
Detailed routing ended after 64 iterations with 14 markers (12 shorts and
2 spacing faults). The route stage stops on markers, and make deleted its
database, so the ECO and finish stages were run by hand on a database read
back from route.def. The ECO moved 1,098 cells to SLVT and reached -482.9
ps, hold -116.3 ps at SS and -129.8 ps at FF.

Flat timing (scripts/flat_timing.tcl on the routed netlists and SPEF of
P14, P16 and P17) shows why the top cannot close as built:

==========  =================  ==============================
group        registers          insertion at SS (ps)
==========  =================  ==============================
top          1,853 flops        341.9 to 485.3
u_bank0      4,237 + 4 SRAMs    632.6 to 678.4
u_bank1      4,237 + 4 SRAMs    536.5 to 582.3
u_bank2      4,237 + 4 SRAMs    546.0 to 591.9
u_bank3      4,237 + 4 SRAMs    410.2 to 456.1
u_engine     2,743 + 4 macros   563.0 to 619.6
==========  =================  ==============================

Insertion reaches 678.4 ps against 595, and skew 336.5 ps against 100. Each
partition is within 52 ps of itself, but the top's tree delivers the four
banks' clock pins 220 ps apart, since it balances the partitions' pins by
their views' latency and not through their root gates. Setup is -1,073.5 ps
at SS (into bank 2's request queue) and hold -134.9 ps at FF. In shift mode
setup reads -3,676 ps on ``scan_en`` to the fabric-clock registers, which
the functional crossing bound of 1,111 ps from ``dir_clk`` to ``fab_clk``
still covers.

The top's sign-off run (P17) passed 19 checks, among them mutants (26 of 30
and 16 of 20), coverage, gatesim, rtl, equiv and power (170.7 mW). It failed
on slack, clock port skew (80.4 ps against 55.6 ps at SS on the message
port), electrical (165 slew faults, worst 4.0 ns), routing and LVS (the
handler command pins on M6 at the west edge short to the M6 straps, which
also gives four M6.AUX.3 faults in DRC), IR drop (12.0% on VDD) and on
structure and crossings, for which the top's configuration had no entries
yet. The entries are now written, and were not run again in this pass.

The second bank build
---------------------

P18 rebuilt the bank in its own folder with the input port buffers, the
SRAM clock buffers and the routed repair margins. Routing left -109 ps,
which the ECO closed with 507 SLVT cells (+16.5 ps, hold +4.9 ps at FF).
Sign-off's clocks, slack, routing and structure checks passed on it (clock
slew within 60 ps at TT, every input buffered). Electrical still failed:
20 pins at up to 437 ps slew at SS, among them scan inputs of the update
stage. P18 is not the bank that the top was built on.

Own checks on the routed databases
----------------------------------

===============================  ==========================================
check                            result
===============================  ==========================================
scan shift                       every chain shifts: bank 6 x up to 707,
                                 engine 6 x up to 458, and all 34 chains
                                 (21,594 flops) through the top
utilization                      bank 51.0% start, 52.3% final; engine
                                 32.6% start (miss), 35.6% final
top channels                     12.00 um at the widest
SLVT share                       bank 0%, engine 3.9%, top 9.2%, whole
                                 hierarchy 1.3%
idle power (estimate)            9.1% of full load at SS (4.06 of 44.64 mW),
                                 6.8% at TT
flat timing                      FAIL, see above
===============================  ==========================================

The idle figure propagates activity from the workload run's idle window on
each level's netlist, with the SRAMs left out, so it is an estimate.
