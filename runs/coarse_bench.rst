Bench of the final drop
=======================

The drop's RTL patches (0100 to 0130) and its bench patches (0200 to 0202)
were written from the specification apart from each other and first run
together here. ``make REVISION=coarse sources`` applied every patch with no
fuzz, and the bench of each level's configuration was run with ``signoff run
... --only design,bench`` on three threads, for ``base`` on the base and for
``coarse`` on the patched copy. Coverage, mutants, gate-level runs and every
layout check were not run.

Results
-------

Every run passed on both revisions at the first try, so no disagreement
between the RTL, the bench and the specification was found, and neither side
was changed to make a run pass. The drop's workload gives::

  FIGURE grant_latency_cycles 9
  FIGURE requests_per_cycle 1.0000
  BENCH PASS

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Run
     - ``base``
     - ``coarse``
     - Cycles (``coarse``)
   * - ``+test=workload``
     - pass
     - pass
     - 6,054
   * - ``+test=directed``
     - pass
     - pass
     - 4,719
   * - ``+test=traps``, ``trap_queue``
     - pass (two runs)
     - pass
     - 17,039
   * - ``+test=writes``, ``full``
     - pass (two runs)
     - pass
     - 35,350
   * - ``+test=same_set``, ``parity``
     - pass (two runs)
     - pass
     - 61,756
   * - ``+test=idle``, ``reset_dir``
     - pass (two runs)
     - pass
     - 53,085
   * - ``+test=reset_fab,reset_both +seed=3``
     - pass
     - pass
     - 11,113
   * - ``+test=random +seed=7``
     - pass
     - pass
     - 20,215
   * - ``+test=coarse_workload``
     - --
     - pass
     - 13,431
   * - ``+test=coarse_put``, ``coarse_gets_new_cluster``,
       ``coarse_region_toggle``, ``coarse_owned_gets``, ``coarse_same_set``
     - --
     - pass
     - 14,008
   * - ``+test=coarse_multicast``, ``coarse_region_rewrite``,
       ``coarse_every_way``, ``coarse_handler_vector``
     - --
     - pass
     - 22,386
   * - ``+test=coarse_reset``
     - --
     - pass
     - 9,936

The ``coarse`` runs join the base's runs in pairs so that the list stays at
twelve runs. The bank's and the engine's configurations run the same bench
through the top and passed in the same way.

The same-set test of row D4
---------------------------

``+test=coarse_same_set`` was missing from the bench and was added to the
run of rows D1 to D3. It converts a full pointer entry with a GetS from core
100 and sends a second request one to six cycles later, with fillers to
other sets of the bank in between: a GetS from a new cluster, a GetS from a
marked cluster, a GetM, a PutS, a converting GetS to another way and a GetS
that misses into a free way. A GetM to each line then checks its Invs
against the model.

To see the test fail, the patched copy's bank was changed to take the
format bit from R while U's result is fed back (``coarse[way]`` from
``r_coarse`` alone), and the bench was rebuilt on that copy::

  BENCH ERROR cycle 558: coarse same set, spacing 1 shape 0: final GetM: Invs to {0 1 2 3 8 9 10 11},
    expected {4 5 6 7 8 9 10 11 36 37 38 39 68 69 70 71 100 101 102 103}
  BENCH ERROR cycle 558: GrantM to core 64 for 018000140d while 5 other cores still hold it
  BENCH FAIL: too many errors

The GetS from core 9 one cycle behind the conversion read the vector
0x0202_0202 as four pointers to core 2, converted it again and left only
clusters 0 and 2. Every other coarse run and ``+test=same_set`` still passed
with the change, so only the new test covers the fed-back format bit. The
unchanged copy passes it.

Mutant survivors
----------------

The sign-off mutant check of the drop's bank then caught 25 of 30 drawn
mutants, under the bar of 85%::

  FAIL  mutants      1 of 2 items passed, 433 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

We read each survivor against the interface specification (Coarse revision)
and the bank's RTL. Two of them change what the slice answers, but only in a
way of the set that no run reached. The other five cannot be seen at the slice's
ports. The base's bank mutant report has the last four as survivors too (its
mutants 18, 19, 20 and 106).

.. list-table::
   :header-rows: 1
   :widths: 8 30 50 12

   * - Mutant
     - Change
     - Why no run saw it
     - Now
   * - 18
     - ``hit_coarse`` loses way 6
     - A coarse entry in way 6 is decided as a pointer entry. A GetS with a
       clear region bit takes a read overflow trap, a GetS from a marked
       cluster converts the entry again and writes it back, and a stale Put
       from a core that a byte of the vector names removes it as a pointer.
       The directed coarse tests keep their coarse lines in ways 0 and 1,
       and the random runs never met these cases in way 6.
     - caught
   * - 101 (control)
     - ``hit_marked`` loses way 4
     - A GetS from a marked cluster to a coarse entry in way 4 is taken as a
       new cluster. The grant is the same and the entry is written back
       unchanged, where the specification allows no write. No test looked
       for such a write.
     - caught
   * - 31
     - ``use_insert`` of way 6 ignores ``listed``
     - The changed candidate is that of a GetS from a listed core, which
       writes nothing. It reaches only the bank's ``rec_data`` in a cycle
       without ``rec_valid``, which the engine does not read.
     - survives
   * - 21
     - bit 2 of ``sram_addr`` inverted on lookups and drains
     - Set *s* is read and written in row *s* xor 4. The clear writes every
       row, so the swapped rows cannot be told apart.
     - survives
   * - 22, 23
     - the clear loads the pseudo-LRU trees with U's touch instead of 0
     - A victim is chosen only in a full set, and the eight fills that make
       a set full after a reset touch every bit of its tree, so the value
       that the clear leaves is never read.
     - survives
   * - 109 (control)
     - bank ``busy`` held high
     - The bank's root gate stays open. Only idle power shows it.
     - survives

