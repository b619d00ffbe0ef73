# Indri-DIR

Indri-DIR is the home directory of one slice of a 128-core server processor.
It tracks up to four sharers of each of 8,192 lines (4 banks, 256 sets, 8 ways)
in limited pointers, locks a line and traps to a software handler when a read
would need a fifth pointer, and answers GetS, GetM, PutS and PutM requests
with grants, invalidations, Nacks and PutAcks. It is built in ASAP7 at
900 MHz as four bank partitions, one engine partition and a top, with 18
SRAMs, and is implemented by the team's own Yosys and OpenROAD Tcl flow.

![The top level after routing, fill and the last clock trim, cells shaded by unit](runs/indri_dir_p80.png)

The top level after routing, fill and the last clock trim (run P80), with the
partitions as blocks and the top's own cells in the channels shaded by unit.
Every level of the base passes sign-off (SIGNOFF PASS) on its final
database: the bank in P44, the engine in P45 and the top in P80, on those
partitions. P80 carries the register port's two reset mends (1994bad,
d367870; see RTL freeze) and the top's own ECO settings (0df81cf), with its
ECO run again by make from the routed database of P77, the same RTL's first
layout, which had failed sign-off on two slew items across the engine (see
[runs/fifteenth_pass.rst](runs/fifteenth_pass.rst) and
[runs/fourteenth_pass.rst](runs/fourteenth_pass.rst)). Flat timing through
the hierarchy meets setup, hold, insertion and skew (97.5 ps) in both modes,
the scan chains shift through all three levels, the hand-off views pass
their checks, and every target script passes but the engine's 51% start and
two reserves for the drop, the bank's 80 ps on its update loop and, new in
P80, the top's 220 ps at the ingress write (210.1 ps), which stay open in
[signoff/pending](signoff/pending). The partitions were rebuilt by make
from an empty build folder, identical to P44 and P45, in the fourteenth
pass; the base before the mends (P44, P45 and the top's P50) was rebuilt
identical from a clean checkout of 1d0e020 (P76, see
[runs/thirteenth_pass.rst](runs/thirteenth_pass.rst)). The final drop is written,
modelled and passes its bench and mutant checks. Its bank signs off in the
base's frozen floorplan (P71, with four clock buffers of its tree moved to
their leaves in its ECO), and so does its engine (P60). Its top, on them,
signs off too (P75, SIGNOFF PASS, see
[runs/thirteenth_pass.rst](runs/thirteenth_pass.rst) and
[runs/twelfth_pass.rst](runs/twelfth_pass.rst)): its five partition reset
registers are kept apart, its clock-tree stage keeps 30 ps of hold on input
ports toward its own registers, its skew trims share pads between sibling
groups, and its ECO's second round pads the clock groups that lie under the
partitions' earliest register on the first round's routed wires. Flat timing
through the drop meets setup, hold (+5.1 ps at FF), insertion (566.7 ps) and
skew (95.8 ps against 100 ps; 119.3 ps in P74). Every target script passes
on the drop, idle power among them (14.9% of full load at SS, against 15%),
and its scan chains shift through all three levels.
`signoff run --release` passed at all three levels of the base on P44, P45
and P50, on the top of P80, and of the drop on P71, P60 and P75.
The delivered drop (P71, P60, P75) predates all four of the latest mends:
the register port's two reset mends (1994bad, d367870), the drop's five
engine message credits (12a1a5a) and the shift-mode Liberty models
(48494de). Its bank was laid out through its route stage from e26ebe7 and
in its ECO and after from 19370b1, its engine through its route stage from
7e1b1e4 and in its ECO and after from 9b8a9c7, and its top through its
route stage from 449ff44 and in its ECO and after from 3037601. So the
delivered drop can end a register read OKAY with the previous read's data,
can repeat the last register write on `fab_rst_n` alone, and sends at most
four engine messages in five cycles. `make REVISION=coarse handoff` built
its views from those databases before the shift models existed: its Liberty
models carry no check on `scan_en`, and no hand-off of the drop with the
shift models has been built or checked. Of the drop's layout with the
mends, its bank and its engine finished their route stage, from 48494de
(P78, P79) and again from c0a0d66 in the base's floorplan databases (P81,
P82, see [runs/sixteenth_pass.rst](runs/sixteenth_pass.rst)), and no later
stage; its top finished synthesis and no later stage.
Release 1.0 is not yet declared: the drop has not been laid out on the
changed RTL nor rebuilt from a clean checkout, P80 has not been rebuilt from
a clean checkout, and the base's update-loop and ingress-write reserves stay
open.

