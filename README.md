# Indri-DIR

Indri-DIR is the home directory of one slice of a 128-core server processor.
It tracks up to four sharers of each of 8,192 lines (4 banks, 256 sets, 8 ways)
in limited pointers, locks a line and traps to a software handler when a read
would need a fifth pointer, and answers GetS, GetM, PutS and PutM requests
with grants, invalidations, Nacks and PutAcks. It is built in ASAP7 at
900 MHz as four bank partitions, one engine partition and a top, with 18
SRAMs, and is implemented by the team's own Yosys and OpenROAD Tcl flow.

![The top level after placement](runs/indri_dir_place.png)

The top level after placement in the plan's outline (run P6). The design is
**not signed off**: every level is placed, the bank and the engine have clock
trees and the bank is globally routed, but no level has a GDS or a whole
`signoff run` yet (see Open items).

## Targets and results

Figures from placement rest on ideal clocks and on the typical-only SRAM
views, so they are estimates. Each names its run in [runs/runs.rst](runs/runs.rst).

| target | specification | measured | run |
|---|---|---|---|
| clock `dir_clk` | 900 MHz (1,111 ps) at SS, 0.63 V, 100 C | bank +80 ps, engine -9 ps, top +23 ps WNS at placement | P4, P5, P6 |
| grant latency, no invalidation | at most 9 cycles | 9 cycles (`FIGURE grant_latency_cycles`) | bench `+test=workload` |
| sustained requests spread over banks | at least 0.99 a cycle | 1.00 (`FIGURE requests_per_cycle`) | bench `+test=workload` |
| placed cells | about 109,000 | bank 26,563 x 4, engine 14,935, top 9,373: about 130,600 | P4 to P6 |
| starting utilization | 51% in both partitions, at most 56% with the drop | bank 51.0% at 132 x 142.08 um; engine 50.9% at 19.8 um wide, which does not route (open) | P7, P8, P11 |
| partition skew after its tree | 100 ps through the hierarchy | bank 90.6 ps, engine 95.6 ps at SS, inside each partition | P9, P10 |
| bank update loop margin | 80 ps kept for the final drop | 85.9 ps at placement | P4 |
| scan chains | 34, at most 800 flops each | bank 6 x at most 707, engine 6 x 457, top 3 + 1 | P4 to P6 |
| SLVT share | at most 35% of cells | 0% | P4 to P6 |
| skew, insertion delay | 100 ps, 595 ps through the hierarchy | not measured yet | |
| idle power | at most 15% of full load | not measured yet | |
| static IR drop | 1% a partition, 2% top | not measured yet | |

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
| `make test` | the landing checks: reference model, bench on the RTL at every level, four-state reset check, the bank through global placement with its floorplan and scan checks, early constraint checks of every level |
| `make model` | builds and runs the Murphi models (outside CI, about 7 minutes) |
| `make place` | every level through placement |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each |
| `make bank-place`, `engine-route`, `top-finish`, ... | one stage of one level |

`build/` holds every result and may be a link to a cache folder.

## Verification

The top-level testbench (`tb/`) has twelve runs, written from the interface
specification, which together take about 30 s. All pass on the RTL at every
level's configuration, and the mutants drawn by `signoff` are caught within
the bars at the top level (26 of 30 and 15 of 20, against 85% and 70%). In
the bank's own modules it catches 26 of 30 and 19 of 20. The bank's four
survivors cannot be seen at the ports: an SRAM address bit inverted on every
lookup and drain, which the clear of every row hides, two pseudo-LRU bits left
uncleared in one set, which the eight fills that come before any victim
choice rewrite, and a term of the admission count that only delays a request
by a cycle. In the engine's modules the bench catches 25 of 30, which misses
the bar and stands in the pending list. Each level also has a unit testbench in
`tests/unit/`, and the Murphi models pass with every broken variant failing.

## Open items

Every miss stands in [signoff/pending](signoff/pending) with its figure. The
main ones are the engine's outline, which does not route at 51% starting
utilization, the routing and GDS of every level, and the measurements that
only a routed design gives (flat clock skew and insertion, idle power, IR
drop). The RTL is not frozen yet.