Two tests were added to the run of ``coarse_multicast`` and
``coarse_region_rewrite``, so the bench keeps its twelve runs.

``coarse_every_way`` covers row D2 in every way. In one set of each bank it
converts eight lines in turn, so that way *w* holds a coarse entry whose
vector repeats the byte 2, 4 or 8. With ERR_INJECT armed for the bank, a
GetS from a core of a marked cluster to each way must be granted and leave
the arm set, since the arm clears only at the bank's next write-back. With
the region's coarse bit then cleared, a GetS from cluster 30 to each way must
be granted with no record, and a stale PutS from core 2, 4 or 8, which the
vector's bytes name, must change nothing. A GetM to each way then checks its
Invs against the model.

``coarse_handler_vector`` lets the handler end read overflows in coarse
format (interface specification, Trap records and handler commands). It
converts a full S entry through the handler, sends a GetS from a new cluster
and a GetM to it, and then does the same to an O line whose list the put
owned reports have cut down to cluster 31, so that the vector marks the last
cluster alone. This also covers the handler unlock that writes coarse
format, which the bench lacked.

To show each kill, the mutations were applied by hand to a copy of the
patched sources outside the checkout, each behind a run-time select, and the
bench was built from that copy with the sign-off check's Verilator command
and run with each select. With no mutation every run passed. Mutants 18, 101
and the engine's 14 each failed the run that holds the new tests, and no
other::

  18:   BENCH ERROR cycle 15106: bank 0 way 6 GetS from a marked cluster: ERR_INJECT reads 00000000, expected 00000001
        BENCH ERROR cycle 1393: trap record for request 60 GetS src 122 txn 1 line 0260034b0d (bank 0 set 150) sent 1377, which must not trap
  101:  BENCH ERROR cycle 15026: bank 0 way 4 GetS from a marked cluster: ERR_INJECT reads 00000000, expected 00000001
  14:   BENCH ERROR cycle 22107: Inv 0 of the write on line 026800d08d (bank 0 set 161) went to core 116, expected core 124

The second line of mutant 18 comes from a run of ``coarse_every_way``
alone, and shows that the cleared region catches it without ERR_INJECT.
Mutants 31, 21, 22 and 23 (one change to every bit of the tree), 109 and the
engine's 5, 18, 19, 98 and 110 passed all twelve runs, as their causes
predict.

With the new tests, ``make REVISION=coarse sources`` applied every patch
with no fuzz, and ``signoff run ... --only design,bench -j 2`` passed on the
bank's, the engine's and the top's drop configurations (bench 15 of 15, 15
of 15 and 16 of 16 items, about 80 s each with the build).

Engine survivors
~~~~~~~~~~~~~~~~

The engine's mutant check passed (2 of 2 items) with six survivors, which
we read in the same way.

.. list-table::
   :header-rows: 1
   :widths: 8 30 50 12

   * - Mutant
     - Change
     - Cause
     - Now
   * - 14
     - the fan-out's first cluster is 29 when only cluster 31 is marked
     - No conversion can mark cluster 31 alone, since it needs five cores.
       Only a handler's coarse unlock can, which no run did.
     - caught
   * - 19
     - write tag misses lock index 16
     - The base's write tag tests use each bank's last lock index and bank
       1's parity repair, so bank 2's first index never has its tag
       replaced. This is a missing base test.
     - survives
   * - 18
     - bank 2 always finds a free lock index
     - A bank holds a credit for each of its 8 lock indexes, so it never
       traps with all of them in use.
     - survives
   * - 5, 110 (control)
     - bank 0's wake and the lock table's ``occupied``
     - Clock gate terms, which hold a gate open. Only idle power shows them.
     - survive
   * - 98 (control)
     - ``row_set`` loaded in every cycle but the fetch
     - Not analysed further. Every run passed with it applied by hand.
     - survives

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * -
     - Before
     - After
   * - Runs of the drop's bench
     - 12
     - 12
   * - Tests in the ``coarse_multicast`` run
     - 2
     - 4
   * - Survivors of the bank's drawn mutants that a run catches
     - none of 5
     - 1 of 5 (18, by hand)
   * - Bank mutant figure (expected, not run)
     - 25 of 30, 83.3%
     - 26 of 30, 86.7%
   * - RTL simulation of the twelve runs
     - 12.0 s
     - 14.3 s

Mutants after the new tests
---------------------------

The sign-off tool's checks ``lock``, ``design``, ``bench``, ``coverage`` and
``mutants`` were run again on the drop's bank (``signoff run`` of
``indri_bank_coarse`` with ``--only``), on the patched sources of the
checkout that adds this section. All five passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bank, drop
     - Before the new tests
     - After
   * - All-logic draw
     - 25 of 30 caught, 83.3% (fail, bar 85%)
     - 26 of 30 caught, 86.7% (pass)
   * - Control draw
     - 18 of 20
     - 19 of 20 (pass)
   * - Survivors
     - 18, 21, 22, 23, 31, 101, 109
     - 21, 22, 23, 31, 109
   * - Bench runs in the check
     - 15 of 15
     - 15 of 15

Survivors 18 and 101 are caught, as the hand runs above expected. The five
left are those analysed above. 21, 22/23 and 109 also survive in the base,
and 31 cannot be seen at the slice's ports. They stay listed as misses of the
bench. The engine's and top's mutant checks were not rerun, since the new
tests only add cases and both passed before them.

Not run
-------

The bench has no run of a parity error on a coarse entry, so the
record's format flag and the restored vector are not checked. Missing base
tests are listed above (engine mutant 19). The drop's gate-level runs
and timing are part of its layout runs.
