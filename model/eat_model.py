import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass

# SIZES
SLICES = 4
SLICE_SETS = 64
SLICE_WAYS = 4
WALK_CACHE_SETS = 256
WALK_CACHE_WAYS = 2
CLASSES = 64
LINE_BUFFER_SLOTS = 64
WALK_SLOTS = 8
MISS_ENTRIES = 16
INGRESS_DEPTH = 4

HEADER_BITS = 96
CLASS_SOURCE_BITS = 78
KEY_BITS = 64


# HASHES

def fold(value, width, bits):
    result = 0
    for low in range(0, bits, width):
        result ^= (value >> low) & ((1 << width) - 1)
    return result


@dataclass(frozen=True)
class Header:
    rid: int
    pasid: int
    address: int  # VA[47:6]

    @classmethod
    def from_bits(cls, bits):
        return cls(rid=bits & 0xFFFF,
                   pasid=(bits >> 16) & 0xFFFFF,
                   address=(bits >> 36) & ((1 << 42) - 1))

    @classmethod
    def from_fields(cls, rid, pasid, virtual_address):
        return cls(rid=rid, pasid=pasid, address=(virtual_address >> 6) & ((1 << 42) - 1))

    @property
    def bits(self):
        return self.rid | (self.pasid << 16) | (self.address << 36)

    @property
    def vpn(self):
        return self.address >> 6

    @property
    def offset(self):
        return self.address & 0x3F

    @property
    def key(self):
        return page_key(self.rid, self.pasid, self.vpn)

    @property
    def slice(self):
        return (self.vpn & 0x3) ^ fold(self.key, 2, KEY_BITS)

    @property
    def set(self):
        return ((self.vpn >> 2) & 0x3F) ^ fold(self.key, 6, KEY_BITS)

    @property
    def walk_cache_set(self):
        return (self.vpn & 0xFF) ^ fold(self.key, 8, KEY_BITS)

    @property
    def portal_class(self):
        return fold(self.bits, 6, CLASS_SOURCE_BITS)


def page_key(rid, pasid, vpn):
    return (rid & 0xFFFF) | ((pasid & 0xFFFFF) << 16) | ((vpn >> 8) << 36)


def key_fields(key):
    return key & 0xFFFF, (key >> 16) & 0xFFFFF, key >> 36


def vpn_low(key, slice_index, set_index):
    low = slice_index ^ fold(key, 2, KEY_BITS)
    middle = set_index ^ fold(key, 6, KEY_BITS)
    return (middle << 2) | low


def walk_cache_set(key, slice_index, set_index):
    return vpn_low(key, slice_index, set_index) ^ fold(key, 8, KEY_BITS)


def hash_vector_line(bits):
    header = Header.from_bits(bits)
    return "%024x %x %02x %02x %02x" % (bits, header.slice, header.set,
                                        header.walk_cache_set, header.portal_class)


# TRANSLATIONS AND WALK PORT

@dataclass(frozen=True)
class Translation:
    ppn: int
    host_pasid: int
    permissions: int

    @property
    def bits(self):
        return self.ppn | (self.host_pasid << 40) | (self.permissions << 60)

    @classmethod
    def from_bits(cls, bits):
        return cls(ppn=bits & ((1 << 40) - 1), host_pasid=(bits >> 40) & 0xFFFFF,
                   permissions=(bits >> 60) & 0xF)


@dataclass(frozen=True)
class Response:
    tag: int
    fault: bool
    translation: Translation

    @classmethod
    def from_bits(cls, bits):
        permissions = (bits >> 4) & 0xF
        faulted = bool((bits >> 3) & 1) or not permissions & 1
        translation = Translation(ppn=(bits >> 8) & ((1 << 40) - 1),
                                  host_pasid=(bits >> 48) & 0xFFFFF,
                                  permissions=permissions)
        return cls(tag=bits & 0x7, fault=faulted, translation=translation)


def response_bits(tag, ppn, host_pasid, permissions=0x1, fault=False):
    return ((tag & 0x7) | (int(fault) << 3) | ((permissions & 0xF) << 4)
            | ((ppn & ((1 << 40) - 1)) << 8) | ((host_pasid & 0xFFFFF) << 48))