## Targets and results

Each figure names its run in [runs/runs.rst](runs/runs.rst). SRAM power and
every SRAM delay rest on the kit's typical-only views, so the power and the
slack figures are estimates in that respect. P44 and P45 were built from
7f06fe5 (through the route stage from 4f6510b, whose stages before the ECO
are the same). P49 is the top on them, built from a65dca2 through its route
stage and from 4d31253 in its ECO, and P50 adds the last clock trim of
2c554f2 to P49's ECO database. P76 rebuilt all three from 1d0e020 in a
clean clone, identical to P44, P45 and P50. P80 is the top with the register
port's mends, built from d367870 through its route stage (P77) and from
0df81cf in its ECO and after. P22 was built from 3a3120a with the RTL of
that time.

| target | specification | measured | run |
|---|---|---|---|
| `dir_clk` in each partition | 900 MHz (1,111 ps) at SS, hold at FF | bank +22.8 ps setup, +5.2 ps hold (P44); engine +9.2 ps setup, +6.6 ps hold (P45); both from sign-off | P44, P45 |
| `dir_clk` at the top | the same at the top's ports and registers | +20.0 ps setup at SS, +4.7 ps hold at FF (+1.6 ps at FF in shift mode, the worst hold), from sign-off, on P44 and P45 (P80); P50, before the register port's mends: +18.2 ps and +2.8 ps | P80, P50 |
| `dir_clk` flat | the same through the hierarchy | +16.5 ps setup at SS, +4.7 ps hold at FF, shift setup +295.0 ps and hold +1.6 ps (P80); -9.3 ps setup from `req_valid` before the top's port setup swaps (P77); -213.6 ps (P22) | P80, flat timing |
| insertion delay, skew | 595 ps, 100 ps through the hierarchy | 547.6 ps, 97.5 ps at SS (P80); 542.7 ps, 92.7 ps in P50; 132.7 ps in P22 | P80, flat timing |
| grant latency, no invalidation | at most 9 cycles | 9 cycles (`FIGURE grant_latency_cycles`) | bench `+test=workload` |
| sustained requests spread over banks | one a cycle | 1.00 (`FIGURE requests_per_cycle`) | bench `+test=workload` |
| placed cells | about 109,000 (an estimate, see the specification's cell counts) | bank 28,944 x 4, engine 26,960, top 11,948: 154,684 | P44, P45, P80 |
| starting utilization | 51% in both partitions, at most 56% with the drop | bank 51.0% (52.7% final); engine 47.5% (52.1% final), below the start | P44, P45 |
| top channels | at most 12 um | 12.00 um | P80 |
| SLVT share | at most 35% of cells | bank 0.0%, engine 4.0%, top 9.2%; 1.4% of the hierarchy | P44, P45, P80 |
| idle standard-cell power | at most 15% of full load | 13.9% at SS (5.22 of 37.44 mW), 10.9% at TT, simulated on the routed netlists with the SRAMs' read data held; the SRAMs have typical views only, so an estimate in that respect | P44, P45, P80 |
| static IR drop | 1% a partition, 2% top, 3% in all | bank 0.27%, engine 0.62%, top 0.94% (VSS; VDD 0.84%) | sign-off of P44, P45, P80 |
| reserves for the drop | 80 ps on the bank's update loop, 220 ps at the ingress write for the region match | update loop 47.7 ps (P44, missed), ingress write 210.1 ps (P80, missed; 286.8 ps in P50), flow's extraction | `scripts/check_reserves.tcl` |
| scan chains | 34 of at most 800 flops, shifted in simulation | bank 6, engine 6, top 3 + 1; all 34 chains (23,278 scan flops) shift through the routed netlists | P44, P45, P80 |
| DRC, LVS | no error | clean at every level; no router marker | P44, P45, P80 |
| sign-off verdict | SIGNOFF PASS at every level | bank PASS (P44), engine PASS (P45), top PASS (P80, mutants 90% and 80%) | P44, P45, P80 |

## RTL freeze

The RTL is frozen at commit 7454baa. A later RTL change needs a reason from a
report, a review or a failing test. The outlines that go with it are derived
in the specification (Sizes and floorplan).

| level | outline (um) | starting utilization |
|---|---|---|
| `indri_bank` | 132 x 142.08 | 51.0% |
| `indri_engine` | 30.6 x 296.16 | 32.6%, below the 51% start (a 51% spine does not route) |
| `indri_dir` | 318.6 x 320.16 die | channels of 12 um |

Changes after the freeze, each with its reason:

| commit | change | reason |
|---|---|---|
| 93685ec | the pending-write table's `entry_line`, `entry_count` and `entry_kind` declared packed | the engine's `rtl` check (P16) paired 434 registers with the wrong RTL flops, because synthesis had merged the unpacked arrays into four-entry words |
| 9fb1207 | the engine's round-robin pick takes the first requesting bank at or after its pointer | it took the farthest, so the bank just served kept the highest priority in the pending-write completions, the trap writes and the cluster fan-out; seen while tracing the order of a bench section's completions |
| 3a3120a | the pending-write tags read through a per-entry wire | the four-state reset check in Icarus rejected a part select after a variable index into the packed arrays |
| 710adfa | the trap queue is a first-in first-out queue over all 128 rows of its register files; a PutS or PutM to an O line is answered with PutAck at once and reported to the handler without a lock; each lock keeps its fields in the locked-line table's flops | the requirements' 128 records: each record stayed at the row of its lock index, so at most 32 could wait and 96 rows of each register file were never written (design review G3) |
| 6bc1603 | a parity record waits while a lock holds its way; an unlock answers only a read overflow or write owned trap, and reply 3 is reserved | faults found by the review of the new queue: a parity unlock could release a way that a read overflow trap still held, and reply 3 to lock 0 answered another trap (design review H2, H3) |
| 530ee3b | the chosen trap's lock fields are staged one cycle before the lock table is written, and a handler command reads them through a registered one-hot index | the lock table's write and read missed setup by about 105 ps at global route (P31) |
| 6afa4d3 | the lock table's fields declared packed | sign-off's `rtl` check paired 111 of P32's registers with the wrong RTL flops, because synthesis had built the unpacked arrays into words (as in 93685ec) |
| f1f6aa0 | the engine's command register has a copy for each long edge (`cmd_data_west` to banks 0 and 2, `cmd_data_east` to banks 1 and 3) | flat setup missed by 213.6 ps at SS, because the single east-edge bus reached the western banks only round the engine's south end (P22, flat timing; design review F4) |
| 234eb28 | the engine's occupied flags are kept as one net ahead of `busy` | synthesis put the reset input, whose budget leaves it 680 ps late, at the head of the flags' five-gate AND tree, and `busy` missed setup by 13.8 ps at sign-off (P40) |
| 1994bad | the register file's access is held off while its handshake clear is asserted, and the paths from `fab_rst_n` into `dir_clk` registers are bounded to 1.111 ns | `fab_rst_n` alone could repeat the last register write: its clear reached the acknowledge toggle and the request synchronizer on different edges, and the access was high for one cycle (interface specification, Reset); the unit test `tests/unit/top/regfile_reset.sh` repeats the write before the change |
| d367870 | the slave loads its read data on the answer alone | a `dir_rst_n` that reached the read data enable and the state register on different `fab_clk` edges ended a read OKAY with the previous read's data; the unit test `tests/unit/top/slave_reset.sh` shows it before the change |

The engine under the top (P20) was synthesized from 9fb1207. signoff's `rtl`
check proves its routed netlist equal to the RTL of 3a3120a.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package, SRAM, clock gate and synchronizer wrappers), `bank/`, `engine/`, `top/` |
| `sim/` | simulation models of the kit's SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `tests/` | unit testbenches of each level, the four-state reset check, test inputs (`cases/`) |
| `model/` | the reference model (`ref/`) and the Murphi models (`murphi/`) |
| `sdc/` | constraints by level and mode (`func`, `shift`) |
| `flow/` | the flow, one Tcl script a stage, and the settings of each level |
| `designs/` | design descriptions, written by `scripts/make_designs.py` |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, partitions, models, design review, integration |
| `runs/` | the run table, run records and layout pictures |
| `eco/coarse/` | the final drop's RTL and bench changes, as patches to a copy of the base |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
its sign-off: only `SIGNOFF PASS` from `signoff run signoff/NAME.toml` is
signed off. It also needs Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog 13, KLayout with its Python module, the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), Python 3,
and, for `make model` only, Debian's `rumur`.

