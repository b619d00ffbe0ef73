#!/usr/bin/env python3
"""Self-test of the reference model against the rows of the transaction tables."""

import unittest

from indri_ref import (GETM, GETS, PUTM, PUTS, GRANT_M, GRANT_S, NACK, PUT_ACK, ST_I, ST_M, ST_O, ST_S,
                       READ_OVERFLOW, WRITE_OWNED, PUT_OWNED, VICTIM_OWNED, Directory, Plru, make_line)

X = make_line(0, 7, 0x123)


def shared(*cores):
    directory = Directory()
    for core in cores:
        directory.request(GETS, core, X)
    return directory


class GetTable(unittest.TestCase):
    def check(self, directory, kind, src, reply, invs=(), trap=None, state=None, pointers=None):
        outcome = directory.request(kind, src, X)
        self.assertEqual(outcome.reply, reply)
        self.assertEqual(outcome.invs, list(invs))
        self.assertEqual(outcome.trap, trap)
        if state is not None:
            self.assertEqual(directory.entry(X), (state, list(pointers)))

    def test_miss_free_way(self):
        self.check(Directory(), GETS, 3, GRANT_S, state=ST_S, pointers=[3])
        self.check(Directory(), GETM, 3, GRANT_M, state=ST_M, pointers=[3])

    def test_shared_hit(self):
        self.check(shared(1, 2), GETS, 2, GRANT_S, state=ST_S, pointers=[1, 2])
        self.check(shared(1, 2), GETS, 5, GRANT_S, state=ST_S, pointers=[1, 2, 5])
        self.check(shared(1), GETM, 1, GRANT_M, state=ST_M, pointers=[1])
        self.check(shared(1, 2, 3), GETM, 2, GRANT_M, invs=[1, 3], state=ST_M, pointers=[2])
        self.check(shared(1, 2), GETM, 9, GRANT_M, invs=[1, 2], state=ST_M, pointers=[9])

    def test_read_overflow(self):
        directory = shared(1, 2, 3, 4)
        self.check(directory, GETS, 5, GRANT_S, trap=READ_OVERFLOW, state=ST_O, pointers=[1, 2, 3, 4])
        self.check(directory, GETS, 6, GRANT_S, trap=READ_OVERFLOW, state=ST_O, pointers=[1, 2, 3, 4])
        self.check(directory, GETM, 2, GRANT_M, invs=[1, 3, 4, 5, 6], trap=WRITE_OWNED, state=ST_M, pointers=[2])

    def test_modified(self):
        directory = Directory()
        directory.request(GETM, 4, X)
        self.check(directory, GETS, 4, GRANT_M, state=ST_M, pointers=[4])
        self.check(directory, GETS, 8, GRANT_S, invs=[4], state=ST_S, pointers=[8])
        directory.request(GETM, 8, X)
        self.check(directory, GETM, 9, GRANT_M, invs=[8], state=ST_M, pointers=[9])

    def test_reserved_type(self):
        for kind in range(4, 8):
            self.check(shared(1), kind, 1, NACK, state=ST_S, pointers=[1])


class PutTable(unittest.TestCase):
    def test_remove_and_pack(self):
        directory = shared(1, 2, 3)
        self.assertEqual(directory.request(PUTS, 2, X).reply, PUT_ACK)
        self.assertEqual(directory.entry(X), (ST_S, [1, 3]))
        directory.request(PUTM, 1, X)
        directory.request(PUTS, 3, X)
        self.assertEqual(directory.entry(X), (ST_I, []))

    def test_stale(self):
        directory = shared(1)
        self.assertEqual(directory.request(PUTS, 7, X).reply, PUT_ACK)
        self.assertEqual(directory.entry(X), (ST_S, [1]))
        self.assertEqual(Directory().request(PUTM, 7, X).reply, PUT_ACK)

    def test_put_owned(self):
        directory = shared(1, 2, 3, 4, 5)
        outcome = directory.request(PUTS, 3, X)
        self.assertEqual((outcome.reply, outcome.trap), (PUT_ACK, PUT_OWNED))
        self.assertEqual(directory.entry(X), (ST_O, [1, 2, 3, 4]))
        self.assertEqual(directory.software[X], [1, 2, 4, 5])

    def test_put_owned_then_read(self):
        directory = shared(1, 2, 3, 4, 5)
        directory.request(PUTS, 3, X)
        outcome = directory.request(GETS, 3, X)
        self.assertEqual((outcome.reply, outcome.trap), (GRANT_S, READ_OVERFLOW))
        self.assertEqual(directory.software[X], [1, 2, 4, 5, 3])

    def test_put_owned_to_an_empty_list(self):
        directory = shared(1, 2, 3, 4, 5)
        for core in (1, 2, 3, 4, 5):
            self.assertEqual(directory.request(PUTM, core, X).trap, PUT_OWNED)
        self.assertEqual(directory.entry(X)[0], ST_O)
        outcome = directory.request(GETM, 6, X)
        self.assertEqual((outcome.reply, outcome.invs, outcome.trap), (GRANT_M, [], WRITE_OWNED))


class Victims(unittest.TestCase):
    def fill(self, directory, kind):
        lines = [make_line(1, 3, 0x40 + way) for way in range(8)]
        for way, line in enumerate(lines):
            directory.request(kind, 10 + way, line)
        return lines

    def test_victim_is_pseudo_lru(self):
        directory = Directory()
        lines = self.fill(directory, GETS)
        directory.request(GETS, 10, lines[0])
        outcome = directory.request(GETS, 30, make_line(1, 3, 0x99))
        self.assertEqual(outcome.reply, NACK)
        self.assertEqual(outcome.invs, [14])
        self.assertEqual(outcome.victim, lines[4])
        self.assertEqual(directory.request(GETS, 30, make_line(1, 3, 0x99)).reply, GRANT_S)

    def test_victim_owned(self):
        lines = [make_line(1, 3, 0x40 + way) for way in range(8)]
        owned = lines[0]
        directory = Directory()
        for core in (1, 2, 3, 4, 5):
            directory.request(GETS, core, owned)
        for way in range(1, 8):
            directory.request(GETM, 20 + way, lines[way])
        outcome = directory.request(GETS, 30, make_line(1, 3, 0x99))
        self.assertEqual((outcome.reply, outcome.trap, outcome.victim), (NACK, VICTIM_OWNED, owned))
        self.assertEqual(outcome.invs, [1, 2, 3, 4, 5])

    def test_plru_avoids_locked(self):
        plru = Plru()
        for way in range(8):
            plru.touch(way)
        self.assertEqual(plru.victim([True] * 8), 0)
        self.assertEqual(plru.victim([False] + [True] * 7), 1)
        self.assertEqual(plru.victim([False, False] + [True] * 6), 2)
        self.assertIsNone(plru.victim([False] * 8))


if __name__ == "__main__":
    unittest.main()
