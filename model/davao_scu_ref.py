#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# davao_scu_ref.py
# Transaction-level reference model of the coherence protocol
# ----------------------------------------------------------------------------

import argparse
import random
import sys
from dataclasses import dataclass, field

CORES = 4
WAYS = 4
SETS = 128
FRAME = 16
QUEUE_DEPTH = 4
WB_ENTRIES = 8
FILL_ENTRIES = 16 - WB_ENTRIES
RESULT_DELAY = 3

OPS = ("ReadShared", "ReadUnique", "Upgrade", "Evict")
RESET_TABLE = tuple(slot % CORES for slot in range(FRAME))


class ProtocolError(AssertionError):
    pass


def check(condition, message):
    if not condition:
        raise ProtocolError(message)


def set_of(line):
    return line % SETS


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

@dataclass
class Timing:
    read_latency: object = 40
    write_latency: int = 20
    supply_delay: int = 1

    def read(self, line, cycle):
        if callable(self.read_latency):
            return self.read_latency(line, cycle)
        return self.read_latency


@dataclass
class Request:
    core: int
    op: str
    line: int
    way: int
    accepted: int
    blocked: bool = False
    held: bool = False
    entered: tuple = ()


@dataclass
class Broadcast:
    slot: int
    requester: int
    op: str
    line: int
    way: int
    internal: bool = False
    messages: dict = field(default_factory=dict)
    source: str = ""
    tags: dict = field(default_factory=dict)

    @property
    def result_cycle(self):
        return self.slot + RESULT_DELAY


@dataclass
class Entry:
    core: int
    index: int
    fill: bool
    busy: bool = False
    reserved: bool = False
    writeback: bool = False
    line: int = -1
    data: int = 0
    writes: int = 0


@dataclass
class Transaction:
    line: int
    requester: int
    way: int
    kind: str
    entry: Entry = None
    failed: bool = False
    delivered: bool = False
    cleaned: bool = True


# ----------------------------------------------------------------------------
# Core model
# ----------------------------------------------------------------------------