## Commands

| command | what it does |
|---|---|
| `make test` | the landing checks: reference model, bench with coverage and mutants at every level, the final drop's bench at every level, the register file's and the slave's reset unit tests, four-state reset check, scan, Liberty `scan_en` and target-script self-tests, the bank through global placement with its floorplan and scan checks, early constraint checks of every level |
| `make model` | builds and runs the Murphi models (outside CI, about 7 minutes) |
| `make place` | every level through placement |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, then the project's own checks below; `KEEP_BUILD=1` keeps levels already built for the stamps to judge, `RECORD=1` writes the figures to `runs/signoff.csv` |
| `make targets` | utilization, top channel widths, SLVT share, IR-drop split and idle power against the specification's targets |
| `make flat-timing` | setup, hold, insertion delay and skew through the hierarchy, in sta, for each mode at SS and FF |
| `make scan-sim` | a shift through every scan chain of every level's routed netlist |
| `make bank-place`, `engine-eco`, `top-finish`, ... | one stage of one level (synth, floorplan, gpl, place, cts, route, eco, finish, views; the top also has `top-clock-trim`, a last trim by flavor after its ECO); a level's ECO settings, where it has any (`flow/levels/LEVEL_eco.tcl`, the top's), are read from the ECO on, so that the stages before stand |
| `make handoff` | the hand-off views of every level (GDS, LEF, Liberty of each mode at SS, TT and FF, netlist, SPEF, SDC of each mode) with a manifest, in `build/handoff/base`; it fails unless the clock-to-output falls from SS to FF and `scan_en` carries a setup and a hold check in every shift-mode model |
| `make bench` | the bench and design checks of `signoff` for every level's configuration |
| `make REVISION=coarse ...` | the same targets for the final drop: sources patched from `eco/coarse/` into `build/coarse/src`, built in `build/coarse` inside the base's frozen floorplan, with a level's own drop settings from `flow/levels/coarse/` where there are any (`LEVEL.tcl` for every stage, `LEVEL_eco.tcl` for the ECO and the stages after it, so that the stages before stand; the top's reads the base's ECO settings too); `targets`, `flat-timing` and `scan-sim` then read `build/coarse`, the drop's sign-off reports in `build/signoff/<level>_coarse` and its patched bench, and hold the update loop and the ingress write to setup alone, since the drop spends their reserves, and the floorplan to the 56% ceiling |

