"""Transaction-level reference model of the Larissa-SLC slice.

The slice behaves as memory with ordering rules: a read returns, for every
byte, the value of the latest accepted write. On top of that the model keeps
the partition descriptors, the legality of configuration commands, the error
log and the response that every request form gets. Requests are applied in
acceptance order, and a walk's handoff is an explicit event.
"""

from dataclasses import dataclass, field

# AXI responses
OKAY = 0
EXOKAY = 1
SLVERR = 2
DECERR = 3

# AXI bursts
FIXED = 0
INCR = 1
WRAP = 2

# AxUSER opcodes
OPCODE_ACCESS = 0
OPCODE_CONFIG = 1

# commands
ACTIVATE = 1
DEACTIVATE = 2
REASSIGN = 3
PRIORITY = 4

# descriptor states
INACTIVE = 0
ACTIVE = 1
DRAINING = 2
ACTIVATING = 3

# geometry
PARTITIONS = 16
WAYS = 16
SETS = 64
BANKS = 8
LINE_BYTES = 64
BEAT_BYTES = 32
REGISTER_STATUS = 16
REGISTER_ERRORS = 17


def tag_of(address):
    return (address >> 18) & 0x3FFFF


def set_of(address):
    return (address >> 12) & 0x3F


def bank_of(address):
    return (address >> 9) & 0x7


def slice_of(address):
    return (address >> 6) & 0x7


def line_of(address):
    return address & ~0x3F


def make_address(tag=0, set_index=0, bank=0, slice_id=0, beat=0, byte=0):
    return (tag << 18) | (set_index << 12) | (bank << 9) | (slice_id << 6) | (beat << 5) | byte


def initial_word(word_address):
    """Power-up contents of memory, one 32-bit word at byte address 4*word_address.

    The bench's memory model uses the same pattern, so that every line holds
    distinct data from the start.
    """
    return (word_address * 0x9E3779B1 + 0x7F4A7C15) & 0xFFFFFFFF


