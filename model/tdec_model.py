# =============================================================================
# tdec_model.py : reference model of the trace decoder
# =============================================================================

from dataclasses import dataclass, field

# =============================================================================
# Sizes and codes
# =============================================================================

ENGINES = 3
HARTS = 4 * ENGINES
LANES = 4
QUEUE_DEPTH = 4
STACK_DEPTH = 32
MAP_ENTRIES = 1024
RUN_LIMIT = 511
MASK64 = (1 << 64) - 1

FMT_PAD = 0
FMT_SYNC = 1
FMT_BRANCH = 2
FMT_ADDRESS = 3

END_NONE = 0
END_BRANCH = 1
END_JUMP = 2
END_CALL = 3
END_RETURN = 4
END_INDIRECT = 5
END_ICALL = 6
END_RESERVED = 7

RUN_CONTINUE = 0
RUN_PACKET = 5
REC_ADDRESS = 6
REC_CONTROL = 7

CLASS_HART = 0
CLASS_LINK = 1
CLASS_RESPONSE = 2
CLASS_CONFIG = 3

ERR_MISS = 1
ERR_COUNT = 2
ERR_MAP = 3
ERR_STACK = 4
ERR_INDIRECT = 5
ERR_UNSYNCED = 6
ERR_OVERFLOW = 7
ERR_LOSS = 8

LINK_ALIGNMENT = 1
LINK_FRAMING = 2
LINK_BAD_HART = 3

CFG_BAD_OPCODE = 1
CFG_BAD_LENGTH = 2

OP_WRITE = 0x01
OP_READ = 0x02
OP_LOAD = 0x03

REG_ID = 0x00
REG_STATUS = 0x02
REG_SYNC = 0x03
REG_DROPS = 0x04
REG_OFFERED = 0x05
REG_COLUMNS = 0x06
REG_BLOCKS = 0x08

HDR_DATA = 0b01
HDR_CONTROL = 0b10
MARKER_TAG = 0x78
IDLE_TAG = 0x1E

# rx_clk is 2.0 ns and core_clk 1.25 ns
CORE_CYCLES_PER_LINE = 1.6


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# =============================================================================
# Code map
# =============================================================================

@dataclass(frozen=True)
class Entry:
    valid: bool
    end: int
    instructions: int
    length: int
    offset: int
    tag: int


def entry_index(address):
    return (address >> 1) & 0x3FF


def address_tag(address):
    return (address >> 11) & 0x1FFFFFF


def encode_entry(entry):
    return ((int(entry.valid) << 63) | (entry.end << 60)
            | (entry.instructions << 54) | (entry.length << 46)
            | ((entry.offset & 0x1FFFFF) << 25) | (entry.tag & 0x1FFFFFF))


def decode_entry(value):
    return Entry(valid=bool(value >> 63 & 1),
                 end=value >> 60 & 7,
                 instructions=value >> 54 & 0x3F,
                 length=value >> 46 & 0xFF,
                 offset=signed(value >> 25, 21),
                 tag=value & 0x1FFFFFF)


class CodeMap:
    def __init__(self, values=None):
        self.values = list(values) if values else [0] * MAP_ENTRIES

    def write(self, index, value):
        self.values[index % MAP_ENTRIES] = value & MASK64

    def lookup(self, address):
        entry = decode_entry(self.values[entry_index(address)])
        if not entry.valid or entry.end == END_RESERVED:
            return None
        if entry.tag != address_tag(address):
            return None
        return entry

    def copy(self):
        return CodeMap(self.values)


# =============================================================================
# Packets
# =============================================================================

@dataclass
class Packet:
    fmt: int
    hart: int
    count: int = 0
    branches: int = 0
    bits: int = 0
    diff: int = 0
    diff_units: int = 0
    address: int = 0
    raw: tuple = None

    def map_units(self):
        return 1 if self.branches <= 16 else 2

    def units(self):
        if self.raw is not None:
            return list(self.raw)
        if self.fmt == FMT_SYNC:
            body = [(self.address >> (16 * i)) & 0xFFFF for i in range(4)]
            return [header(FMT_SYNC, self.hart, 2, 0)] + body
        m = self.map_units()
        body = [self.count & 0xFFFF]
        body += [(self.bits >> (16 * i)) & 0xFFFF for i in range(m)]
        if self.fmt == FMT_BRANCH:
            return [header(FMT_BRANCH, self.hart, m - 1, self.branches)] + body
        d = self.diff_units
        body += [(self.diff >> (16 * i)) & 0xFFFF for i in range(d)]
        return [header(FMT_ADDRESS, self.hart, m + d - 1, self.branches)] + body

    def diff_unit_values(self):
        return [(self.diff >> (16 * i)) & 0xFFFF for i in range(self.diff_units)]