`build/` holds every result and may be a link to a cache folder.

## Verification

The top-level testbench (`tb/`) has twelve runs, written from the interface
specification, which together take about 30 s. All pass on the RTL at every
level's configuration. At the top level the mutants drawn by `signoff` were
caught within the bars in the sign-off of P22 (26 of 30 and 16 of 20, against
85% and 70%), and on the RTL with the 128-record trap queue the draw catches
27 of 30 and 16 of 20 (90% and 80%, the parity run's two newest checks
included). In
the bank's own modules it catches 26 of 30 and 19 of 20. The bank's four
survivors cannot be seen at the ports: an SRAM address bit inverted on every
lookup and drain, which the clear of every row hides, two pseudo-LRU bits left
uncleared in one set, which the eight fills that come before any victim
choice rewrite, and a term of the admission count that only delays a request
by a cycle. In the engine's modules it catches 28 of 30 and 18 of 20 (two
and one more are proved equivalent). The engine's two survivors cannot be seen
at the ports. One makes bank 2 look as if it had a free lock index once its
indexes 16 to 20 are held, which differs only when all eight are held. A bank
sends a locking trap only with a lock credit, and that credit comes back after
the unlock has freed its index, so no locking record ever waits on a full
bank. The other inverts the write-credit term of bank 0's `wake`. The wake
then stays high, except in the cycle after a write credit to bank 0 that no
other term covers, which costs power and holds a transfer to bank 0 back by
that one cycle. The credit itself still lands, since the wake was up in the
cycle before it was sent. The fixed grant latency does not involve the
engine, and the record-credit bound of the interface specification
(Transactions) leaves room for the extra cycle, so all twelve runs pass with
this mutant, record-credit checks included.
At the top, the parity run holds a parity record behind a GetS whose write
invalidates the owner, so the record's S entry tells that write from a GetM,
and it takes 130 parity traps, so that bit 23 of ERR_LOG is read as 1. Of the
top's three other survivors, two cannot be told apart by the interface
specification. Bit 97 of bank 1's output-queue entry is bit 6 of the line
(PA[12]), which is 0 for every line that bank 1 holds. The west merge's
preference update changes only the order between the replies of a side's two
banks, which the specification leaves free (Order). The third drops the
command-credit term of the engine's occupied flag, and no run sees it.
Coverage is 100% of lines and branches in the partitions and 99.8% at the
top. Each level also has a unit testbench in
`tests/unit/`, and the Murphi models pass with every broken variant failing.
Two unit tests of the top's register port split a reset's arrival across
two edges by forcing flops: `regfile_reset` clears the register file's
acknowledge toggle an edge before its request synchronizer and the reverse,
and checks that a held ERR_INJECT write is not applied again;
`slave_reset` asserts `dir_rst_n` 20 ps before each edge of a read's and a
write's data phase, with the slave's state register late, with its
handshake flops late and with no split, and checks that no read ends OKAY
with data other than the register's. Each fails on the RTL before its mend
(1994bad, d367870) and passes after it.