def initial_line(line_address):
    data = bytearray()
    for word in range(LINE_BYTES // 4):
        data += initial_word((line_address >> 2) + word).to_bytes(4, "little")
    return data


def command_word(command, p=0, q=0, priority=0, mask=0):
    return (command & 0xF) | ((p & 0xF) << 4) | ((q & 0xF) << 8) | ((priority & 0x3) << 12) | ((mask & 0xFFFF) << 16)


@dataclass
class Request:
    address: int
    length: int = 1
    size: int = 5
    burst: int = INCR
    user: int = 0
    identifier: int = 0
    lock: int = 0

    @property
    def opcode(self):
        return (self.user >> 4) & 0xF

    @property
    def partition(self):
        return self.user & 0xF


@dataclass
class Descriptor:
    mask: int = 0
    pending: int = 0
    priority: int = 0
    state: int = INACTIVE

    def value(self):
        return self.mask | (self.pending << 16) | (self.priority << 32) | (self.state << 34)


@dataclass
class Walk:
    command: int
    p: int
    q: int
    ways: int
    walker: int = -1


@dataclass
class ErrorLog:
    tag_errors: int = 0
    data_errors: int = 0
    memory_errors: int = 0
    bank: int = 0
    set_index: int = 0
    way: int = 0

    def value(self):
        return (self.tag_errors | (self.data_errors << 8) | (self.memory_errors << 16)
                | (self.bank << 24) | (self.set_index << 27) | (self.way << 33))


@dataclass
class ReadResult:
    response: int
    beats: list = field(default_factory=list)
    beat_responses: list = field(default_factory=list)


def burst_beats(request):
    """Line beats of an access in the order the bus carries them, or None for an illegal form."""
    first = (request.address >> 5) & 1
    if request.size == 5 and request.length == 0 and request.burst in (INCR, WRAP):
        return [first]
    if request.size == 5 and request.length == 1 and request.burst == INCR and first == 0:
        return [0, 1]
    if request.size == 5 and request.length == 1 and request.burst == WRAP:
        return [first, 1 - first]
    if request.size < 5 and request.length == 0 and request.burst == INCR:
        return [first]
    return None


class SliceModel:
    def __init__(self, slice_id=0):
        self.slice_id = slice_id
        self.memory = {}
        self.descriptors = [Descriptor() for _ in range(PARTITIONS)]
        self.walks = []
        self.walkers = [None, None]
        self.errors = ErrorLog()

    # memory
    def line(self, line_address):
        if line_address not in self.memory:
            self.memory[line_address] = initial_line(line_address)
        return self.memory[line_address]

    def beat(self, line_address, beat):
        data = self.line(line_address)
        return bytes(data[beat * BEAT_BYTES:(beat + 1) * BEAT_BYTES])

    # request checks
    def check(self, request, config_strobes=0xF):
        if slice_of(request.address) != self.slice_id:
            return DECERR
        if request.opcode not in (OPCODE_ACCESS, OPCODE_CONFIG):
            return SLVERR
        if request.opcode == OPCODE_CONFIG:
            if request.length != 0 or request.size != 5:
                return SLVERR
            if config_strobes & 0xF != 0xF:
                return SLVERR
            return OKAY
        if burst_beats(request) is None:
            return SLVERR
        return OKAY

    def allocates(self, partition):
        descriptor = self.descriptors[partition]
        return descriptor.state == ACTIVE and descriptor.mask != 0

    def allocation_mask(self, partition):
        return self.descriptors[partition].mask if self.allocates(partition) else 0

    # accesses
    def read(self, request, memory_response=OKAY):
        """Apply an accepted read. memory_response is what the memory port answers if the read goes there."""
        response = self.check(request)
        beats = burst_beats(request)
        if response != OKAY:
            count = request.length + 1
            return ReadResult(response, [bytes(BEAT_BYTES)] * count, [response] * count)
        if request.opcode == OPCODE_CONFIG:
            value = self.register((request.address >> 12) & 0x3F)
            data = value.to_bytes(8, "little") + bytes(BEAT_BYTES - 8)
            return ReadResult(OKAY, [data], [OKAY])
        line_address = line_of(request.address)
        data = [self.beat(line_address, beat) for beat in beats]
        if memory_response != OKAY:
            # the memory port reads whole lines, and each of its two R beats carries the response
            self.log_memory_error(LINE_BYTES // BEAT_BYTES)
        return ReadResult(memory_response, data, [memory_response] * len(beats))

    def write(self, request, beats_data=None, strobes=None, memory_response=OKAY, applied=True):
        """Apply an accepted write. beats_data and strobes follow the bus order of the burst."""
        if request.opcode == OPCODE_CONFIG:
            word = int.from_bytes(bytes(beats_data[0][:4]), "little") if beats_data else 0
            config_strobes = strobes[0] if strobes else 0xFFFFFFFF
            response = self.check(request, config_strobes)
            if response != OKAY:
                return response, None
            return self.configure(word)
        response = self.check(request)
        if response != OKAY:
            return response, None
        if memory_response != OKAY:
            # an allocating write meets the error in its line fill, a pass-through write in its B
            self.log_memory_error(LINE_BYTES // BEAT_BYTES if self.allocates(request.partition) else 1)
        if applied:
            line = self.line(line_of(request.address))
            for index, beat in enumerate(burst_beats(request)):
                for byte in range(BEAT_BYTES):
                    if (strobes[index] >> byte) & 1:
                        line[beat * BEAT_BYTES + byte] = beats_data[index][byte]
        return memory_response, None

    # configuration
    def walking(self, partition):
        return any(partition in (walk.p, walk.q) for walk in self.walks)

    def free_ways(self):
        taken = 0
        for descriptor in self.descriptors:
            taken |= descriptor.mask | descriptor.pending
        return ~taken & 0xFFFF

    def legal(self, command, p, q, mask):
        descriptor = self.descriptors[p]
        if command == ACTIVATE:
            return (descriptor.state in (INACTIVE, ACTIVE) and mask != 0 and mask & ~self.free_ways() & 0xFFFF == 0
                    and not self.walking(p))
        if command == DEACTIVATE:
            return descriptor.state == ACTIVE and not self.walking(p)
        if command == REASSIGN:
            target = self.descriptors[q]
            return (descriptor.state == ACTIVE and target.state in (INACTIVE, ACTIVE)
                    and not self.walking(p) and not self.walking(q) and q != p
                    and mask != 0 and mask & ~descriptor.mask & 0xFFFF == 0)
        return command == PRIORITY

    def configure(self, word):
        """Accept a command word. Returns (response, walk or None); a walk ends with handoff()."""
        command = word & 0xF
        p = (word >> 4) & 0xF
        q = (word >> 8) & 0xF
        priority = (word >> 12) & 0x3
        mask = (word >> 16) & 0xFFFF
        if not self.legal(command, p, q, mask):
            return SLVERR, None
        descriptor = self.descriptors[p]
        if command == PRIORITY:
            descriptor.priority = priority
            return OKAY, None
        if command == ACTIVATE:
            # an active partition keeps allocating in its mask until the new ways are handed over
            if descriptor.state == INACTIVE:
                descriptor.state = ACTIVATING
            descriptor.pending = mask
            descriptor.priority = priority
            walk = Walk(command, p, p, mask)
        elif command == DEACTIVATE:
            descriptor.state = DRAINING
            descriptor.pending = descriptor.mask
            walk = Walk(command, p, p, descriptor.mask)
            descriptor.mask = 0
        else:
            descriptor.mask &= ~mask
            self.descriptors[q].pending |= mask
            walk = Walk(command, p, q, mask)
        self.walks.append(walk)
        self.start_walks()
        return OKAY, walk

    def start_walks(self):
        for walk in self.walks:
            if walk.walker < 0 and None in self.walkers:
                walk.walker = self.walkers.index(None)
                self.walkers[walk.walker] = walk

    def handoff(self, walk):
        if walk.command == ACTIVATE:
            descriptor = self.descriptors[walk.p]
            descriptor.state = ACTIVE
            descriptor.mask |= walk.ways
            descriptor.pending = 0
        elif walk.command == DEACTIVATE:
            descriptor = self.descriptors[walk.p]
            descriptor.state = INACTIVE
            descriptor.mask = 0
            descriptor.pending = 0
        else:
            target = self.descriptors[walk.q]
            target.mask |= walk.ways
            target.pending &= ~walk.ways
            target.state = ACTIVE
        self.walkers[walk.walker] = None
        self.walks.remove(walk)
        self.start_walks()

    def handoff_all(self):
        while self.walks:
            started = [walk for walk in self.walks if walk.walker >= 0]
            self.handoff(started[0])

    # registers
    def status(self):
        value = 0
        for index, walk in enumerate(self.walkers):
            if walk is not None:
                value |= (1 | (walk.p << 1)) << (11 * index)
        return value

    def register(self, index):
        if index < PARTITIONS:
            return self.descriptors[index].value()
        if index == REGISTER_STATUS:
            return self.status()
        if index == REGISTER_ERRORS:
            return self.errors.value()
        return 0

    # error log
    def log_tag_error(self, bank, set_index, way):
        self.errors.tag_errors = min(self.errors.tag_errors + 1, 255)
        self.errors.bank = bank
        self.errors.set_index = set_index
        self.errors.way = way

    def log_data_error(self):
        self.errors.data_errors = min(self.errors.data_errors + 1, 255)

    def log_memory_error(self, count=1):
        self.errors.memory_errors = min(self.errors.memory_errors + count, 255)
