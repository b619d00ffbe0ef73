Runs
====

Each row is one run of the flow on one level, at SS with 5% derates, 33 ps
setup and 8 ps hold uncertainty. Before the clock tree the clocks are ideal.
Figures from stages before routing rest on the typical-only SRAM views, so
they are estimates.

=====  ============  ============  ===========  =========  ==============  ========  =====  ===========  =====  ==============
run    level         stage         WNS (ps)     TNS (ps)   hold SS/FF ps   overflow  DRC    cell area    util   commit
=====  ============  ============  ===========  =========  ==============  ========  =====  ===========  =====  ==============
P1     indri_bank    place         -42.8        -1,013     15 / 5          --        --     3,956 um2    56.8%  before 4330bac
P2     indri_engine  place         -317.8       -830,994   7 / -2          --        --     3,243 um2    47.7%  before 4330bac
P3     indri_dir     place         -1,157.3     -1,157     10 / 3          --        --     1,559 um2    --     before 4330bac
P4     indri_bank    place         +80.2        0          6 / -2          --        --     3,844 um2    56.1%  4330bac
P5     indri_engine  place         -9.4         -9         -7 / -10        --        --     --           35.6%  4330bac
P6     indri_dir     place         +22.6        0          22 / 4          --        --     1,559 um2    --     4330bac
P7     indri_bank    place         +60.9        0          -- / -4         --        --     --           51.2%  97b1ec8
P8     indri_engine  place         -27.2        -259       -- / -9         --        --     --           52.9%  97b1ec8
P9     indri_bank    cts           -20.0        -312       28 / 9          --        --     --           51.7%  97b1ec8
P10    indri_engine  cts           -2.7         -14        23 / 9          --        --     --           56.3%  97b1ec8
P11    indri_engine  global route  --           --         --              49,166    --     --           --     97b1ec8
P12    indri_bank    global route  -7.6         -39        26 / 8          0         --     --           --     97b1ec8
P13    indri_engine  global route  -90.3        --         --              22        --     --           --     255985d
P14    indri_bank    final         +8.9         0          26 / 6          0         0      3,954 um2    52.3%  255985d+
P15    indri_engine  final         -51.4        -1,893     8 / 7           0         0      2,457 um2    35.4%  255985d+
P16    indri_engine  eco           +10.0        0          8 / 5           0         0      2,457 um2    35.6%  affd386
P17    indri_dir     eco           -482.9       --         -116 / -130     0         14     --           --     affd386+
P18    indri_bank    eco           +16.5        0          16 / 5          0         0      --           --     affd386
P19    indri_bank    eco           +18.1        0          13 / 2          0         0      3,965 um2    52.3%  9fb1207+
P20    indri_engine  eco           +4.5         0          11 / -0.2       0         0      2,418 um2    35.1%  9fb1207+
P21    indri_dir     route         -159.9       -11,412    -23 / -98       0         0      --           --     9fb1207+
P22    indri_dir     eco           +3.2         0          8 / 1           0         0      1,675 um2    --     3a3120a+
P23    indri_engine  global route  -156.9       -31,808    -37 / -65       52,568    --     2,527 um2    56.1%  dae5a03+
P24    indri_engine  global route  -73.1        -25,624    25 / 1          0         --     2,451 um2    34.7%  dae5a03
P25    indri_engine  global route  -312.1       -116,747   -65 / -77       7,813     --     2,504 um2    55.6%  dae5a03+
P26    indri_engine  global route  -131.3       -32,561    10 / -18        6,669     --     2,494 um2    55.5%  dae5a03+
P27    indri_engine  global route  -146.4       -28,645    1 / -28         4,984     --     2,494 um2    55.5%  dae5a03+
P28    indri_bank    eco           +20.1        0          13 / 4.5        0         0      4,025 um2    52.7%  fd70737+
P29    indri_engine  global route  --           --         --              908       --     --           46.1%  2c5caf4
P30    indri_dir     eco           -28.4        -78        22 / 5          0         --     --           --     bb2527e+
P31    indri_engine  global route  -117.2       -48,584    1 / -30         0         --     --           46.1%  21d91e5
P32    indri_engine  eco           +6.3         0          -- / 6.0        0         0      3,794 um2    51.0%  530ee3b+
P33    indri_engine  eco           -63.8        -64        -- / 2.4        0         0      --           51.8%  6fc1dc3
P34    indri_engine  final         -100.9       -101       29 / 5.7        0         0      --           --     caa58b1
P35    indri_bank    final         +32.1        0          17 / 5.5        0         0      --           --     caa58b1
P36    indri_engine  eco           --           --         --              --        --     --           --     2a1e2a5
P37    indri_bank    eco           +22.8        0          15 / 5.2        0         0      4,025 um2    52.7%  2a1e2a5
P38    indri_dir     eco           -12.8        -13        -- / 4.3        0         --     1,714 um2    --     2a1e2a5
P39    indri_bank    route         +31.5        0          -- / 0.2        0         --     --           --     c5065a3
P40    indri_engine  eco           -13.8        -14        -- / 1.8        0         0      3,871 um2    51.9%  c5065a3
P41    indri_bank    eco           +22.8        0          15 / 5.2        0         0      4,025 um2    52.7%  4f6510b
P42    indri_engine  eco           -0.2         -0.2       12 / 1.6        0         0      3,882 um2    52.0%  4f6510b
P43    indri_dir     route         +114.5       0          --              0         --     --           --     0975e9e
P44    indri_bank    eco           +22.8        0          15 / 5.2        0         0      4,025 um2    52.7%  7f06fe5
P45    indri_engine  eco           +9.2         0          22 / 6.6        0         0      3,892 um2    52.1%  7f06fe5
P46    indri_dir     cts           --           --         --              --        --     --           --     0876b0b
P47    indri_dir     eco           +2.5         0          17 / 0.8        0         --     --           --     a65dca2
P48    indri_bank    eco           +10.7        --         --              --        --     --           --     drop, 7f06fe5
P49    indri_dir     eco           +18.2        0          13 / 2.0        0         0      1,703 um2    --     4d31253
P50    indri_dir     clock trim    +18.2        0          16 / 2.6        0         0      1,703 um2    --     2c554f2
P51    indri_bank    eco           +23.6        0          22 / 5.2        0         0      4,529 um2    55.4%  drop, e26ebe7
P52    indri_engine  route         -21.0        -317       21 / -3.2       0         --     --           --     drop, e26ebe7
P53    indri_bank    eco           +11.7        0          23 / 5.5        0         0      --           --     drop, 3829b8b
P54    indri_bank    eco           +22.8        0          15 / 5.2        0         0      4,025 um2    52.7%  ee2ff8e
P55    indri_bank    eco           +23.6        0          22 / 5.2        0         0      4,529 um2    55.4%  drop, 3829b8b
P56    indri_engine  route         --           --         --              0         --     --           --     drop, 3829b8b
P57    indri_engine  eco           +10.3        0          25 / 5.4        0         1      --           --     drop, 7e1b1e4
P58    indri_engine  eco           +10.3        0          25 / 5.4        0         1      --           --     drop, 7f6094f
P59    indri_engine  eco           +10.3        0          25 / 5.4        0         1      --           --     drop, 92d45e6
P60    indri_engine  eco           +9.6         0          25 / 5.0        0         0      3,987 um2    53.2%  drop, 9b8a9c7
P61    indri_bank    eco           +23.6        0          22 / 5.2        0         0      4,529 um2    55.4%  drop, 9b8a9c7
P62    indri_dir     eco           -159.2       -1,269     -1.7 / -5.4     0         0      --           --     drop, 9b8a9c7
P63    indri_dir     cts           -11.3        -91        25 / 7.7        --        --     --           --     drop, b72ed32
P64    indri_bank    eco           +23.6        0          22 / 5.2        0         0      4,529 um2    55.4%  drop, b72ed32
P64    indri_engine  eco           +9.6         0          25 / 5.0        0         0      3,987 um2    53.2%  drop, b72ed32
P65    indri_dir     eco           +21.4        0          -136 / -128     0         5,370  --           --     drop, b72ed32
P66    indri_dir     groute        -747.2       -88,473    -198 / -180     --        --     --           --     drop, 38bc18d
P67    indri_dir     finish        +29.1        0          19 / 5.4        0         0      --           --     drop, d8127c6
P68    indri_bank    eco           +13.5        0          15 / 4.8        0         0      4,531 um2    55.4%  drop, f925ad0
P68    indri_engine  eco           +9.6         0          25 / 5.0        0         0      3,987 um2    53.2%  drop, f925ad0
P69    indri_dir     eco           +18.4        0          -1.4 / 1.9      0         0      --           --     drop, 1bfc384
P70    indri_dir     finish        +13.3        0          18.9 / 5.2      0         0      --           --     drop, f925ad0
P71    indri_bank    eco           +13.6        0          17 / 5.1        0         0      4,535 um2    55.4%  drop, 19370b1
P72    indri_dir     finish        +14.2        0          6.7 / 4.8       0         0      --           --     drop, 3751844
P73    indri_dir     global route  --           --         --              1,830     --     --           --     drop, 3a5214b
P74    indri_dir     finish        +26.2        0          16.4 / 4.8      0         0      --           --     drop, 86009b5
P75    indri_dir     finish        +32.8        0          15.4 / 1.2      0         0      --           --     drop, 3037601
P76    indri_bank    eco           +22.8        0          15 / 5.2        0         0      4,025 um2    52.7%  1d0e020
P76    indri_engine  eco           +9.2         0          22 / 6.6        0         0      3,892 um2    52.1%  1d0e020
P76    indri_dir     clock trim    +18.2        0          16 / 2.6        0         0      1,703 um2    --     1d0e020
P77    indri_dir     finish        +18.4        0          21.3 / 5.2      0         0      --           --     d367870
P78    indri_bank    route         -35.3        --         8.3 / -11.2     --        0      --           --     drop, 48494de
P79    indri_engine  route         -25.7        --         25.9 / 3.4      --        3      --           --     drop, 48494de
P80    indri_dir     finish        +32.0        0          15.0 / 4.7      0         0      --           --     0df81cf
P81    indri_bank    route         -35.3        -76        8.3 / -11.2     --        0      --           --     drop, c0a0d66
P82    indri_engine  route         -25.7        -204       25.9 / 3.4      --        3      --           --     drop, c0a0d66
P83    indri_bank    route         +31.5        0          23.9 / 0.2      --        0      --           --     c0a0d66
P84    indri_engine  route         -27.5        -560       25.4 / 2.2      --        0      --           --     c0a0d66
=====  ============  ============  ===========  =========  ==============  ========  =====  ===========  =====  ==============