## Final drop

The final drop (revision `coarse`, the coarse-vector fallback of the
specification's Final drop section) is kept as patches in `eco/coarse/`,
which make applies to a copy of the base (`make REVISION=coarse sources`), so
the base's RTL and scripts stay as they are. Its protocol is settled in the
specification and the interface specification (Coarse revision), checked in
its own message and pipeline models (`make model`: 4,532,288 and 869,955
states, every broken variant failing) and covered by design review rows D1
to D5. Its RTL and its bench were written apart from each other, and every
base and coarse run of the bench passes on it, with `FIGURE
grant_latency_cycles` 9 and `FIGURE requests_per_cycle` 1.00 in the coarse
workload ([runs/coarse_bench.rst](runs/coarse_bench.rst)). Synthesis gives
11.5% more standard-cell area over the slice (bank +14.7% cells, engine
+3.4%, top +36.9%).

The drop's bench now has coverage and mutant runs: the top's and engine's
mutant checks pass on the drop. The bank's caught 25 of 30 (83.3%, bar
85%) until two tests were added from the specification (`coarse_every_way`,
`coarse_handler_vector`); with them it catches 26 of 30 (86.7%) and 19 of 20
in the control draw, and passes. Survivors 21, 22, 23, 31 and 109 stay
listed as the bench's misses
([runs/coarse_bench.rst](runs/coarse_bench.rst)). The drop's bank signs off in the base's frozen floorplan
(P51, SIGNOFF PASS: +23.6 ps setup, +5.2 ps hold, 33,886 cells, 55.4% final
utilization, pins, pin order and outline unchanged from P44), and its update
loop, with the mode select in it, meets setup by 28.2 ps. The drop's engine
needed less of M3 and M5 held in reserve to route globally at the handler
entry (its own settings in `flow/levels/coarse/`), and was stopped in
detailed routing (P52); see
[runs/sixth_full_pass.rst](runs/sixth_full_pass.rst).