class CoreModel:
    """L1 of one core as the request rules of the interface allow it."""

    def __init__(self, number, model):
        self.number = number
        self.model = model
        self.cache = {}
        self.misses = {}
        self.evicts = {}
        self.order = []

    def holds(self, line):
        return any(state != "I" and held == line
                   for (held, state, _data) in self.cache.values())

    def outstanding(self, line):
        return (any(request.line == line for request in self.misses.values()) or
                any(evicted == line for evicted in self.evicts.values()))

    def way_of(self, line):
        for key, (held, state, _data) in self.cache.items():
            if state != "I" and held == line:
                return key[1]
        return None

    def sent(self, request):
        key = (set_of(request.line), request.way)
        check(not self.outstanding(request.line),
              f"core {self.number} has line {request.line:#x} outstanding")
        check(key not in self.misses, f"core {self.number} way {key} is busy")
        if request.op == "Evict":
            self.evicts[key] = request.line
        else:
            self.misses[key] = request
        self.order.append((key, request.op == "Evict"))

    def store(self, line):
        way = self.way_of(line)
        check(way is not None, f"core {self.number} stores to a line it lacks")
        key = (set_of(line), way)
        held, state, _data = self.cache[key]
        check(state in ("E", "M"), f"core {self.number} stores without ownership")
        check(key not in self.misses, f"core {self.number} stores to a victim")
        self.cache[key] = (held, "M", self.model.new_version(line))

    def message(self, kind, line, way, cycle):
        key = (set_of(line), way)
        held, state, data = self.cache.get(key, (None, "I", None))
        valid = state != "I" and held == line

        if kind in ("FILL_S", "FILL_E", "UPGRADE_DONE"):
            check(self.order and self.order[0] == (key, False),
                  f"core {self.number} result out of order at {cycle}")
            self.order.pop(0)
            request = self.misses.get(key)
            check(request is not None and request.line == line,
                  f"core {self.number} unexpected {kind}")
            if kind == "UPGRADE_DONE":
                check(valid and state == "S", f"core {self.number} upgrade without S")
                del self.misses[key]
                self.cache[key] = (line, "M", self.model.new_version(line))
                return None
            check(self.cache.get(key, (None, "I"))[1] != "M",
                  f"core {self.number} drops a dirty victim")
            self.cache.pop(key, None)
            request.fill = kind
            return None

        if kind in ("EVICT_ACK", "EVICT_DROP"):
            check(self.order and self.order[0] == (key, True),
                  f"core {self.number} evict result out of order")
            self.order.pop(0)
            check(self.evicts.get(key) == line, f"core {self.number} unexpected {kind}")
            del self.evicts[key]
            if kind == "EVICT_DROP":
                check(not valid, f"core {self.number} evict dropped while held")
                return None
            check(valid and state in ("S", "M"), f"core {self.number} ack without line")
            del self.cache[key]
            return (data, state == "M")

        check(valid, f"core {self.number} snooped for a line it lacks at {cycle}")
        if kind == "SNOOP_INV":
            check(state == "S", f"core {self.number} invalidated while owner")
            del self.cache[key]
            return None
        supplied = (data, state == "M")
        if kind == "SNOOP_SUPPLY_INV":
            del self.cache[key]
        else:
            self.cache[key] = (line, "S", data)
        return supplied

    def fill(self, line, way, data, failed):
        key = (set_of(line), way)
        request = self.misses.pop(key)
        check(request.line == line, f"core {self.number} fill for the wrong line")
        check(key not in self.cache, f"core {self.number} fill into a valid way")
        if failed:
            return
        check(data == self.model.latest.get(line, 0),
              f"core {self.number} fill of line {line:#x} returns stale data")
        if request.fill == "FILL_S":
            self.cache[key] = (line, "S", data)
        elif request.op == "ReadShared":
            self.cache[key] = (line, "E", data)
        else:
            # ReadUnique data may be dirty, so the store completes at the fill
            self.cache[key] = (line, "M", self.model.new_version(line))


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class Scu:
    def __init__(self, timing=None, table=RESET_TABLE, read_errors=()):
        self.timing = timing or Timing()
        self.table = tuple(table)
        self.read_errors = set(read_errors)
        self.cycle = 0
        self.cores = [CoreModel(core, self) for core in range(CORES)]
        self.queues = [[] for _ in range(CORES)]
        self.entering = []
        self.tags = [dict() for _ in range(CORES)]
        self.entries = [Entry(core, core * 16 + index, index >= WB_ENTRIES)
                        for core in range(CORES) for index in range(16)]
        self.in_flight = {}
        self.cleanups = []
        self.events = {}
        self.pipe = []
        self.broadcasts = []
        self.memory = {}
        self.latest = {}
        self.version = 0
        self.waiting = [0] * CORES
        self.preempted = [False] * CORES

    # data versions
    def new_version(self, line):
        self.version += 1
        self.latest[line] = self.version
        return self.version

    def at(self, cycle, action):
        self.events.setdefault(cycle, []).append(action)

    # request channel
    def accept(self, core, op, line, way):
        check(op in OPS, f"unknown op {op}")
        check(len(self.queues[core]) + sum(r.core == core for r in self.entering) < QUEUE_DEPTH,
              f"core {core} queue full")
        request = Request(core, op, line, way, self.cycle)
        self.cores[core].sent(request)
        self.entering.append(request)
        return request

    def queue_space(self, core):
        return QUEUE_DEPTH - len(self.queues[core]) - sum(r.core == core for r in self.entering)

    # duplicate tags
    def tag_way(self, core, line):
        for way in range(WAYS):
            if self.tags[core].get((set_of(line), way), (None, "I"))[0] == line:
                return way
        return None

    def set_tag(self, core, line, way, state):
        key = (set_of(line), way)
        if state == "I":
            self.tags[core].pop(key, None)
        else:
            self.tags[core][key] = (line, state)

    # line buffer
    def free_entry(self, core, fill):
        for entry in self.entries:
            if (entry.core == core and entry.fill == fill and not entry.busy
                    and not entry.reserved and not entry.writeback):
                return entry
        return None

    def writeback_entry(self, line):
        for entry in self.entries:
            if entry.writeback and entry.line == line:
                return entry
        return None

    def write_back(self, line, data, spare):
        entry = self.writeback_entry(line) or spare
        entry.writeback = True
        entry.line = line
        entry.data = data
        entry.writes += 1
        self.at(self.cycle + self.timing.write_latency, lambda: self.write_done(entry, data))

    def write_done(self, entry, data):
        self.memory[entry.line] = data
        entry.writes -= 1
        if entry.writes == 0:
            entry.writeback = False
            if not entry.busy:
                entry.line = -1

    def earlier(self, request, held_only=False):
        return [queued for queue in self.queues for queued in queue
                if queued.line == request.line and queued.entered < request.entered
                and (queued.held or not held_only)]

    def can_issue(self, core):
        if not self.queues[core]:
            return False
        head = self.queues[core][0]
        if head.blocked or (head.held and self.earlier(head)):
            return False
        return self.free_entry(core, head.op != "Evict") is not None

    # ------------------------------------------------------------------------
    # Broadcast outcome
    # ------------------------------------------------------------------------

    def broadcast(self, request):
        line, core, way = request.line, request.core, request.way
        record = Broadcast(self.cycle, core, request.op, line, way)
        others = [(k, self.tag_way(k, line)) for k in range(CORES) if k != core]
        others = [(k, w) for (k, w) in others if w is not None]
        owner = [(k, w) for (k, w) in others
                 if self.tags[k][(set_of(line), w)][1] == "E"]
        own_way = self.tag_way(core, line)
        hit = own_way == way
        transaction = Transaction(line, core, way, "")
        self.in_flight[line] = transaction

        if request.op == "Evict":
            if hit:
                self.set_tag(core, line, way, "I")
                entry = self.free_entry(core, False)
                entry.reserved = True
                transaction.entry = entry
                transaction.kind = "evict"
                record.messages[core] = ("EVICT_ACK", way)
                record.source = f"core{core}"
            else:
                transaction.kind = "result"
                record.messages[core] = ("EVICT_DROP", way)
            self.finish(record)
            return record

        if request.op == "Upgrade" and hit:
            check(not owner, "upgrade beside an owner")
            for k, w in others:
                record.messages[k] = ("SNOOP_INV", w)
                self.set_tag(k, line, w, "I")
            self.set_tag(core, line, way, "E")
            record.messages[core] = ("UPGRADE_DONE", way)
            transaction.kind = "result"
            self.finish(record)
            return record

        check(own_way is None or own_way == way, "requester holds the line in another way")
        entry = self.free_entry(core, True)
        entry.busy = True
        entry.line = line
        transaction.entry = entry
        transaction.kind = "fill"
        unique = request.op != "ReadShared"
        supplier = (owner or others or [None])[0]

        if supplier is not None and unique:
            for k, w in others:
                kind = "SNOOP_SUPPLY_INV" if (k, w) == supplier else "SNOOP_INV"
                record.messages[k] = (kind, w)
                self.set_tag(k, line, w, "I")
        elif supplier is not None:
            k, w = supplier
            record.messages[k] = ("SNOOP_SUPPLY_SHARE", w)
            self.set_tag(k, line, w, "S")

        if supplier is not None:
            record.source = f"core{supplier[0]}"
        elif self.writeback_entry(line) is not None:
            record.source = "line buffer"
            entry.data = self.writeback_entry(line).data
            self.at(self.cycle + RESULT_DELAY + 2, lambda: self.deliver(transaction))
        else:
            record.source = "memory"
            ready = self.cycle + 2 + self.timing.read(line, self.cycle)
            transaction.failed = line in self.read_errors
            self.read_errors.discard(line)
            self.at(ready, lambda: self.read_returned(transaction))
            self.at(ready + 2, lambda: self.deliver(transaction))

        state = "E" if unique or supplier is None else "S"
        record.messages[core] = ("FILL_E" if state == "E" else "FILL_S", way)
        self.set_tag(core, line, way, state)
        self.finish(record)
        return record

    def finish(self, record):
        record.tags = {k: self.tag_way(k, record.line) for k in range(CORES)}
        record.tags = {k: (w, self.tags[k][(set_of(record.line), w)][1])
                       for k, w in record.tags.items() if w is not None}
        self.pipe.append(record)
        self.broadcasts.append(record)

    # ------------------------------------------------------------------------
    # Data movement
    # ------------------------------------------------------------------------

    def results(self):
        while self.pipe and self.pipe[0].result_cycle == self.cycle:
            record = self.pipe.pop(0)
            if record.internal:
                continue
            transaction = self.in_flight[record.line]
            for core, (kind, way) in sorted(record.messages.items()):
                supplied = self.cores[core].message(kind, record.line, way, self.cycle)
                if supplied is not None:
                    data, dirty = supplied
                    arrive = self.cycle + self.timing.supply_delay + 1
                    self.at(arrive, lambda t=transaction, d=data, m=dirty, k=kind:
                            self.write_data(t, d, m, k))
            if transaction.kind == "result":
                self.end(transaction)
        check(not self.pipe or self.pipe[0].result_cycle > self.cycle, "result past S3")

    def write_data(self, transaction, data, dirty, kind):
        if kind == "EVICT_ACK":
            entry = transaction.entry
            entry.reserved = False
            self.write_back(transaction.line, data, entry)
            self.end(transaction)
            return
        transaction.entry.data = data
        if kind == "SNOOP_SUPPLY_SHARE" and dirty:
            # MESI has no Owned state, so dirty data shared is written to memory
            self.write_back(transaction.line, data, transaction.entry)
        self.at(self.cycle + 2, lambda: self.deliver(transaction))

    def read_returned(self, transaction):
        if transaction.failed:
            transaction.cleaned = False
            self.cleanups.append(transaction)
        else:
            transaction.entry.data = self.memory.get(transaction.line, 0)

    def deliver(self, transaction):
        entry = transaction.entry
        self.cores[transaction.requester].fill(transaction.line, transaction.way,
                                               entry.data, transaction.failed)
        entry.busy = False
        if not entry.writeback:
            entry.line = -1
        transaction.delivered = True
        if transaction.cleaned:
            self.end(transaction)

    def end(self, transaction):
        line = transaction.line
        check(self.in_flight.get(line) is transaction, "ending a line not in flight")
        del self.in_flight[line]
        for queue in self.queues:
            for request in queue:
                if request.line == line:
                    request.blocked = False

    def cleanup(self, transaction):
        record = Broadcast(self.cycle, transaction.requester, "cleanup",
                           transaction.line, transaction.way, internal=True)
        # the way may hold another line by now and is cleared only if not
        if self.tag_way(transaction.requester, transaction.line) == transaction.way:
            self.set_tag(transaction.requester, transaction.line, transaction.way, "I")
        transaction.cleaned = True
        self.cleanups.remove(transaction)
        self.finish(record)
        if transaction.delivered:
            self.end(transaction)

    # ------------------------------------------------------------------------
    # One bclk cycle
    # ------------------------------------------------------------------------

    def step(self):
        # S0 choice from the registered blocked bits: slot owner first
        owner = self.table[self.cycle % FRAME]
        grantee = None
        cleanup = None
        # each core's oldest clean-up takes that core's slot, or an empty one
        oldest = {}
        for transaction in self.cleanups:
            oldest.setdefault(transaction.requester, transaction)
        if owner in oldest:
            cleanup = oldest[owner]
            self.preempted[owner] = True
        else:
            for offset in range(CORES):
                core = (owner + offset) % CORES
                if self.can_issue(core):
                    grantee = core
                    break
            if grantee is None:
                for offset in range(CORES):
                    core = (owner + offset) % CORES
                    if core in oldest:
                        cleanup = oldest[core]
                        break
        if grantee is not None:
            line = self.queues[grantee][0].line
            check(line not in self.in_flight, f"two transactions on line {line:#x}")

        # A read error of its own can take a core's slot once, which the
        # one-frame bound does not count.
        for core in range(CORES):
            if self.can_issue(core) and core != grantee:
                self.waiting[core] += 1
                bound = 2 * FRAME if self.preempted[core] else FRAME
                check(self.waiting[core] < bound, f"core {core} waits past its bound")
            else:
                self.waiting[core] = 0
                self.preempted[core] = False

        # S3 results and data movement of this cycle
        self.results()
        for action in self.events.pop(self.cycle, []):
            action()

        if cleanup is not None:
            self.cleanup(cleanup)
        if grantee is not None:
            request = self.queues[grantee].pop(0)
            line = request.line
            check(not self.earlier(request, held_only=True),
                  f"core {grantee} granted ahead of an earlier held request")
            self.broadcast(request)
            for queue in self.queues:
                for queued in queue:
                    if queued.line == line:
                        queued.blocked = True
                        queued.held = True

        # Requests accepted last cycle enter the queues in entry order. A line
        # with held requests stays reserved, so a new request is held behind them.
        still = []
        reserved = {queued.line for queue in self.queues for queued in queue if queued.held}
        for request in self.entering:
            if request.accepted < self.cycle:
                request.entered = (self.cycle, request.core)
                request.blocked = request.line in self.in_flight
                request.held = request.blocked or request.line in reserved
                self.queues[request.core].append(request)
            else:
                still.append(request)
        self.entering = still

        self.check_tags()
        self.cycle += 1

    def check_tags(self):
        lines = {}
        for core in range(CORES):
            for (line, state) in self.tags[core].values():
                lines.setdefault(line, []).append(state)
        for line, states in lines.items():
            check("E" not in states or len(states) == 1,
                  f"line {line:#x} has an owner beside other holders")

    def idle(self):
        return (not self.in_flight and not self.pipe and not self.cleanups
                and not self.entering and not any(self.queues)
                and not any(entry.writeback for entry in self.entries))

    def check_memory(self):
        dirty = {line for core in self.cores
                 for (line, state, _data) in core.cache.values() if state == "M"}
        for line, version in self.latest.items():
            if line not in dirty:
                check(self.memory.get(line, 0) == version,
                      f"memory holds stale data for line {line:#x}")