def header(fmt, hart, size, branches):
    return fmt | (hart << 4) | (size << 8) | (branches << 11)


def diff_units_needed(diff):
    for d in (1, 2, 3):
        if -(1 << (16 * d - 1)) <= diff < (1 << (16 * d - 1)):
            return d
    raise ValueError("differential address does not fit in three units")


def parse_packet(units, position):
    """Returns (packet, length) or (None, reason) for a framing error, or
    (None, None) when the packet runs past the end of the units."""
    head = units[position]
    fmt = head & 0xF
    hart = head >> 4 & 0xF
    size = head >> 8 & 0x7
    branches = head >> 11 & 0x1F
    m = 1 if branches <= 16 else 2
    if fmt == FMT_SYNC:
        if size != 2:
            return None, "size"
        if branches != 0:
            return None, "sync branches"
        length = 5
    elif fmt == FMT_BRANCH:
        if size != m - 1:
            return None, "size"
        length = 2 + m
    elif fmt == FMT_ADDRESS:
        d = size + 1 - m
        if d < 1 or d > 3:
            return None, "size"
        length = 2 + m + d
    else:
        return None, "format"
    if position + length > len(units):
        return None, None
    body = units[position + 1:position + length]
    if fmt == FMT_SYNC:
        address = sum(unit << (16 * i) for i, unit in enumerate(body))
        return Packet(FMT_SYNC, hart, address=address), length
    count = body[0]
    if count == 0:
        return None, "count"
    bits = sum(unit << (16 * i) for i, unit in enumerate(body[1:1 + m]))
    packet = Packet(fmt, hart, count=count, branches=branches,
                    bits=bits & ((1 << branches) - 1))
    if fmt == FMT_ADDRESS:
        diff_body = body[1 + m:]
        packet.diff_units = len(diff_body)
        raw = sum(unit << (16 * i) for i, unit in enumerate(diff_body))
        packet.diff = signed(raw, 16 * len(diff_body))
    return packet, length


# =============================================================================
# Records
# =============================================================================

def first_slot(kind, hart, value):
    return (kind << 13) | (hart << 9) | value


def run_record(hart, end, count):
    return (first_slot(end, hart, count),)


def address_record(hart, units, absolute):
    value = (8 if absolute else 0) | len(units)
    return (first_slot(REC_ADDRESS, hart, value),) + tuple(units)


def control_record(kind, code, hart=0):
    return (first_slot(REC_CONTROL, hart, (kind << 5) | code),)


def hart_error(hart, code):
    return control_record(CLASS_HART, code, hart)


def link_error(code):
    return control_record(CLASS_LINK, code)


def config_error(code):
    return control_record(CLASS_CONFIG, code)


def read_response(code, data):
    units = tuple((data >> (16 * i)) & 0xFFFF for i in range(4))
    return control_record(CLASS_RESPONSE, code) + units


def record_hex(record):
    value = len(record) << 80
    for slot, unit in enumerate(record):
        value |= unit << (64 - 16 * slot)
    return "%021x" % value


def parse_record_hex(text):
    value = int(text, 16)
    slots = value >> 80
    return tuple((value >> (64 - 16 * slot)) & 0xFFFF for slot in range(slots))


# =============================================================================
# Walk
# =============================================================================

@dataclass
class WalkResult:
    records: list
    slots: int
    blocks: int
    fault: int = None


class WalkFault(Exception):
    def __init__(self, code):
        super().__init__(code)
        self.code = code


