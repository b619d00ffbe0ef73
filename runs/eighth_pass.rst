Eighth pass: the drop's engine signed off, and its top's ingress write
======================================================================

These runs (P59 onward in the run table) clear the last marker of the drop's
engine (P58), sign the engine off, and build the drop's bank and top on it.
The drop's top routes without a marker but misses setup by 160 ps at the
ingress write, where the region match sits.

The persistent marker (P57, P58)
--------------------------------

P57's detailed route, stopped after 30 iterations, left one M2 spacing
marker at (17.91, 142.99) um, at the handler entry: between ``_11881_``, the
net on pin B of ``_26465_`` (AO21x1 at 17.766, 142.83, orientation MX), and
the clock root net ``dir_clk_tree``. The ECO's touched reroute rerouted both
nets from their guides in rounds 1 and 2 of P58, and the router left the
same marker each time.

The routed DEF shows why: the root runs on M2 from x = 13.905 to 18.297 um
at y = 143.019 um, with the tree's non-default rule (18 nm wide, 36 nm
spacing), straight over the cell's pin B, whose M2 access sits at
y = 142.983 um. The two wires are 18 nm apart, half the rule's spacing, and
every access point of the pin along that row stays under the root's wire.

ECO marker nudge (92d45e6, 9b8a9c7)
-----------------------------------

From round 2 on, a touched ECO round moves the cell whose pin on a marker's
signal net lies under a marker that the round before left. Cells on clock
nets and sequential cells stay. The order:

1. by one to four free sites in its own row, nearest first;
2. else to the nearest free place in the two rows above or below, up to 40
   sites east or west, in that row's orientation;
3. else, where the cell's SYMMETRY allows, mirrored about its vertical axis in
   its own place.

Detailed placement checks every move. Since it resets each cell it places to
its row's orientation, a mirror is applied after it, and the round's
check_placement then checks it. The moved cell's nets are rerouted like any
other moved cell's.

P59 ran 92d45e6, whose nudge tried the mirror before any row change, since
the cell's row has no free site within four sites of it. Round 2 mirrored
``_26465_`` (R180) and its detailed route ended with a short on M2 between
``net3736`` and ``_11881_``, the cell's own pins A2 and B, at (17.94, 142.95)
um: the mirror moved pin B along the same root wire. Round 3 mirrored it back,
and P59 was stopped. 9b8a9c7 then put the move to a free place in a
neighbouring row ahead of the mirror.

P60 (9b8a9c7) reran the engine's ECO from P57's routed database:

=========================  ================================================
round                      what it did
=========================  ================================================
1                          1,889 SLVT swaps, 1 hold buffer, 3 resized cells;
                           17 nets rerouted, 3 of them at the route
                           stage's markers; the M3 marker cleared, the M2
                           marker stayed (as in P58)
2                          ``_26465_`` moved one row down and 12 sites east
                           (0.65 um); 5 nets rerouted; 0 markers after the
                           seventh iteration
3                          1 slew repeater, 1 resized cell; 4 nets
                           rerouted; 0 markers
=========================  ================================================

The ECO's own extraction read setup +10.3 ps and hold +25.1 / +5.4 ps
(SS / FF) before round 2, and setup +9.8 ps before round 3.

Sign-off of the drop's engine (P60)
-----------------------------------

``signoff run signoff/indri_engine_coarse.toml -D base=<base build> --record
-j 4`` on P60's final database: **SIGNOFF PASS**, 29 checks passed, with
antenna, rebuilt, levels, faults and record not applicable. The frozen check
holds the base's pins, pin order and outline (P45's database).

=====================  ==================  ==================
figure                 base (P45)          drop (P60)
=====================  ==================  ==================
setup slack, SS        +9.2 ps             +9.6 ps
hold slack, SS / FF    +22 / +6.6 ps       +25.1 / +5.0 ps
synthesized cells      23,100              23,549
cell area              3,892 um2           3,987 um2
utilization, final     52.1%               53.2%
wire length            263,168 um          264,221 um
power                  --                  6.55 mW
DRC markers            0                   0
=====================  ==================  ==================