# ----------------------------------------------------------------------------
# Running a list of requests
# ----------------------------------------------------------------------------

def run(requests=(), timing=None, read_errors=(), table=RESET_TABLE,
        feeder=None, limit=5000):
    """Requests are (cycle, core, op, line, way); op Store is a silent store."""
    model = Scu(timing, table, read_errors)
    pending = [sorted((r for r in requests if r[1] == core), key=lambda r: r[0])
               for core in range(CORES)]
    while any(pending) or not model.idle() or (feeder and model.cycle < limit // 2):
        check(model.cycle < limit, "scenario did not drain")
        for core in range(CORES):
            while pending[core] and pending[core][0][0] <= model.cycle:
                _cycle, _core, op, line, way = pending[core][0]
                if op == "Store":
                    model.cores[core].store(line)
                elif model.queue_space(core) > 0:
                    model.accept(core, op, line, way)
                else:
                    break
                pending[core].pop(0)
        if feeder:
            feeder(model)
        model.step()
    model.check_memory()
    return model


def find(model, core, op, line):
    return [b for b in model.broadcasts
            if b.requester == core and b.op == op and b.line == line]


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def test_silent_store():
    # DR-1: an E line stored silently is supplied dirty and written back
    model = run([(0, 0, "ReadUnique", 0x40, 0),
                 (60, 0, "Store", 0x40, 0),
                 (70, 1, "ReadShared", 0x40, 2)])
    read = find(model, 1, "ReadShared", 0x40)[0]
    check(read.messages == {0: ("SNOOP_SUPPLY_SHARE", 0), 1: ("FILL_S", 2)},
          "DR-1 messages")
    check(read.source == "core0", "DR-1 source")
    check(read.tags == {0: (0, "S"), 1: (2, "S")}, "DR-1 tags")


def test_victim_window():
    # DR-2: core 0 fills A over clean C while core 2 upgrades C
    setup = [(0, 0, "ReadShared", 0x80, 1),
             (60, 2, "ReadShared", 0x80, 0)]
    orders = set()
    for upgrade_at in (100, 104):
        model = run(setup + [(100, 0, "ReadShared", 0x100, 1),
                             (upgrade_at, 2, "Upgrade", 0x80, 0)])
        fill = find(model, 0, "ReadShared", 0x100)[0]
        upgrade = find(model, 2, "Upgrade", 0x80)[0]
        if fill.slot < upgrade.slot:
            check(upgrade.messages == {2: ("UPGRADE_DONE", 0)}, "DR-2 no snoop after the fill")
            check(fill.result_cycle < upgrade.result_cycle, "DR-2 result order")
        else:
            check(upgrade.messages == {0: ("SNOOP_INV", 1), 2: ("UPGRADE_DONE", 0)},
                  "DR-2 snoop before the fill")
        orders.add(fill.slot < upgrade.slot)
    check(orders == {True, False}, "DR-2 both orders")


def test_read_error():
    # DR-5: the failed line is cleaned up and a later read completes
    model = run([(0, 0, "ReadUnique", 0x200, 3),
                 (10, 1, "ReadShared", 0x200, 0)], read_errors={0x200})
    cleanup = [b for b in model.broadcasts if b.internal]
    read = find(model, 1, "ReadShared", 0x200)[0]
    check(len(cleanup) == 1 and cleanup[0].slot < read.slot, "DR-5 clean-up first")
    check(read.messages == {1: ("FILL_E", 0)} and read.source == "memory", "DR-5 read")


def test_cleanup_keeps_new_line():
    # A miss on the failed way granted before the clean-up keeps its tag.
    # Core 0 owns slot 0 alone and cores 1 and 2 fill every other slot, so
    # the error returning just after slot 0 leaves the clean-up waiting.
    table = (0,) + (1, 2, 3) * 5
    state = {"count": 0, "sent": False}

    def feeder(model):
        if model.cycle < 400:
            for core in (1, 2):
                number = state["count"]
                line = (0x40 + core) * SETS + 1 + number % 127
                if model.queue_space(core) > 0 and not model.cores[core].outstanding(line):
                    if model.cores[core].holds(line):
                        continue
                    model.accept(core, "ReadShared", line, number % WAYS)
                    state["count"] += 1
        core = model.cores[0]
        if not state["sent"] and model.cycle > 5 and not core.misses:
            model.accept(0, "ReadUnique", 0x380, 2)
            state["sent"] = True

    def latency(line, cycle):
        return 12 if line == 0x300 else 2

    model = run([(0, 0, "ReadShared", 0x300, 2)], timing=Timing(read_latency=latency),
                read_errors={0x300}, table=table, feeder=feeder)
    cleanup = [b for b in model.broadcasts if b.internal][0]
    miss = find(model, 0, "ReadUnique", 0x380)[0]
    check(miss.slot < cleanup.slot, "clean-up came before the new miss")
    check(model.tag_way(0, 0x380) == 2, "clean-up cleared a newer line")


def test_cleanups_per_core():
    # Core 1's clean-up does not wait behind core 0's. Cores 0 and 1 own a
    # slot each and cores 2 and 3 fill every other slot, so each clean-up
    # takes its own core's slot.
    table = (0, 1) + (2, 3) * 7
    failed = [(0x10 + index) * SETS + index for index in range(3)]
    other = 0x30 * SETS + 9
    state = {"count": 0}

    def feeder(model):
        if model.cycle < 500:
            for core in (2, 3):
                for _try in range(8):
                    line = (0x100 + 2 * state["count"] + core) * SETS + 20 + state["count"] % 100
                    state["count"] += 1
                    if (model.queue_space(core) > 0 and not model.cores[core].outstanding(line)
                            and not model.cores[core].holds(line)):
                        model.accept(core, "ReadShared", line, state["count"] % WAYS)

    # core 0's three failed lines return just before core 1's
    def latency(line, cycle):
        if line in failed:
            return max(2, 200 - cycle)
        if line == other:
            return max(2, 210 - cycle)
        return 2

    requests = [(index, 0, "ReadShared", line, index % WAYS) for index, line in enumerate(failed)]
    requests.append((4, 1, "ReadShared", other, 1))
    model = run(requests, timing=Timing(read_latency=latency), read_errors=set(failed) | {other},
                table=table, feeder=feeder, limit=3000)
    cleanups = [b for b in model.broadcasts if b.internal]
    check(len(cleanups) == 4, f"{len(cleanups)} clean-ups")
    order = [b.requester for b in cleanups]
    check(order.index(1) < 3, f"core 1's clean-up waited behind core 0's: {order}")


def test_held_order():
    # DR-7: two cores hammering one lock line are granted in held order
    line = 0x400

    def feeder(model):
        if model.cycle < 600:
            for core in (1, 2):
                agent = model.cores[core]
                if not agent.outstanding(line) and not agent.holds(line):
                    model.accept(core, "ReadUnique", line, 0)

    model = run(timing=Timing(read_latency=4), feeder=feeder, limit=1400)
    grants = [b.requester for b in model.broadcasts if b.line == line]
    check(len(grants) > 20, "DR-7 grant count")
    check(all(grants[i] != grants[i + 1] for i in range(len(grants) - 1)),
          f"DR-7 order {grants}")


def test_crossed_queues():
    # S11: cores 1 and 2 queue A and B in opposite orders behind core 0
    a, b = 0x40, 0x80
    # Core 1's B entered first, so core 2's blocked head B waits behind it.
    model = run([(0, 0, "ReadUnique", b, 1), (1, 0, "ReadUnique", a, 0),
                 (5, 1, "ReadShared", a, 0), (6, 1, "ReadShared", b, 1),
                 (7, 2, "ReadShared", b, 1), (8, 2, "ReadShared", a, 0)])
    for line in (a, b):
        grants = [record.requester for record in model.broadcasts if record.line == line]
        check(grants == [0, 1, 2], f"S11 order on {line:#x}: {grants}")


def test_random():
    for seed in range(1, 9):
        random_run(seed, 20000)


def random_run(seed, cycles):
    rng = random.Random(seed)
    lines = [0x10, 0x90, 0x110, 0x190, 0x11]
    timing = Timing(read_latency=lambda line, cycle: rng.choice((2, 9, 40)),
                    write_latency=rng.choice((3, 30)))
    model = Scu(timing)
    while model.cycle < cycles or not model.idle():
        check(model.cycle < cycles + 3000, "random run did not drain")
        if model.cycle < cycles and rng.random() < 0.6:
            core = rng.randrange(CORES)
            random_request(model, core, rng, lines)
        if rng.random() < 0.02:
            model.read_errors.add(rng.choice(lines))
        model.step()
    model.check_memory()
    check(len(model.broadcasts) > cycles // 8, "random run issued too little")
    check(any(b.internal for b in model.broadcasts), "random run saw no read error")


def random_request(model, number, rng, lines):
    core = model.cores[number]
    if model.queue_space(number) == 0 or any(r.core == number for r in model.entering):
        return
    line = rng.choice(lines)
    key_set = set_of(line)
    if core.outstanding(line):
        return
    way = core.way_of(line)
    if way is not None:
        held, state, _data = core.cache[(key_set, way)]
        if (key_set, way) in core.misses:
            return
        if state in ("E", "M") and rng.random() < 0.5:
            core.store(line)
        elif state == "S" and rng.random() < 0.5:
            model.accept(number, "Upgrade", line, way)
        elif state == "M" and (key_set, way) not in core.evicts:
            model.accept(number, "Evict", line, way)
        return
    way = rng.randrange(WAYS)
    key = (key_set, way)
    if key in core.misses:
        return
    victim = core.cache.get(key)
    if victim and victim[1] == "M" and key not in core.evicts:
        model.accept(number, "Evict", victim[0], way)
        return
    model.accept(number, rng.choice(("ReadShared", "ReadUnique")), line, way)


def self_test():
    tests = [test_silent_store, test_victim_window, test_read_error,
             test_cleanup_keeps_new_line, test_cleanups_per_core, test_held_order, test_crossed_queues,
             test_random]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except ProtocolError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Davao-SCU reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("scenario", nargs="?",
                        help="file of lines: cycle core op line way")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.scenario:
        parser.error("give a scenario file or --self-test")

    requests = []
    with open(args.scenario) as handle:
        for text in handle:
            words = text.split("#")[0].split()
            if words:
                cycle, core, op, line, way = words
                requests.append((int(cycle), int(core), op, int(line, 0), int(way)))
    model = run(requests)
    for record in model.broadcasts:
        messages = " ".join(f"{core}:{kind}/{way}"
                            for core, (kind, way) in sorted(record.messages.items()))
        tags = " ".join(f"{core}:{way}{state}" for core, (way, state) in sorted(record.tags.items()))
        print(f"{record.slot:6d} {record.requester} {record.op:10s} {record.line:#011x} "
              f"{record.way} {record.source or '-':11s} {messages or '-'} | {tags or '-'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
