"""Reference model of the directory slice's transaction tables.

Each request is decided against its line's entry and, for this model, carried to its end at
once: pending writes complete, and traps are answered by a handler that keeps the full sharer
list of every line in state O. This is the order of events that a testbench sees when it sends
one request at a time and waits for the slice to go quiet.
"""

GETS, GETM, PUTS, PUTM = range(4)
GRANT_S, GRANT_M, INV, NACK, PUT_ACK = range(5)
ST_I, ST_S, ST_M, ST_O = range(4)
READ_OVERFLOW, WRITE_OWNED, PUT_OWNED, VICTIM_OWNED, PARITY = range(5)

WAYS = 8
SETS = 256
BANKS = 4
POINTERS = 4
SLICE = 13

TYPE_NAMES = ["GetS", "GetM", "PutS", "PutM"]
REPLY_NAMES = ["GrantS", "GrantM", "Inv", "Nack", "PutAck"]


def make_line(bank, set_index, tag):
    """Line address PA[43:6] of a line of this slice."""
    return (tag << 15) | (set_index << 7) | (bank << 5) | SLICE


def line_bank(line):
    return (line >> 5) & 3


def line_set(line):
    return (line >> 7) & 0xFF


def line_tag(line):
    return line >> 15


class Entry:
    def __init__(self, tag, state, pointers):
        self.tag = tag
        self.state = state
        self.pointers = list(pointers)
        self.lock = False


class Plru:
    """Tree pseudo-LRU over 8 ways, 7 bits. A bit of 0 sends the victim search left."""

    def __init__(self):
        self.bits = [0] * 7

    def touch(self, way):
        node = 0
        for level in (2, 1, 0):
            right = (way >> level) & 1
            self.bits[node] = 0 if right else 1
            node = 2 * node + 1 + right

    def victim(self, unlocked):
        """Way that the tree points to, turning away from subtrees with no unlocked way."""
        if not any(unlocked):
            return None
        node, low, size = 0, 0, WAYS
        while size > 1:
            half = size // 2
            right = self.bits[node]
            if not any(unlocked[low + right * half:low + right * half + half]):
                right ^= 1
            low += right * half
            node = 2 * node + 1 + right
            size = half
        return low


class Outcome:
    """What the links show for one request: the Invs in order, the reply and any trap."""

    def __init__(self, reply, invs=(), trap=None, victim=None):
        self.reply = reply
        self.invs = list(invs)
        self.trap = trap
        self.victim = victim

    def __repr__(self):
        parts = [REPLY_NAMES[self.reply]]
        if self.invs:
            parts.append("Inv " + ",".join(str(core) for core in self.invs))
        if self.trap is not None:
            parts.append(f"trap {self.trap}")
        if self.victim is not None:
            parts.append(f"victim {self.victim:x}")
        return "<" + " ".join(parts) + ">"


class Directory:
    def __init__(self):
        self.ways = {}
        self.plru = {}
        self.software = {}

    def set_ways(self, line):
        key = (line_bank(line), line_set(line))
        if key not in self.ways:
            self.ways[key] = [None] * WAYS
            self.plru[key] = Plru()
        return self.ways[key], self.plru[key]

    def find(self, line):
        ways, _ = self.set_ways(line)
        for way, entry in enumerate(ways):
            if entry is not None and entry.state != ST_I and entry.tag == line_tag(line):
                return way, entry
        return None, None

    def entry(self, line):
        """(state, pointers) of a line, state I when it is absent."""
        _, entry = self.find(line)
        if entry is None:
            return ST_I, []
        return entry.state, list(entry.pointers)

    def request(self, kind, src, line):
        if kind > PUTM:
            return Outcome(NACK)
        ways, plru = self.set_ways(line)
        way, entry = self.find(line)
        if entry is not None and entry.lock:
            return Outcome(NACK)
        if kind in (PUTS, PUTM):
            return self.put(src, line, way, entry, plru)
        if entry is None:
            return self.miss(kind, src, line, ways, plru)
        plru.touch(way)
        if entry.state == ST_O:
            return self.trap_owned(kind, src, line, entry)
        if entry.state == ST_S:
            if kind == GETS:
                if src in entry.pointers:
                    return Outcome(GRANT_S)
                if len(entry.pointers) < POINTERS:
                    entry.pointers.append(src)
                    return Outcome(GRANT_S)
                return self.read_overflow(src, line, entry)
            if entry.pointers == [src]:
                entry.state = ST_M
                return Outcome(GRANT_M)
            return self.pending_write(src, entry, GRANT_M)
        if entry.pointers[0] == src:
            return Outcome(GRANT_M)
        return self.pending_write(src, entry, GRANT_S if kind == GETS else GRANT_M)

    def pending_write(self, src, entry, grant):
        invs = [core for core in entry.pointers if core != src]
        entry.state = ST_M if grant == GRANT_M else ST_S
        entry.pointers = [src]
        return Outcome(grant, invs)

    def miss(self, kind, src, line, ways, plru):
        free = [way for way, entry in enumerate(ways) if entry is None or entry.state == ST_I]
        if free:
            way = free[0]
            ways[way] = Entry(line_tag(line), ST_S if kind == GETS else ST_M, [src])
            plru.touch(way)
            return Outcome(GRANT_S if kind == GETS else GRANT_M)
        way = plru.victim([not entry.lock for entry in ways])
        if way is None:
            return Outcome(NACK)
        victim = ways[way]
        victim_line = (victim.tag << 15) | (line & 0x7FFF)
        if victim.state == ST_O:
            invs = self.software.pop(victim_line)
            outcome = Outcome(NACK, invs, trap=VICTIM_OWNED, victim=victim_line)
        else:
            outcome = Outcome(NACK, victim.pointers, victim=victim_line)
        ways[way] = None
        return outcome

    def read_overflow(self, src, line, entry):
        self.software[line] = entry.pointers + [src]
        entry.state = ST_O
        return Outcome(GRANT_S, trap=READ_OVERFLOW)

    def trap_owned(self, kind, src, line, entry):
        sharers = self.software[line]
        if kind == GETS:
            if src not in sharers:
                sharers.append(src)
            return Outcome(GRANT_S, trap=READ_OVERFLOW)
        invs = [core for core in sharers if core != src]
        del self.software[line]
        entry.state = ST_M
        entry.pointers = [src]
        return Outcome(GRANT_M, invs, trap=WRITE_OWNED)

    def put(self, src, line, way, entry, plru):
        if entry is None:
            return Outcome(PUT_ACK)
        if entry.state == ST_O:
            # The entry stays as it is and the report takes src off the handler's list.
            self.software[line] = [core for core in self.software[line] if core != src]
            return Outcome(PUT_ACK, trap=PUT_OWNED)
        if src in entry.pointers:
            entry.pointers.remove(src)
            if not entry.pointers:
                entry.state = ST_I
        return Outcome(PUT_ACK)