Hold is not repaired before the clock tree, so the hold columns of placement
runs are for information. The top's utilization is that of its channels
only and is not compared with the partitions' 51%. From P14 on the DRC
column counts the router's markers; the figures of P14 to P18 are
extracted, SS, after the ECO stage where one ran. P19, P20 and P22 are
sign-off's figures. P21 ran the new top flow on the P14 and P16 partitions
and is the flow's own extraction before its ECO swaps. The + after a commit
means the run used that commit's flow with later script changes that the
record of its pass lists.

P23 to P27 stop after global route with 10 congestion iterations (P24 with
50), and their timing is on the global route's parasitics before any repair.
Their cell area and utilization are those after the clock tree, and the
19.8 um runs start at 51.1%. P23 repeats P11 on the current netlist, P24 is
the committed 30.6 um outline, and P25 to P27 are the attempts at a 51% start.

P28 and P32 are sign-off's figures. P29 stopped at its first global route
and P31 at the second one, after repair (overflow there not counted in the
table). P30 is a trial of the top's flow on the engine of f1f6aa0 and P19's
bank views, with the flow's own extraction before its final route. P28 and
P32 were run on the flow as it stood at their start, with later changes
that leave their commands unchanged (the record of the pass lists them). P33 is sign-off's figures.
P34 and P35 rerun only the ECO stage from P33's and P28's routed databases,
with the flow's extraction. P36 stopped in its ECO. P37 and P38 are sign-off's
figures, P38 on the timing and layout groups only, for a trial of the top on
P34 and P35 run outside make. P39 was stopped in detailed routing when the
machine ran out of memory, and again in its ECO after a restart from the
route stage, whose figures the row gives. P40 is sign-off's figures (the flow's extraction
read -21.1 ps). P41, P42, P44 and P45 are sign-off's figures, each level built by make
from synthesis in a clean clone with an empty build folder (P44 and P45 from P41's and
P42's routed databases, since only the ECO changed). P43 gives the flow's extraction of
its routed database before the ECO, where it was stopped. P46 was stopped in its ECO,
after its clock trim had run away (see the record). P47 gives the ECO's extraction at the
start of its second round, where it was stopped. P48 is the drop's bank, a trial stopped
in its ECO, with the ECO's estimate after its flavor swaps. P49 and P50 are sign-off's
figures of the top on P44 and P45: P49 resumed P47 from its routed database, and P50 adds
the last clock trim to P49's ECO database. P51 is the drop's bank in the frozen floorplan of
P44, from sign-off. P52 is the drop's engine, stopped in detailed routing; its row gives
the global route's parasitics after repair. P53 is a trial of the touched ECO reroute on
P51's routed database, outside make, with the ECO's extraction before its second round.
P54 (the base's bank from a clean clone) and P55 (the drop's bank from its routed
database) rebuilt P44 and P51 exactly, so their rows repeat those sign-off figures. P56
is the drop's engine again, stopped by the machine's memory limit in detailed routing.
P57 is the drop's engine with its detailed route stopped after 30 iterations, with the
ECO's extraction before its second round, where it crashed. P58 reran that ECO with the
fix of 7f6094f and was stopped in round 2's detailed route with the same M2 marker. P59
is that ECO with a mirror of the cell under the marker, stopped in round 3 with a short in
its place; its row gives the ECO's extraction before round 2. P60 is the drop's engine
with the marker cell moved to the row below, from sign-off (SIGNOFF PASS). P61 is the
drop's bank rerun under the new ECO scripts at eight threads, identical to P51, so its row
repeats P51's sign-off figures. P62 is the drop's top, with the ECO's extraction after its
flavor swaps, before the repair of round 1, where its detailed route stopped on DRT-1231. P63 is the drop's top
with the RTL of 0111 through its clock-tree stage, outside make at one thread, with the
stage's placement estimates. P64 reran the ECO of the drop's bank and engine under the
ECO script of 29593a1; their final DEFs and views are identical to P61's and P60's, so
their rows repeat those sign-off figures. P65 is the drop's top on them, with the ECO's
extraction after its flavor swaps and before its hold repair; its first touched round
left 5,370 markers and the run was stopped in round 2. P66 is the drop's top with the split
clock tree, stopped at global route, with the global route's figures before repair. P67
is the drop's top with the split tree's buffers in the south channel, with the flow's
figures of its final database. P68 is the drop's bank with three level-4 clock buffers
moved to their leaves in its ECO, from sign-off (SIGNOFF PASS); the drop's engine ran its
ECO again in the same run, identical to P60, so its row repeats P60's figures. P69 is the
drop's top with split leaves and ECO repeaters round the engine, outside make from P67's
placement on P61's and P60's views, stopped in its ECO's round 2; its row gives the ECO's
extraction after its flavor swaps. P70 is the drop's top on P68 and P60, with the flow's
figures of its final database. P71 is the drop's bank with the moved buffers' parent moved too, from
sign-off (SIGNOFF PASS). P72 is the drop's top on P71 and P60, with the ECO trim counting
its pads' feed wires, with the flow's figures of its final database. P73 is the drop's top
with its reset registers kept apart, port hold delays and shared trim pads, stopped when
global routing overflowed. P74 is the same top with more global-routing room on M5 and M7,
from synthesis on 449ff44 through its route stage and on 86009b5 in its ECO, with the
flow's figures of its final database. P75 is P74's route stage with the ECO's round 2 padding
the top's clock groups that lie under the partitions' earliest register, on 3037601 from
its ECO, with the flow's figures of its final database (sign-off reads hold +5.1 ps at FF). P76
is the base rebuilt by make in a clean clone of 1d0e020 with an empty build folder, from
sign-off; its databases are identical to P44's, P45's and P50's, so its rows repeat theirs. P77
is the base's top with the register port's mends, on the base's partitions rebuilt
identical to P44 and P45, with the flow's figures of its final database (sign-off fails
on two slew items). P78 and P79 are the drop's partitions with the five engine message
credits at their route stage, before the ECO, whose runs were stopped for memory. P80 is
P77's top with the top's own ECO settings, its ECO run again from P77's routed database
on 0df81cf, with the flow's figures of its final database (sign-off passes); the drop's
partitions ran their ECO again from P78's and P79's routed databases in the same pass, and
were stopped for memory again.
P81 and P82 are the drop's partitions again, from the base's floorplan databases in a build
folder that started empty, at their route stage: the same figures as P78 and P79. Their ECO
runs had not ended when the pass ended. P83 and P84 are the base's partitions rebuilt in the
same folder, at their route stage; their ECO runs were stopped to give the drop's the machine.