class Hart:
    def __init__(self, number):
        self.number = number
        self.address = 0
        self.in_sync = False
        self.stack = []

    def copy(self):
        twin = Hart(self.number)
        twin.address = self.address
        twin.in_sync = self.in_sync
        twin.stack = list(self.stack)
        return twin

    def lose_sync(self):
        self.in_sync = False
        self.stack = []

    def push(self, address):
        if len(self.stack) == STACK_DEPTH:
            del self.stack[0]
        self.stack.append(address)

    def error(self, code):
        self.lose_sync()
        return WalkResult([hart_error(self.number, code)], 1, 0, code)

    def walk(self, packet, codemap):
        if packet.fmt == FMT_SYNC:
            self.address = packet.address & MASK64
            self.in_sync = True
            units = [(self.address >> (16 * i)) & 0xFFFF for i in range(4)]
            return WalkResult([address_record(self.number, units, True)], 1, 0)
        if not self.in_sync:
            return self.error(ERR_UNSYNCED)

        records = []
        blocks = 0
        try:
            self.walk_blocks(packet, codemap, records)
        except WalkFault as fault:
            blocks = fault.blocks
            self.lose_sync()
            records.append(hart_error(self.number, fault.code))
            return WalkResult(records, blocks + 1, blocks, fault.code)
        blocks = self.walked
        return WalkResult(records, blocks, blocks)

    def walk_blocks(self, packet, codemap, records):
        hart = self.number
        address_packet = packet.fmt == FMT_ADDRESS
        running = 0
        bit = 0
        run = 0
        self.walked = 0

        def fault(code):
            error = WalkFault(code)
            error.blocks = self.walked
            raise error

        while True:
            entry = codemap.lookup(self.address)
            if entry is None:
                fault(ERR_MISS)
            running += entry.instructions
            if running > packet.count:
                fault(ERR_COUNT)
            last = running == packet.count
            indirect_target = last and address_packet
            if entry.end in (END_INDIRECT, END_ICALL) and not indirect_target:
                fault(ERR_INDIRECT)
            taken = False
            if entry.end == END_BRANCH:
                if bit >= packet.branches:
                    fault(ERR_MAP)
                taken = bool(packet.bits >> bit & 1)
                bit += 1
            if entry.end == END_RETURN and not self.stack and not indirect_target:
                fault(ERR_STACK)

            # Block walked
            self.walked += 1
            if run + entry.instructions > RUN_LIMIT:
                records.append(run_record(hart, RUN_CONTINUE, run))
                run = 0
            run += entry.instructions
            start = self.address
            fall_through = (start + entry.length) & MASK64
            target = (start + entry.offset) & MASK64
            if entry.end in (END_CALL, END_ICALL):
                self.push(fall_through)
            popped = None
            if entry.end == END_RETURN and self.stack:
                popped = self.stack.pop()

            if indirect_target:
                records.append(run_record(hart, RUN_PACKET, run))
                records.append(address_record(hart, packet.diff_unit_values(), False))
                self.address = (start + packet.diff) & MASK64
                return

            if entry.end == END_NONE:
                self.address = fall_through
            elif entry.end == END_BRANCH:
                self.address = target if taken else fall_through
            elif entry.end in (END_JUMP, END_CALL):
                self.address = target
                taken = True
            elif entry.end == END_RETURN:
                self.address = popped
                taken = True
            if taken:
                records.append(run_record(hart, entry.end, run))
                run = 0
            elif last:
                records.append(run_record(hart, RUN_CONTINUE, run))
            if last:
                return


# =============================================================================
# Lane words and columns
# =============================================================================

def lane_line(valid, head, data):
    return (int(valid) << 34) | (head << 32) | (data & 0xFFFFFFFF)


def data_word(data):
    return lane_line(1, HDR_DATA, data)


def marker_word(sequence, filler=0):
    return lane_line(1, HDR_CONTROL, (MARKER_TAG << 24) | (filler << 8) | (sequence & 0xFF))


def idle_word(data=IDLE_TAG << 24):
    return lane_line(1, HDR_CONTROL, data)


def column_words(units):
    """Splits eight 16-bit units into the four lane words of one column."""
    return [units[2 * lane] | (units[2 * lane + 1] << 16) for lane in range(LANES)]