def walk_request_beats(slot, key, vpn):
    rid, pasid, _ = key_fields(key)
    first = rid | (pasid << 16) | ((slot & 0x7) << 36)
    return first, vpn & ((1 << 36) - 1)


# CACHES

class SetAssociativeCache:
    """Valid bits in flops, one replacement pointer per set.

    A fill takes the way that already holds its tag, else the lowest invalid
    way, else the way under the set's pointer. The pointer moves past the way
    taken on an eviction, or on every fill where follow_every_fill is set.
    """

    def __init__(self, sets, ways, follow_every_fill=False):
        self.ways = ways
        self.follow_every_fill = follow_every_fill
        self.tags = [[0] * ways for _ in range(sets)]
        self.data = [[None] * ways for _ in range(sets)]
        self.valid = [[False] * ways for _ in range(sets)]
        self.pointer = [0] * sets

    def lookup(self, set_index, tag):
        for way in range(self.ways):
            if self.valid[set_index][way] and self.tags[set_index][way] == tag:
                return self.data[set_index][way]
        return None

    def fill(self, set_index, tag, translation):
        valid = self.valid[set_index]
        way = None
        for candidate in range(self.ways):
            if valid[candidate] and self.tags[set_index][candidate] == tag:
                way = candidate
                break
        if way is None and not all(valid):
            way = valid.index(False)
        evicting = way is None
        if evicting:
            way = self.pointer[set_index]
        if evicting or self.follow_every_fill:
            self.pointer[set_index] = (way + 1) % self.ways
        self.tags[set_index][way] = tag
        self.data[set_index][way] = translation
        valid[way] = True
        return way

    def invalidate(self):
        for row in self.valid:
            for way in range(self.ways):
                row[way] = False


# RECORDS

@dataclass
class Command:
    sequence: int
    header: Header
    beats: tuple
    epoch: int
    slice: int
    set: int
    portal_class: int


@dataclass
class Egress:
    sequence: int
    slice: int
    portal_class: int
    address: int
    beats: tuple
    epoch: int


@dataclass
class Drop:
    sequence: int
    slice: int
    portal_class: int
    epoch: int


@dataclass
class MissEntry:
    index: int
    key: int
    set: int
    state: str  # waiting, translated or faulted
    joinable: bool
    translation: Translation = None
    users: int = 0


@dataclass
class Walk:
    slot: int
    slice: int
    entry: int
    key: int
    vpn: int
    current: bool
    order: int


@dataclass
class Result:
    egress: list
    drops: list
    walks: list
    lost: list
    registers: dict


# SLICE

class Slice:

    def __init__(self, index, miss_entries):
        self.index = index
        self.miss_entries = miss_entries
        self.cache = SetAssociativeCache(SLICE_SETS, SLICE_WAYS)
        self.entries = {}
        self.input = deque()
        self.classes = {}
        self.slots_used = 0
        self.miss_requests = deque()

    def open_entry(self, key, set_index):
        for entry in self.entries.values():
            if entry.joinable and entry.key == key and entry.set == set_index:
                return entry
        return None

    def allocate(self, key, set_index, state, translation):
        index = min(set(range(self.miss_entries)) - set(self.entries))
        entry = MissEntry(index, key, set_index, state, True, translation)
        self.entries[index] = entry
        if state == "waiting":
            self.miss_requests.append(index)
        return entry

    def release(self, entry):
        entry.users -= 1
        if entry.users == 0 and entry.state != "waiting":
            del self.entries[entry.index]

    def take_input(self, emit):
        progress = False
        while self.input:
            if self.slots_used == LINE_BUFFER_SLOTS or len(self.entries) == self.miss_entries:
                break
            command = self.input[0]
            key = command.header.key
            cached = self.cache.lookup(command.set, key)
            queue = self.classes.get(command.portal_class)
            if cached is not None and not queue:
                emit(command, cached)
                self.input.popleft()
                progress = True
                continue
            entry = self.open_entry(key, command.set)
            if entry is None:
                state = "translated" if cached is not None else "waiting"
                entry = self.allocate(key, command.set, state, cached)
            entry.users += 1
            self.slots_used += 1
            self.classes.setdefault(command.portal_class, deque()).append((command, entry))
            self.input.popleft()
            progress = True
        return progress

    def retire(self, emit, drop):
        progress = False
        for portal_class in sorted(self.classes):
            queue = self.classes[portal_class]
            while queue and queue[0][1].state != "waiting":
                command, entry = queue.popleft()
                if entry.state == "translated":
                    emit(command, entry.translation)
                else:
                    drop(command)
                self.slots_used -= 1
                self.release(entry)
                progress = True
        for portal_class in [c for c, q in self.classes.items() if not q]:
            del self.classes[portal_class]
        return progress

    def fill(self, entry_index, fault, cacheable, translation):
        entry = self.entries[entry_index]
        if fault:
            entry.state = "faulted"
            entry.joinable = False
            return
        entry.state = "translated"
        entry.translation = translation
        if cacheable:
            self.cache.fill(entry.set, entry.key, translation)

    def invalidate(self):
        self.cache.invalidate()
        for entry in self.entries.values():
            entry.joinable = False

    def commands(self):
        held = list(self.input)
        for queue in self.classes.values():
            held.extend(command for command, _ in queue)
        return held