Records of the runs that decided something are in this folder:
:doc:`first_placement` (P1 to P6), :doc:`clock_tree_and_route` (P7 to
P12) and :doc:`first_full_pass` (P13 to P18) and :doc:`second_full_pass` (P19 to
P22) and :doc:`engine_utilization` (P23 to P27) and :doc:`third_full_pass` (P28 to
P33) and :doc:`fourth_full_pass` (P34 to P40) and :doc:`fifth_full_pass` (P41 to P48) and :doc:`sixth_full_pass` (P49 to P52) and :doc:`seventh_pass` (P53 to P58) and :doc:`eighth_pass` (P59 to P62) and :doc:`ninth_pass` (P63 to P67) and :doc:`tenth_pass` (P68 to P70) and :doc:`eleventh_pass` (P71 and P72) and :doc:`twelfth_pass` (P73 and P74) and :doc:`thirteenth_pass` (P75 and P76) and :doc:`fourteenth_pass` (P77 to P79) and :doc:`fifteenth_pass` (P80) and :doc:`sixteenth_pass` (P81 to P84). :doc:`coarse_bench` records the final drop's first bench runs.
:doc:`idle_power` measures idle power on the routed netlists of P19, P20 and
P22. Runs P7 to P12 used the flow
of 97b1ec8 on the RTL as it stood while its last fixes (up to d2e5139) were
being made, so they are not exactly repeatable from one commit.