The drop's engine and top reroute only the nets that an ECO round touched
(`eco_reroute touched` in their drop settings). On P51's routed database a
touched round took 15 minutes against 45 for the full reroute, and settled
a round earlier (P53). The base's levels and the drop's bank keep the full
reroute: rebuilt under the new ECO scripts, the base's bank from a clean
clone (P54) and the drop's bank from its routed database (P55) came out
identical to P44 and P51. The drop's engine stops detailed routing after 30
iterations and leaves its last markers to the ECO (P57). One M2 spacing
marker stayed there through two touched rounds (P58): the clock root's wide
M2 wire runs along the row over the pin of the cell at the marker. From
round 2 on, a touched round now moves the cell under a marker that the round
before left, to a free place in its own row or a neighbouring one, or
mirrors it (92d45e6, 9b8a9c7). In P60 the cell moved one row down and 12
sites east, and round 2 routed with no marker. The drop's engine signs off
in the base's frozen floorplan (P60, SIGNOFF PASS: +9.6 ps setup, +5.0 ps
hold at FF, 23,549 synthesized cells, 53.2% final utilization, pins, pin
order and outline unchanged from P45); see
[runs/eighth_pass.rst](runs/eighth_pass.rst). Its drop bank's scan chains
(6 chains, 4,247 flops) shift through P51's netlist, and the engine's (6
chains, 4,496 flops) through P60's. The drop's top routes with no overflow
and no marker (P62), but misses setup by 160 ps after the ECO's flavor swaps
on one group of paths: the request's tag bits into the ingress entries'
coarse bit, through the region match. Laid out, the match with the tag's
fan-out to the 16 comparators takes about 600 ps from the pin, against the
220 ps that the specification estimated for it. The drop's RTL now matches
a registered copy of the written tag in the cycle after the write
(`eco/coarse/0111-rtl-ingress-match-after-write.patch`), and an entry that
is selected in that cycle gives the match directly, so the grant keeps its
9 cycles. The drop's top bench passes on it (grant 9 cycles, 1 request a
cycle), with a new run that uses all 16 region registers at once
(`coarse_every_region`); see [runs/eighth_pass.rst](runs/eighth_pass.rst).