# BLOCK

class TranslatorModel:

    def __init__(self, miss_entries=MISS_ENTRIES):
        self.miss_entries = miss_entries
        self.egress = []
        self.drops = []
        self.walks = []
        self.lost = []
        self.reset()

    def reset(self):
        self.slices = [Slice(index, self.miss_entries) for index in range(SLICES)]
        self.walk_cache = SetAssociativeCache(WALK_CACHE_SETS, WALK_CACHE_WAYS, follow_every_fill=True)
        self.walk_slots = [None] * WALK_SLOTS
        self.walk_queue = deque()
        self.sequence = 0
        self.walk_order = 0
        self.generation = 0
        self.epoch = 0
        self.in_flight = [0, 0]
        self.flip_pending = False
        self.fault_count = 0
        self.fault_rid = 0
        self.fault_pasid = 0
        self.unknown_tags = 0
        self.framing_errors = 0
        self.inv_pasid = 0

    # events

    def command(self, header_bits, beats=(0, 0), lasts=(0, 1)):
        header = Header.from_bits(header_bits)
        self.framing_errors = min(0xFFFF, self.framing_errors + (lasts[0] != 0) + (lasts[1] != 1))
        command = Command(self.sequence, header, tuple(beats), self.epoch,
                          header.slice, header.set, header.portal_class)
        self.sequence += 1
        self.in_flight[self.epoch] += 1
        self.slices[command.slice].input.append(command)
        self.settle()
        return command.sequence

    def response(self, data, page=None):
        response = Response.from_bits(data)
        walk = self.find_walk(response.tag, page)
        if walk is None:
            self.unknown_tags = min(0xFFFF, self.unknown_tags + 1)
            return
        self.walk_slots[walk.slot] = None
        if response.fault:
            rid, pasid, _ = key_fields(walk.key)
            self.fault_rid = rid | (1 << 31)
            self.fault_pasid = pasid
        elif walk.current:
            self.walk_cache.fill(walk_cache_set_of(walk), walk.key, response.translation)
        self.slices[walk.slice].fill(walk.entry, response.fault, walk.current, response.translation)
        self.settle()

    def invalidate(self, by_pasid=False, pasid=None):
        if pasid is not None:
            self.inv_pasid = pasid & 0xFFFFF
        self.generation = (self.generation + 1) % 256
        self.walk_cache.invalidate()
        for walk in self.walk_slots:
            if walk is not None:
                walk.current = False
        for slice_ in self.slices:
            slice_.invalidate()
        self.flip_pending = True
        self.update_epoch()

    def core_reset(self):
        for slice_ in self.slices:
            self.lost.extend(slice_.commands())
        egress, drops, walks, lost = self.egress, self.drops, self.walks, self.lost
        self.reset()
        self.egress, self.drops, self.walks, self.lost = egress, drops, walks, lost

    def apb_reset(self):
        pass

    # walk queue

    def find_walk(self, tag, page):
        if page is None:
            return self.walk_slots[tag]
        key = page_key(*page)
        matches = [w for w in self.walk_slots
                   if w is not None and w.key == key and w.vpn == page[2]]
        for walk in matches:
            if walk.slot == tag:
                return walk
        return min(matches, key=lambda w: w.order) if matches else None

    def serve_walk_queue(self):
        progress = False
        while self.walk_queue and None in self.walk_slots:
            slice_index, entry_index = self.walk_queue[0]
            entry = self.slices[slice_index].entries[entry_index]
            vpn = ((entry.key >> 36) << 8) | vpn_low(entry.key, slice_index, entry.set)
            cached = self.walk_cache.lookup(walk_cache_set(entry.key, slice_index, entry.set), entry.key)
            if cached is not None:
                self.slices[slice_index].fill(entry_index, False, True, cached)
            else:
                slot = self.walk_slots.index(None)
                walk = Walk(slot, slice_index, entry_index, entry.key, vpn, True, self.walk_order)
                self.walk_order += 1
                self.walk_slots[slot] = walk
                self.walks.append(walk)
            self.walk_queue.popleft()
            progress = True
        return progress

    def settle(self):
        progress = True
        while progress:
            progress = False
            for slice_ in self.slices:
                progress |= slice_.take_input(self.emit)
                progress |= slice_.retire(self.emit, self.drop)
                while slice_.miss_requests:
                    self.walk_queue.append((slice_.index, slice_.miss_requests.popleft()))
                    progress = True
            progress |= self.serve_walk_queue()
        self.update_epoch()

    # retirement

    def emit(self, command, translation):
        first = (command.beats[0] & ~0xFFFFF) | translation.host_pasid
        address = (translation.ppn << 12) | (command.header.offset << 6)
        self.egress.append(Egress(command.sequence, command.slice, command.portal_class,
                                  address, (first, command.beats[1]), command.epoch))
        self.in_flight[command.epoch] -= 1

    def drop(self, command):
        self.drops.append(Drop(command.sequence, command.slice, command.portal_class, command.epoch))
        self.fault_count = (self.fault_count + 1) % (1 << 32)
        self.in_flight[command.epoch] -= 1

    def update_epoch(self):
        if self.flip_pending and self.in_flight[1 - self.epoch] == 0:
            self.epoch = 1 - self.epoch
            self.flip_pending = False

    @property
    def busy(self):
        return self.flip_pending or self.in_flight[1 - self.epoch] != 0

    def registers(self):
        return {
            "ID": 0x45415401,
            "INV_PASID": self.inv_pasid,
            "INV_STATUS": int(self.busy) | (self.generation << 8),
            "FAULT_COUNT": self.fault_count,
            "FAULT_RID": self.fault_rid,
            "FAULT_PASID": self.fault_pasid,
            "ERROR_COUNT": self.unknown_tags | (self.framing_errors << 16),
        }