class LaneWriter:
    """Builds the four lane files one column at a time and keeps the line at
    which each lane carries each column."""

    def __init__(self, skew=(0, 0, 0, 0), rng=None):
        self.rng = rng
        self.lines = [[self.quiet() for _ in range(skew[lane])] for lane in range(LANES)]

    def quiet(self):
        # Words with valid low carry noise where a generator is given
        if self.rng is None:
            return 0
        return lane_line(0, self.rng.randrange(4), self.rng.getrandbits(32))

    def gap(self, lane, count, invalid=False):
        for _ in range(count):
            if invalid:
                head = self.rng.choice((0b00, 0b11))
                self.lines[lane].append(lane_line(1, head, self.rng.getrandbits(32)))
            else:
                self.lines[lane].append(self.quiet())

    def column(self, words, present=(True,) * LANES):
        """Appends one word on every lane and returns the column's time in
        core cycles (the line of its last lane)."""
        last = 0
        for lane in range(LANES):
            last = max(last, len(self.lines[lane]))
            self.lines[lane].append(words[lane] if present[lane] else self.quiet())
        return last * CORE_CYCLES_PER_LINE

    def next_time(self):
        return max(len(lines) for lines in self.lines) * CORE_CYCLES_PER_LINE

    def data(self, units, present=(True,) * LANES):
        return self.column([data_word(word) for word in column_words(units)], present)

    def marker(self, sequence, present=(True,) * LANES, filler=None):
        words = []
        for lane in range(LANES):
            noise = filler[lane] if filler else 0
            words.append(marker_word(sequence, noise))
        return self.column(words, present)

    def idle(self, data=None):
        word = idle_word() if data is None else idle_word(data)
        return self.column([word] * LANES)

    def finish(self, trailing=0, length=0):
        length = max(length, max(len(lines) for lines in self.lines) + trailing)
        for lane in range(LANES):
            while len(self.lines[lane]) < length:
                self.lines[lane].append(self.quiet())
        return self.lines


# =============================================================================
# Receiver: idle drop, deskew and parser
# =============================================================================

@dataclass
class Arrival:
    kind: str
    time: float
    packet: Packet = None
    code: int = 0


def lane_words(lines):
    """Keeps data words and markers as (kind, value, line)."""
    words = []
    for line_number, line in enumerate(lines):
        if not line >> 34 & 1:
            continue
        head = line >> 32 & 3
        data = line & 0xFFFFFFFF
        if head == HDR_DATA:
            words.append(("data", data, line_number))
        elif head == HDR_CONTROL and data >> 24 == MARKER_TAG:
            words.append(("marker", data & 0xFF, line_number))
    return words


def older(sequence, other):
    return 0 < ((other - sequence) & 0xFF) < 128


def deskew(lanes):
    """Yields ('start'|'column'|'loss', time, units) in read order."""
    words = [lane_words(lines) for lines in lanes]
    position = [0] * LANES
    aligned = False
    sequence = None
    events = []

    def time_of(index):
        return max(words[lane][index[lane]][2] for lane in range(LANES)) * CORE_CYCLES_PER_LINE

    while True:
        if not aligned:
            for lane in range(LANES):
                while position[lane] < len(words[lane]) and words[lane][position[lane]][0] == "data":
                    position[lane] += 1
            if any(position[lane] >= len(words[lane]) for lane in range(LANES)):
                return events
            held = [words[lane][position[lane]][1] for lane in range(LANES)]
            if len(set(held)) == 1:
                events.append(("start", time_of(position), None))
                sequence = held[0]
                position = [p + 1 for p in position]
                aligned = True
                continue
            newest = held[0]
            for value in held:
                if older(newest, value):
                    newest = value
            for lane in range(LANES):
                if held[lane] != newest and older(held[lane], newest):
                    position[lane] += 1
            continue

        if any(position[lane] >= len(words[lane]) for lane in range(LANES)):
            return events
        read = [words[lane][position[lane]] for lane in range(LANES)]
        time = time_of(position)
        position = [p + 1 for p in position]
        kinds = {word[0] for word in read}
        if kinds == {"data"}:
            units = []
            for word in read:
                units += [word[1] & 0xFFFF, word[1] >> 16]
            events.append(("column", time, units))
        elif kinds == {"marker"} and all(word[1] == (sequence + 1) & 0xFF for word in read):
            sequence = (sequence + 1) & 0xFF
            events.append(("start", time, None))
        else:
            events.append(("loss", time, None))
            aligned = False