Laid out with that RTL (P65), the drop's top met setup after the ECO's
flavor swaps (+21.4 ps), and the ingress paths left the worst group: the
match has 388 ps to spare and its path into the dispatch register 317 ps at
the clock tree (P63), so the match stays off the dispatch path's critical
select. The clock tree did not: the partitions block M1 to M6 and the top's
only layer above them runs north and south, so a wire crosses the engine only
through the south or north channel, and the tree builder, which places
buffers by the sinks' geometry alone, fed east-channel sinks from buffers in
the west channel (one net routed about 200 um round the engine). Its trim
then padded the tree to 649.8 ps with 756 delay buffers, and the touched ECO
reroute could not route the 1,383 new cells (5,370 markers). The drop's top
now splits its register tree at the clock entry into a west and an east
half, moves any buffer of a half that legalization put across the engine
back beside its sinks, keeps both halves' buffers in the south channel, and
reroutes fully in each ECO round as the base does (38bc18d, d8127c6).
`scripts/check_reserves.tcl` reports the drop's region match and its path
into the dispatch register. See [runs/ninth_pass.rst](runs/ninth_pass.rst).
P67 routes clean and passes sign-off's slack check (+12.5 ps setup, +5.4 ps
hold), but 26 clock pins exceeded the TT clock slew, one ECO repeater its
slew limit, and flat skew (113.0 ps) came mostly from the drop's bank, three
of whose level-4 clock buffers stood across two SRAMs from their leaves. The
drop's bank now moves those buffers to their leaves in its own ECO settings
(`flow/levels/coarse/indri_bank_eco.tcl`), which brought its registers
within 223.7 to 318.4 ps and signs off (P68). The drop's top cuts leaf nets
over 60 um into parts, places ECO repeaters of nets between the vertical
channels round the engine's nearer end, and keeps 12 ps of hold at FF on
partition inputs. P70 clears the repeater's slew and all but two slew pins,
but its top registers came out up to 70 ps after the rest, with the port
registers' skew, flat insertion and flat hold failing
([runs/tenth_pass.rst](runs/tenth_pass.rst)). The cause was the ECO's skew
trim on extracted parasitics: a group's first pad takes the group driver's
place on an extracted net, where the pad's input reads no wire delay, so the
trim's next round padded such groups again. The drop's top file now counts
that feed wire, cuts leaves again until no part spans over 60 um, and keeps
25 ps of hold on partition inputs (3751844); the drop's bank also moves the
moved buffers' parent (P71: 224.7 to 310.7 ps, SIGNOFF PASS). P72, the top on
them, passes the clock checks and flat insertion and skew; an ECO repeater
on the reset net and flat hold at the handler port remained
([runs/eleventh_pass.rst](runs/eleventh_pass.rst)). Synthesis had merged the
five equal partition reset registers into one, which drove reset pins on
both sides of the engine; they are now kept apart. The top's clock-tree
stage adds delays after input ports whose paths to its own registers keep
under 30 ps of hold at FF, since flat timing starts those paths 17.2 ps
earlier (P72). Its trims pad with BUFx2 at the clock-tree stage and share
pads that siblings would each get ahead of their common driver, which took
the P72 tree's 852 pads, 1.60 of the top's 5.67 mW at idle, to 236. The new
placement needed more global-routing room on M5 and M7 (P73), and the ECO's
trim pads with BUFx4 on a step of at least 25 ps (P74). P74 signs off
(SIGNOFF PASS), with flat skew its one miss
([runs/twelfth_pass.rst](runs/twelfth_pass.rst)): its ECO's trim had left
some east-half leaves up to 34.7 ps under the partitions' earliest register,
more than the last clock trim's flavor swaps can lift. The ECO's second
round now pads such groups on the first round's routed wires (3037601), and
P75 signs off with flat skew at 95.8 ps
([runs/thirteenth_pass.rst](runs/thirteenth_pass.rst)).

The drop's engine sends one message a cycle
(`eco/coarse/0140-rtl-engine-message-rate.patch`): its credit loop to the
top's engine message buffer takes five cycles, so the base's four credits
let a multicast send only four Invs in every five cycles. The drop has five
credits, an eight-entry engine buffer and a 16-entry arrival record in the
message port. The drop's bench times three multicasts (`coarse_message_rate`,
`eco/coarse/0204-bench-engine-message-rate.patch`): before the patch 7 Invs
took 8 cycles, 127 took 158 and 11 took 13, and the run failed; with it each
multicast sends on consecutive cycles and the run passes. The base keeps
four credits and states at most four engine messages in five cycles (the
interface specification, Latency and throughput).

## Open items