def walk_cache_set_of(walk):
    return (walk.vpn & 0xFF) ^ fold(walk.key, 8, KEY_BITS)


# TRACES

def replay(events, miss_entries=MISS_ENTRIES):
    model = TranslatorModel(miss_entries)
    for event in events:
        kind = event["kind"]
        if kind == "command":
            model.command(event["header"], event.get("beats", (0, 0)), event.get("lasts", (0, 1)))
        elif kind == "response":
            model.response(event["data"], event.get("page"))
        elif kind == "invalidate":
            model.invalidate(event.get("by_pasid", False), event.get("pasid"))
        elif kind == "core_reset":
            model.core_reset()
        elif kind == "apb_reset":
            model.apb_reset()
        else:
            raise ValueError("unknown event %r" % kind)
    return Result(model.egress, model.drops, model.walks, model.lost, model.registers())


def read_trace(lines):
    events = []
    for line in lines:
        words = line.split("//")[0].split()
        if not words:
            continue
        kind = words[0]
        values = [int(word, 16) for word in words[1:]]
        if kind == "command":
            events.append({"kind": kind, "header": values[0], "beats": (values[1], values[2])})
        elif kind == "response":
            event = {"kind": kind, "data": values[0]}
            if len(values) == 4:
                event["page"] = tuple(values[1:])
            events.append(event)
        elif kind == "invalidate":
            events.append({"kind": kind, "by_pasid": bool(values and values[0])})
        else:
            events.append({"kind": kind})
    return events