def parse_segment(columns):
    """Cuts one segment (columns between two marker reads) into arrivals."""
    units = []
    times = []
    for time, column in columns:
        units += column
        times += [time] * 8
    arrivals = []
    position = 0
    while position < len(units):
        if units[position] & 0xF == FMT_PAD:
            position = (position // 8 + 1) * 8
            continue
        packet, length = parse_packet(units, position)
        if packet is None:
            if length is None:
                arrivals.append(Arrival("incomplete", times[-1]))
            else:
                arrivals.append(Arrival("framing", times[position]))
            return arrivals
        arrivals.append(Arrival("packet", times[position + length - 1], packet))
        position += length
    return arrivals


def receive(lanes):
    """Turns the lane files into packet, loss and link-error arrivals, and
    tells whether the deskew is aligned at the end."""
    arrivals = []
    segment = None
    aligned = False

    def close():
        if segment:
            for arrival in parse_segment(segment):
                if arrival.kind == "incomplete":
                    arrival.kind = "framing"
                arrivals.append(arrival)

    for kind, time, units in deskew(lanes):
        if kind == "column":
            if segment is not None:
                segment.append((time, units))
            continue
        close()
        aligned = kind == "start"
        if aligned:
            segment = []
        else:
            arrivals.append(Arrival("alignment", time))
            segment = None

    # After the last marker only complete packets count
    if segment:
        arrivals.extend(a for a in parse_segment(segment) if a.kind != "incomplete")
    return arrivals, aligned


# =============================================================================
# Configuration
# =============================================================================

def command_beats(opcode, first, data=(), last_on_first=None):
    """Returns [(tlast, tdata)] for one command."""
    beats = [(0, (opcode << 56) | first)] + [(0, value & MASK64) for value in data]
    beats[-1] = (1, beats[-1][1])
    if last_on_first is not None:
        beats = [(int(i == len(beats) - 1), value) for i, (_, value) in enumerate(beats)]
    return beats


def write_command(register, value):
    return command_beats(OP_WRITE, register, [value])


def read_command(register):
    return command_beats(OP_READ, register)


def load_command(first_index, values):
    return command_beats(OP_LOAD, first_index & 0x3FF, values)


def beat_hex(beat):
    return "%017x" % ((beat[0] << 64) | beat[1])


def split_commands(beats):
    commands = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[0]:
            commands.append(current)
            current = []
    if current:
        raise ValueError("command stream ends without tlast")
    return commands


ID_VALUE = 0x7DEC | (ENGINES << 16) | (1 << 20) | (HARTS << 24)
STATUS_STICKY = 0x1EF


class Registers:
    def __init__(self):
        self.status = 0
        self.aligned = False
        self.drops = 0
        self.blocks = [0] * ENGINES
        self.in_sync = [False] * HARTS

    def read(self, address):
        if address == REG_ID:
            return 0, ID_VALUE
        if address == REG_STATUS:
            return 0, self.status | (int(self.aligned) << 4)
        if address == REG_SYNC:
            return 0, sum(1 << h for h in range(HARTS) if self.in_sync[h])
        if address == REG_DROPS:
            return 0, min(self.drops, 0xFFFFFFFF)
        if address in (REG_OFFERED, REG_COLUMNS):
            raise ValueError("register %#x depends on timing" % address)
        if REG_BLOCKS <= address < REG_BLOCKS + ENGINES:
            return 0, self.blocks[address - REG_BLOCKS] & 0xFFFFFFFF
        return 1, 0

    def write(self, address, value):
        if address == REG_STATUS:
            self.status &= ~(value & STATUS_STICKY)
        elif address == REG_DROPS:
            self.drops = 0
        elif REG_BLOCKS <= address < REG_BLOCKS + ENGINES:
            self.blocks[address - REG_BLOCKS] = 0


def run_commands(beats, codemap, registers):
    """Executes commands in order and returns their records."""
    records = []
    for command in split_commands(beats):
        opcode = command[0][1] >> 56
        address = command[0][1] & 0xFF
        if opcode == OP_WRITE and len(command) == 2:
            registers.write(address, command[1][1])
        elif opcode == OP_READ and len(command) == 1:
            code, value = registers.read(address)
            records.append(read_response(code, value))
        elif opcode == OP_LOAD and len(command) >= 2:
            index = command[0][1] & 0x3FF
            for offset, beat in enumerate(command[1:]):
                codemap.write(index + offset, beat[1])
        elif opcode in (OP_WRITE, OP_READ, OP_LOAD):
            registers.status |= 1 << 8
            records.append(config_error(CFG_BAD_LENGTH))
        else:
            registers.status |= 1 << 8
            records.append(config_error(CFG_BAD_OPCODE))
    return records


# =============================================================================
# Hart queues and timing bounds
# =============================================================================

@dataclass
class Timing:
    """Bounds used to decide whether a queue drop is certain.

    The path from the lanes to the hart queues has a fixed latency, which
    cancels out, and a jitter of up to jitter cycles for each packet.
    cycles_per_slot gives the fastest and slowest pace of one hart, and the
    slow bound adds packet_overhead cycles for each packet."""
    jitter: float = 6.0
    cycles_per_slot: tuple = (4.0, 16.0)
    packet_overhead: float = 8.0


class Ambiguous(Exception):
    pass


@dataclass
class QueueEntry:
    early_finish: float
    late_finish: float
    marked: bool = False


class HartTrack:
    """One hart's walk with the fast and slow bounds of its queue."""

    def __init__(self, number, timing):
        self.hart = Hart(number)
        self.timing = timing
        self.queue = []
        self.early_free = 0.0
        self.late_free = 0.0
        self.records = []
        self.blocks = 0
        self.drops = 0
        self.busy = []

    def occupancy(self, time):
        low = sum(1 for q in self.queue if q.early_finish > time + self.timing.jitter)
        high = sum(1 for q in self.queue if q.late_finish > time - self.timing.jitter)
        return low, high

    def occupy(self, time, slots, overhead=True):
        fast, slow = self.timing.cycles_per_slot
        extra = self.timing.packet_overhead if overhead else 0.0
        self.busy.append((max(self.early_free, time), time))
        self.early_free = max(self.early_free, time) + slots * fast
        self.late_free = max(self.late_free, time) + slots * slow + extra
        return self.early_free

    def packet(self, time, packet, codemap):
        low, high = self.occupancy(time)
        if low >= QUEUE_DEPTH:
            self.drops += 1
            if self.queue and not self.queue[-1].marked:
                self.queue[-1].marked = True
                self.mark(time, ERR_OVERFLOW)
            return
        if high >= QUEUE_DEPTH:
            raise Ambiguous("hart %d: drop at time %.1f depends on timing" % (self.hart.number, time))
        result = self.hart.walk(packet, codemap)
        self.blocks += result.blocks
        finish = self.occupy(time, result.slots)
        self.queue = [q for q in self.queue if q.late_finish > time - self.timing.jitter]
        self.queue.append(QueueEntry(finish, self.late_free))
        self.records += [(finish, record) for record in result.records]

    def mark(self, time, code):
        self.hart.lose_sync()
        finish = self.occupy(time, 1, overhead=False)
        self.records.append((finish, hart_error(self.hart.number, code)))


# =============================================================================
# Whole case
# =============================================================================

@dataclass
class Outcome:
    records: list
    registers: Registers
    codemap: CodeMap
    harts: list = field(default_factory=list)


def decode(lanes, codemap, timing=None, registers=None):
    timing = timing or Timing()
    registers = registers or Registers()
    tracks = [HartTrack(h, timing) for h in range(HARTS)]
    timed = []
    arrivals, aligned = receive(lanes)
    registers.aligned = aligned
    for arrival in arrivals:
        if arrival.kind == "packet":
            hart = arrival.packet.hart
            if hart >= HARTS:
                registers.status |= 1 << 7
                timed.append((arrival.time, link_error(LINK_BAD_HART)))
                continue
            tracks[hart].packet(arrival.time, arrival.packet, codemap)
            continue
        if arrival.kind == "framing":
            registers.status |= 1 << 6
            timed.append((arrival.time, link_error(LINK_FRAMING)))
        else:
            registers.status |= 1 << 5
            timed.append((arrival.time, link_error(LINK_ALIGNMENT)))
        for track in tracks:
            track.mark(arrival.time, ERR_LOSS)
    for track in tracks:
        timed += track.records
        registers.blocks[track.hart.number // 4] += track.blocks
        registers.drops += track.drops
        registers.in_sync[track.hart.number] = track.hart.in_sync
    return timed, tracks


def run_case(early, lanes, late=(), timing=None):
    """Returns the ordered records of a case: early commands, traffic, then
    the late commands read against the state left by the traffic."""
    codemap = CodeMap()
    registers = Registers()
    records = [(-1.0, record) for record in run_commands(early, codemap, registers)]
    timed, tracks = decode(lanes, codemap, timing, registers)

    late_map = codemap.copy()
    late_records = run_commands(list(late), late_map, registers)
    if late_map.values != codemap.values:
        # A load during traffic must not change what the harts report
        check = Registers()
        again, _ = decode(lanes, late_map, timing, check)
        if [r for _, r in again] != [r for _, r in timed]:
            raise Ambiguous("the late load changes the records")

    order = sorted(range(len(timed)), key=lambda i: timed[i][0])
    records += [timed[i] for i in order]
    end = records[-1][0] if records else 0.0
    records += [(end, record) for record in late_records]
    return Outcome([record for _, record in records], registers, late_map,
                   [track.hart for track in tracks])