The base's misses that stay open stand in [signoff/pending](signoff/pending)
with their figures; the drop's misses are here and in its run records, the
latest [runs/sixteenth_pass.rst](runs/sixteenth_pass.rst). The main ones are:

* The drop's levels are not laid out with the mends or with its five engine
  message credits: its bank and its engine finished their route stage (P78
  and P79, and again P81 and P82) and no ECO stage, and its top finished
  synthesis only. From an empty build folder, the four partitions' route
  stages took 2 to 2.5 hours side by side, and each ECO round of the bank,
  which reroutes the whole block, about 50 minutes at ten threads (sixteenth
  pass). The delivered drop (P71, P60, P75) sends
  at most four engine messages in five cycles.
* The base's top of P80 keeps 210.1 ps at the ingress write, under the
  220 ps reserved for the drop's region match: the ECO's clock-sink move took
  a far register off the ingress flops' leaf, which then became the earliest
  clock group (421.4 ps, against the request ports' budget reference at
  512.9 ps), and the last clock trim lifts only groups under the partitions'
  earliest register. Setup and flat timing pass on the path; the drop
  matches the region one cycle later and needs no such reserve.
* The base's top of P80 keeps 2.5 ps of flat skew to spare (97.5 ps against
  100 ps) and 1.6 ps of hold at FF in shift mode, at sign-off and in flat
  timing alike.
* The top's own sign-off times the partitions through their functional
  Liberty models in both modes, since its configuration takes one model of
  a block for each corner; the partitions' `scan_en` pins are timed in
  shift by flat timing only.

* The base was rebuilt from a clean checkout (P76) in two make runs in one
  clone, the partitions side by side first and then `make signoff
  KEEP_BUILD=1`, not in one `make signoff` from the empty folder, which takes
  the levels one at a time (about six to seven hours, estimated from P76's
  stage times). The drop has not yet been rebuilt from a clean checkout.
* In the base, every ECO round reroutes the whole block, the clock nets with
  it, so its slew repairs move from round to round and its first round's
  clock trim drifts. The last clock trim by flavor (2c554f2) mends the top's
  skew. The touched reroute (3829b8b) is used only by the drop's engine, so
  that the base's signed-off databases stay as built.
* The ECO's hold round can move clock buffers to RVT. The top's trim puts
  them back (0876b0b); the ECO script itself should skip them, which reruns
  every level's ECO.
* The engine starts at 47.5%, below the 51% start, because a 51% spine does
  not route (three attempts, runs/engine_utilization.rst).
* Flat skew through the drop passes with 4.2 ps to spare (95.8 ps against
  100 ps, P71, P60 and P75): the drop's bank keeps 81.6 ps of spread inside
  it (below), and after the ECO's touch-up the clock-trim stage found the
  top's earliest group 0.6 ps under the partitions' earliest register, by
  its own measure.
* The drop's idle power passes, but narrowly: 14.9% of full load at SS
  (5.88 of 39.47 mW, P71, P60 and P75) against 15%, since the top's register
  tree is not gated and still carries its trim pads (253 in P75). It rests on the
  typical-only SRAM views, so it is an estimate in that respect.
* The ECO's hold pass at partition inputs can stop openroad (P74): it reads a
  pin's setup slack while walking a list of hold paths. The drop's top holds
  a copy that lists the pins first; the shared ECO script keeps the old
  pass, since changing it runs every level's ECO again.
* The drop's bank keeps 81.6 ps of clock spread inside it (P71), which
  leaves the rest of the hierarchy about 18 ps of the 100 ps flat skew (96.7
  ps in P72). Its `clkbuf_3_0_0` now stands beside its loads, so its input
  wire crosses the SRAMs instead, and the ECO's first flavor pass had put it,
  `clkbuf_4_1__f` and seven leaf buffers on RVT for hold.
* The bank's update loop keeps 47.7 ps against the 80 ps kept for the drop's
  mode select. With the select in it, the drop's bank meets setup on the
  loop by 28.2 ps (P51).