def retirement_streams(records):
    streams = {}
    for record in records:
        kind = "drop" if isinstance(record, Drop) else "egress"
        streams.setdefault((record.slice, record.portal_class), []).append((kind, record))
    return streams


def compare(expected, observed):
    """Mismatches between two retirement sequences, order kept per slice and class."""
    problems = []
    wanted = retirement_streams(expected)
    seen = retirement_streams(observed)
    for stream in sorted(set(wanted) | set(seen)):
        left = wanted.get(stream, [])
        right = seen.get(stream, [])
        for position in range(max(len(left), len(right))):
            if position >= len(left):
                problems.append("slice %d class %d: unexpected %s" % (stream + (right[position][0],)))
            elif position >= len(right):
                problems.append("slice %d class %d: missing %s" % (stream + (left[position][0],)))
            elif left[position] != right[position]:
                problems.append("slice %d class %d position %d: expected %r, got %r"
                                % (stream + (position, left[position][1], right[position][1])))
    return problems


# INGRESS QUEUE ESTIMATE

def ingress_cycles_per_command(depth, commands, seed):
    """Cycles per command at line rate with every command sent to a random slice.

    Each slice FIFO drains one quarter a cycle, and a first beat enters only
    when the free count registered at the previous edge has room for four.
    """
    rng = random.Random(seed)
    capacity = 4 * depth
    occupancy = [0] * SLICES
    registered = [0] * SLICES
    accepted = []
    cycle = 0
    due = 0
    target = rng.randrange(SLICES)
    while len(accepted) < commands:
        if cycle >= due and capacity - registered[target] >= 4:
            occupancy[target] += 4
            accepted.append(cycle)
            due = cycle + 2
            target = rng.randrange(SLICES)
        registered = occupancy[:]
        occupancy = [max(0, quarters - 1) for quarters in occupancy]
        cycle += 1
    return (accepted[-1] - accepted[0]) / (commands - 1)


# COMMAND LINE

HAND_HEADERS = [0x1, 0x48C0000000000, 0x41000038001]


def hash_vectors(count, seed):
    rng = random.Random(seed)
    headers = list(HAND_HEADERS)
    headers.append((1 << HEADER_BITS) - 1)
    headers.append(((1 << 18) - 1) << 78)
    headers.extend(rng.getrandbits(HEADER_BITS) for _ in range(count))
    return headers


def main(arguments):
    parser = argparse.ArgumentParser(prog="eat_model.py")
    parser.add_argument("--hash-vectors", metavar="FILE")
    parser.add_argument("--count", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--replay", metavar="TRACE")
    parser.add_argument("--miss-entries", type=int, default=MISS_ENTRIES)
    parser.add_argument("--ingress", action="store_true")
    options = parser.parse_args(arguments)

    if options.hash_vectors:
        with open(options.hash_vectors, "w") as output:
            output.write("// generated by: python3 model/eat_model.py --hash-vectors %s --count %d --seed %d\n"
                         % (options.hash_vectors, options.count, options.seed))
            output.write("// in_hdr slice set walk_cache_set class, all hexadecimal\n")
            for bits in hash_vectors(options.count, options.seed):
                output.write(hash_vector_line(bits) + "\n")

    if options.replay:
        with open(options.replay) as trace:
            result = replay(read_trace(trace), options.miss_entries)
        for record in sorted(result.egress + result.drops, key=lambda r: r.sequence):
            if isinstance(record, Drop):
                print("drop %d %x %02x" % (record.sequence, record.slice, record.portal_class))
            else:
                print("egress %d %x %02x %013x %064x %064x" % (record.sequence, record.slice,
                                                             record.portal_class, record.address,
                                                             record.beats[0], record.beats[1]))
        for walk in result.walks:
            print("walk %d %x %09x" % (walk.slot, walk.key, walk.vpn))
        for name, value in result.registers.items():
            print("register %s %08x" % (name, value))

    if options.ingress:
        for depth in range(1, 8):
            figure = sum(ingress_cycles_per_command(depth, 200000, seed) for seed in range(3)) / 3
            print("INGRESS_DEPTH %d cycles_per_command %.5f" % (depth, figure))


if __name__ == "__main__":
    main(sys.argv[1:])