The drop's utilization is from ``scripts/check_utilization.py --drop`` on
build/coarse (48.5% at the floorplan, 53.2% final, both within 56%). Power
and the register files' delays rest on the kit's typical-only views and are
estimates. The mutant check passed its bars with five survivors in the
out-arbiter's wake, the locked-lines table and the handler's row fetch,
listed in sign-off's report.

``SCAN_BUILD=build/coarse bash tests/scan/run.sh engine`` shifts through the
6 chains of P60's final netlist (4,496 scan flops) with no failure.

Running script files are read as they run (P59's bank)
------------------------------------------------------

The ECO script changed on disk at 9b8a9c7 while round 2 of P59's bank ECO
(the drop's bank, full reroute, four threads, started on 92d45e6) was in its
detailed route. OpenROAD reads a script file as it executes it, so after the
42-minute route that round read the new file from its old offset and stopped
on ``invalid command name "rlap"``. That run gave no result; the bank's ECO
was run again as P61 below. Flow scripts are not changed while a run reads
them.

The drop's bank again (P61)
---------------------------

The ECO scripts changed (92d45e6, 9b8a9c7), so make ran the ECO stage of the
drop's bank again from its routed database: ``make REVISION=coarse
BASE_BUILD=<base build> THREADS=8 bank-views``, at eight threads where P51 and
P55 ran at four. The nudge acts only in a touched round, and the bank keeps
the full reroute. Its three rounds repeated P51's (8 new cells; 1 new and 3
resized; 1 resized, each with 0 markers), and its final DEF is identical to
P51's (SHA-1 af54b730), so P51's sign-off stands for it. The detailed
router gave the same result at eight threads as at four, as it did on the
engine in P56.

The project's floorplan check (``scripts/check_floorplan.tcl`` with
``FROZEN_FLOORPLAN`` set to the base's final database) passes on both
partitions of the drop: outline, die and core unchanged, 0 of 4 (bank) and 0
of 2 (engine) macros moved, 0 of 354 and 0 of 922 pins changed, and every
chain stitched (bank 6 chains, longest 708 flops; engine 6 chains, longest
750).

The drop's top (P62): the region match misses at the ingress write
---------------------------------------------------------------------

``make REVISION=coarse BASE_BUILD=<base build> THREADS=11 top-finish`` on
P60's engine and P61's bank (9b8a9c7), from floorplan to ECO:

========================================  ===================  ===================
point                                     base top (P49)       drop top (P62)
========================================  ===================  ===================
synthesized cells                         --                   12,262
after the clock tree (setup WNS)          -10.3 ps             -261.2 ps
global route, after repair (setup WNS)    -219.4 ps            -179.6 ps
global route overflow                     0                    0
detailed route markers                    0                    0
ECO's extraction, before swaps            -216.1 ps            -213.8 ps
after the ECO's flavor swaps              -37.4 ps, then       -160.3 ps, after six
                                          +13.9 ps             rounds (1,262 SLVT)
========================================  ===================  ===================

Setup is at SS. Every path that misses is the ingress write: ``req_data``
(the request's tag bits) into the coarse bit of an ingress entry
(``u_ingress.data_q[57 + 58 i]``); the next group, the register file's read
data, meets by +32.4 ps. The worst path after the swaps (-159.2 ps, the ECO's
first round):

===============================================  ==========
segment                                          delay
===============================================  ==========
input budget (external delay from the tree)      445.0 ps
pin to the 16 comparators (three buffers,        178.0 ps
fan-out 12 at the last)
XNOR of tag and base                             99.4 ps
masked compare and 16-way OR (six gates)         237.0 ps
buffer, AND4 and NAND3 into the write select     82.4 ps
fan-out to the eight entries and their D mux     106.5 ps
===============================================  ==========

The specification gave the match about 220 ps at SS (estimate) against the
base's 233.6 ps (P22) and 286.8 ps (P50) on the ingress write. Laid out, the
match with its fan-out takes about 600 ps from the pin, since the tag bits now
drive 16 comparators besides the eight entries, and the region table's
registers sit away from the request pins. The base's top closes the same
group with the SLVT swaps alone; the drop's misses by 160 ps after them, more
than sizing and repeaters recover. The cure is in the drop's RTL, not in the
flow: match on a registered copy of the written tag in the cycle after the
write (one request is written a cycle), keep the result in a per-entry
coarse flop, and hand an entry that is selected in that cycle the match
directly. The match then starts at the clock edge instead of after the input
budget, and enters the dispatch path as data beside the oldest-entry select,
so the grant keeps its 9 cycles. A request then takes the region table as it
stands one cycle after its write. That change needs the specification,
reference model, bench runs and mutant bars of the drop again, and was not
made in this pass.

The ECO stopped in its first round's detailed route with ``DRT-1231`` (pin
``u_ingress.data_q[176]$_DFFE_PP_/SE`` without an access point): the error
that ``detailed_route`` raises holds only the message number, so the retry
found no net to reroute. The ECO now reads the router's log lines back
(``utl::teeStringBegin``) and takes the pin's net from the ERROR line. A test
script that raises the same error finds ``net2959``, the pin's net, and an
error line with no name still stops the round; the change has not yet run
in a detailed route. Since it changes the ECO script, make runs the ECO of
every level again on the next build.

The match a cycle after the write (0111)
----------------------------------------

``eco/coarse/0111-rtl-ingress-match-after-write.patch`` moves the match off
the ingress write. A 23-bit register takes the tag of the request written
each cycle (one request is written a cycle), and the 16 comparators match
that register in the next cycle. A written flag for each entry marks that
cycle: at its end the entry's coarse flop takes the match, and in it the
entry gives the match itself to the oldest-entry select, so that an entry
selected in the cycle after its write carries the right bit and the grant
keeps its 9 cycles. A request therefore takes the region table as it stands
one cycle after its write; the scoreboard already accepts either bit for a
request sent while a region write lands, which covers the earlier side, and
the message model allows either value.

Run on the patched copy of the drop's top, outside layout:

* ``signoff run signoff/indri_dir_coarse.toml --only design,bench``: 16 of
  16 bench runs pass, ``FIGURE grant_latency_cycles`` 9 and
  ``FIGURE requests_per_cycle`` 1.
* ``--only design,coverage,mutants``: coverage passes (5 of 5), and the
  mutant check passes its bars with 26 of 30 drawn mutants caught (86.7%,
  bar 85%) and 16 of 20 in the control draw (80%, bar 70%). One survivor
  was in the new logic's neighbourhood: survivor 8 makes the compare of
  one region register always true, so that a register with its coarse bit
  set matches every tag, and no run had a tag outside a coarse register
  while that register was in use beside others. ``+test=coarse_every_region``
  (``eco/coarse/0203-bench-every-region.patch``) writes all 16 registers
  as small coarse regions, converts a line inside each and traps a fifth
  GetS to a tag beside each. With it the bench passes (16 of 16 runs) and
  the mutant check catches survivor 8: 27 of 30 (90%) and 16 of 20 (80%).
  Survivors 15, 22 and 24 (all) and 93, 95, 104 and 107 (control) stay, in
  the bank's output queue and set state, the engine's out-arbiter and the
  top's merge and message port, none in the ingress.

The layout of the drop's top with this RTL has not been run, so whether the
match stays off the dispatch path's critical select is not yet shown.

Synthesis stamps of the drop by level
-------------------------------------

The drop's synthesis stamps hashed one stamp of the whole patched RTL, so the
change to the top's ingress would have made make synthesize and lay out the
drop's bank and engine again. Each level's stamp now hashes the files of its
own design file list (with the list), so a change to the top's RTL leaves the
partitions as they are. The new stamps differ from the old ones in name, so
the next build synthesizes the bank and engine once more; their netlists
come out identical, and the stages after synthesis, whose stamps hash the
netlist's content, stay.
