#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : writes the decoder test cases under tests/cases
# =============================================================================

import argparse
import os
import random
import sys
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tdec_model  # noqa: E402
from tdec_model import (  # noqa: E402
    CodeMap, Entry, HartTrack, LaneWriter, Packet, Timing,
    address_tag, diff_units_needed, encode_entry, entry_index, header,
    load_command, read_command, write_command, command_beats, beat_hex,
    record_hex, run_case,
    END_NONE, END_BRANCH, END_JUMP, END_CALL, END_RETURN, END_INDIRECT,
    END_ICALL, END_RESERVED, FMT_SYNC, FMT_BRANCH, FMT_ADDRESS, ENGINES, HARTS,
    MAP_ENTRIES, MASK64, REC_CONTROL, CLASS_LINK, REG_ID, REG_STATUS, REG_SYNC, REG_DROPS,
    REG_BLOCKS, Ambiguous, Registers, decode, run_commands, marker_word, data_word, deskew,
    parse_packet, receive, signed,
)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

LOW36 = (1 << 36) - 1
CODE_BASE = 0x8000_0000
REGION = 0x2_0000

# Speed grades: folder suffix, core cycles a lane line, and the flag bit of a
# case that holds at that grade only
GRADES = (("", 1.6, 1 << 1), ("_1g", 2.0, 1 << 2))

# The testbench's lane 2 clock runs at 1.990 ns against the 2.0 ns line, so it
# comes back to the same phase against the lines and the 1.0 ns core_clk every
# 199 lines. LANE2_LATE makes lane 2 the last lane of every column.
LANE2_CYCLE = 199
LANE2_LATE = (0, 0, 1, 0)


# =============================================================================
# Speed grades
# =============================================================================

def set_ratio(ratio):
    # The model reads the ratio from its module constant at every use
    tdec_model.CORE_CYCLES_PER_LINE = ratio


def cycles_per_line():
    return tdec_model.CORE_CYCLES_PER_LINE


def one_gigahertz():
    return cycles_per_line() == GRADES[1][1]


# =============================================================================
# Programs
# =============================================================================

@dataclass
class Block:
    instructions: int
    length: int
    end: int
    target: tuple = None
    taken: float = 0.5
    address: int = 0
    function: str = ""


class Code:
    """Functions of basic blocks placed so that every block start has its own
    code-map index. With a bank given, every block lies in that bank."""

    def __init__(self, rng, codemap=None):
        self.rng = rng
        self.codemap = codemap or CodeMap()
        self.blocks = {}
        self.functions = {}
        self.cursor = {}
        self.used = {index for index in range(MAP_ENTRIES) if self.codemap.values[index]}
        self.pending = []

    def place(self, name, region, blocks, bank=None):
        base = CODE_BASE + region * REGION
        step = 8 if bank is not None else 2
        start = self.cursor.get(region, base)
        if bank is not None:
            start += (2 * bank - start) % 8
        while True:
            addresses = []
            address = start
            for block in blocks:
                addresses.append(address)
                address += block.length
            indices = [entry_index(a) for a in addresses]
            if len(set(indices)) == len(indices) and not self.used.intersection(indices):
                break
            start += step
        self.cursor[region] = address
        for block, block_address in zip(blocks, addresses):
            block.address = block_address
            block.function = name
            self.blocks[block_address] = block
        self.used.update(indices)
        self.functions[name] = blocks
        self.pending.append(name)
        return blocks

    def resolve(self, unused_offsets=False):
        for name in self.pending:
            for position, block in enumerate(self.functions[name]):
                offset = 0
                if block.target is not None:
                    kind, where = block.target
                    if kind == "local":
                        destination = self.functions[name][where].address
                    elif kind == "absolute":
                        destination = where
                    else:
                        destination = self.functions[where][0].address
                    offset = destination - block.address
                    assert -(1 << 20) <= offset < (1 << 20), "target out of reach"
                elif unused_offsets:
                    offset = self.rng.randrange(-(1 << 19), 1 << 19) * 2
                entry = Entry(True, block.end, block.instructions, block.length,
                              offset, address_tag(block.address))
                self.codemap.write(entry_index(block.address), encode_entry(entry))
        self.pending = []

    def block(self, address):
        return self.blocks[address & LOW36]

    def entries(self, name):
        return [block.address for block in self.functions[name]]


def block_length(rng, instructions, bank):
    length = rng.randrange(2 * instructions, 4 * instructions + 1)
    length = max(2, min(254, length & ~1))
    if bank is not None:
        length = max(8, min(248, (length + 7) & ~7))
    return length


def small_count(rng, low=1, high=12, wide=0.15):
    if rng.random() < wide:
        return rng.randrange(1, 64)
    return rng.randrange(low, high + 1)


def random_function(rng, size, last_end, callees=(), bank=None, indirect=False,
                    long_runs=False, loop_bias=0.8):
    """Random blocks that end in last_end (return or a jump back to block 0)."""
    blocks = []
    for position in range(size - 1):
        choices = [("none", 3), ("self", 3), ("back", 1), ("forward", 1)]
        if callees:
            choices.append(("call", 3))
            if indirect:
                choices.append(("icall", 1))
        if position + 2 < size:
            choices.append(("jump", 1))
        if indirect:
            choices.append(("indirect", 1))
        kind = weighted(rng, choices)
        instructions = rng.randrange(40, 64) if long_runs else small_count(rng)
        block = Block(instructions, block_length(rng, instructions, bank), END_NONE)
        if kind == "self":
            block.end, block.target, block.taken = END_BRANCH, ("local", position), loop_bias
        elif kind == "back":
            block.end, block.target = END_BRANCH, ("local", rng.randrange(position + 1))
            block.taken = 0.4
        elif kind == "forward":
            block.end, block.target = END_BRANCH, ("local", rng.randrange(position + 1, size))
        elif kind == "call":
            block.end, block.target = END_CALL, ("func", rng.choice(callees))
        elif kind == "icall":
            block.end = END_ICALL
        elif kind == "jump":
            block.end, block.target = END_JUMP, ("local", rng.randrange(position + 2, size))
        elif kind == "indirect":
            block.end = END_INDIRECT
        blocks.append(block)
    instructions = small_count(rng)
    last = Block(instructions, block_length(rng, instructions, bank), last_end)
    if last_end == END_JUMP:
        last.target = ("local", 0)
    blocks.append(last)
    return blocks


def weighted(rng, choices):
    total = sum(weight for _, weight in choices)
    pick = rng.random() * total
    for value, weight in choices:
        pick -= weight
        if pick < 0:
            return value
    return choices[-1][0]


# =============================================================================
# Packets from a walk
# =============================================================================

class Walker:
    """Chooses branch outcomes, packet ends and indirect targets for one hart
    so that the decoder walks the packet without a fault."""

    def __init__(self, rng, code, targets, callees, address_share=0.2,
                 wide_diffs=0.0, alias=0.0, spare_bits=0.0, empty_stack_ends=False):
        self.rng = rng
        self.code = code
        self.targets = targets
        self.callees = callees
        self.address_share = address_share
        self.wide_diffs = wide_diffs
        self.alias = alias
        self.spare_bits = spare_bits
        self.empty_stack_ends = empty_stack_ends

    def next_address(self, state, entry, taken):
        start = state.address
        if entry.end == END_NONE or (entry.end == END_BRANCH and not taken):
            return (start + entry.length) & MASK64
        if entry.end in (END_BRANCH, END_JUMP, END_CALL):
            return (start + entry.offset) & MASK64
        if entry.end == END_RETURN and state.stack:
            return state.stack[-1]
        return None

    def choose_target(self, state, entry, diff_units=None):
        start = state.address
        if entry.end == END_ICALL:
            low = self.rng.choice(self.callees)
        else:
            low = self.rng.choice(self.targets)
        target = (start & ~LOW36 & MASK64) | low
        if diff_units == 3 or (diff_units is None and self.rng.random() < self.alias):
            target = (target + self.rng.choice((-2, -1, 1, 2)) * (1 << 36)) & MASK64
        diff = target - start
        if diff >= 1 << 63:
            diff -= 1 << 64
        if diff < -(1 << 63):
            diff += 1 << 64
        units = diff_units_needed(diff)
        if diff_units is not None:
            assert units <= diff_units, "target needs more units"
            units = diff_units
        elif self.rng.random() < self.wide_diffs:
            units = self.rng.randrange(units, 4)
        return diff, units

    def packet(self, hart, goal, force_address=None, diff_units=None):
        """Returns (packet, blocks) for the hart's next stretch of about goal blocks."""
        state = hart.copy()
        count = 0
        bits = []
        blocks = 0
        while True:
            entry = self.code.codemap.lookup(state.address)
            assert entry is not None, "walk left the program at %#x" % state.address
            block = self.code.block(state.address)
            taken = entry.end == END_BRANCH and self.rng.random() < block.taken
            used = len(bits) + (entry.end == END_BRANCH)
            total = count + entry.instructions
            following = self.next_address(state, entry, taken)
            forced = entry.end in (END_INDIRECT, END_ICALL) or (
                entry.end == END_RETURN and not state.stack)
            can_continue = False
            if following is not None and not forced:
                after = self.code.codemap.lookup(following)
                can_continue = (after is not None
                                and total + after.instructions <= 0xFFFF
                                and (after.end != END_BRANCH or used < 31))
            depth = len(state.stack) + (entry.end in (END_CALL, END_ICALL)) - (
                entry.end == END_RETURN and bool(state.stack))
            want = blocks + 1 >= goal and (depth == 0 or not self.empty_stack_ends)
            if force_address is not None and blocks + 1 >= goal:
                want = True
            if forced or not can_continue or want:
                address = forced or (force_address if force_address is not None
                                     else self.rng.random() < self.address_share)
                if entry.end == END_BRANCH:
                    bits.append(int(taken))
                count = total
                blocks += 1
                packet = Packet(FMT_ADDRESS if address else FMT_BRANCH, hart.number,
                                count=count)
                if address:
                    packet.diff, packet.diff_units = self.choose_target(state, entry, diff_units)
                self.fill_map(packet, bits)
                return packet, blocks
            if entry.end == END_BRANCH:
                bits.append(int(taken))
            if entry.end in (END_CALL, END_ICALL):
                state.push((state.address + entry.length) & MASK64)
            if entry.end == END_RETURN:
                state.stack.pop()
            state.address = following
            count = total
            blocks += 1

    def fill_map(self, packet, bits):
        value = sum(bit << i for i, bit in enumerate(bits))
        branches = len(bits)
        if self.spare_bits and self.rng.random() < self.spare_bits:
            branches = self.rng.randrange(branches, 32)
            value |= self.rng.getrandbits(31) & ~((1 << len(bits)) - 1)
        packet.branches = branches
        packet.bits = value


# =============================================================================
# Traffic
# =============================================================================

class SyncAddresses:
    """Gives every sync packet of a case its own address (bits 55:40)."""

    def __init__(self):
        self.serial = 0

    def next(self, address):
        self.serial += 1
        return (address & LOW36) | (self.serial << 40)


class Traffic:
    """Packs packets into columns, pads before markers and keeps the marker
    spacing, while a LaneWriter turns the columns into lane words."""

    def __init__(self, rng, writer, sequence, spacing=(64, 80), present=None):
        self.rng = rng
        self.writer = writer
        self.sequence = sequence
        self.spacing = spacing
        self.units = []
        self.segment = 0
        self.target = rng.randrange(*spacing)
        self.present = present
        self.hooks = []
        self.pad_noise = False

    def now(self):
        return self.writer.next_time()

    def line(self):
        return max(len(lines) for lines in self.writer.lines)

    def lanes_present(self):
        if self.present is None:
            return (True,) * 4
        return self.present(self)

    def emit(self):
        units = self.units + [0] * (8 - len(self.units))
        if self.pad_noise and len(self.units) < 7:
            # A pad header skips the rest of its column, whatever it holds
            units[len(self.units) + 1:] = [self.rng.getrandbits(16) for _ in range(7 - len(self.units))]
        self.units = []
        for hook in self.hooks:
            hook(self)
        self.writer.data(units, self.lanes_present())
        self.segment += 1

    def marker(self, filler=None, sequence=None, corrupt=None):
        assert not self.units
        if corrupt is None:
            self.writer.marker(self.sequence if sequence is None else sequence,
                               self.lanes_present(), filler)
        else:
            words = corrupt(self.sequence)
            self.writer.column(words, self.lanes_present())
        self.sequence = (self.sequence + 1) & 0xFF
        self.segment = 0
        self.target = self.rng.randrange(*self.spacing)

    def hold_marker(self):
        self.target = 1 << 30

    def next_marker(self, **options):
        self.end_segment()
        self.marker(**options)

    def end_segment(self, minimum=64):
        if self.units:
            self.emit()
        while self.segment < minimum:
            self.emit()

    def send(self, packet):
        units = packet.units()
        if len(self.units) + len(units) > 8 and self.segment + 1 >= self.target:
            self.end_segment()
            self.marker()
        for unit in units:
            self.units.append(unit)
            if len(self.units) == 8:
                self.emit()
        if self.segment >= self.target and not self.units:
            self.marker()

    def pad(self):
        """Closes the current column, or sends one pad column."""
        if self.units:
            self.units.append(0)
        self.emit()
        if self.segment >= self.target:
            self.marker()

    def idle(self, count=1, data=None):
        for _ in range(count):
            self.writer.idle(data)


class Driver:
    """One hart on the transmit side: its decoder state, queue bounds, walker
    and sync schedule."""

    def __init__(self, number, timing, code, walker, syncs, entry, sync_every=None,
                 goal=(4, 30)):
        self.track = HartTrack(number, timing)
        self.code = code
        self.walker = walker
        self.syncs = syncs
        self.entry = entry
        self.sync_every = sync_every
        self.goal = goal
        self.since_sync = 0

    @property
    def hart(self):
        return self.track.hart

    def room(self, time, limit):
        return self.track.occupancy(time)[1] < limit

    def next_packet(self, rng):
        hart = self.hart
        due = self.sync_every is not None and self.since_sync >= self.sync_every and not hart.stack
        if not hart.in_sync or due:
            start = hart.address if hart.in_sync else self.entry
            self.since_sync = 0
            return Packet(FMT_SYNC, hart.number, address=self.syncs.next(start))
        self.since_sync += 1
        packet, _ = self.walker.packet(hart, rng.randrange(*self.goal))
        return packet

    def wait(self, traffic, limit=3):
        while not self.room(traffic.now(), limit):
            traffic.pad()

    def send(self, traffic, packet):
        self.wait(traffic)
        time = traffic.now()
        traffic.send(packet)
        self.track.packet(time, packet, self.code.codemap)
        assert self.track.records[-1][1][0] >> 13 != REC_CONTROL, "unexpected hart error"


def map_load(codemap):
    return load_command(0, codemap.values)


# =============================================================================
# Case files
# =============================================================================

@dataclass
class Case:
    name: str
    lanes: list
    early: list
    late: list = ()
    late_start: int = 0
    window: tuple = (0, 0)
    flags: int = 0
    timing: Timing = None
    uncertain: tuple = ()


def uncertain_links(case):
    """For each link error of a case in stream order, whether it may be
    missing: those raised in a column within the lane-line windows of
    case.uncertain."""
    arrivals, _ = receive(case.lanes)
    marks = []
    for arrival in arrivals:
        if arrival.kind == "packet" and arrival.packet.hart < HARTS:
            continue
        line = round(arrival.time / cycles_per_line())
        marks.append(any(first <= line < last for first, last in case.uncertain))
    return marks


def expect_lines(case, records):
    """expect.hex lines, with unused slot 1 of a link record set to 1 where
    the record may be missing."""
    marks = iter(uncertain_links(case))
    lines = []
    for record in records:
        line = record_hex(record)
        if record[0] >> 13 == REC_CONTROL and record[0] >> 5 & 0xF == CLASS_LINK and next(marks):
            line = "%021x" % (int(line, 16) | 1 << 48)
        lines.append(line)
    return lines


def case_files(case):
    outcome = run_case(case.early, case.lanes, case.late, case.timing)
    files = {}
    for lane in range(4):
        files["lane%d.hex" % lane] = ["%09x" % line for line in case.lanes[lane]]
    files["cfg.hex"] = [beat_hex(beat) for beat in case.early] or ["0"]
    files["cfg_late.hex"] = [beat_hex(beat) for beat in case.late] or ["0"]
    files["expect.hex"] = expect_lines(case, outcome.records) or ["0"]
    sizes = [len(case.lanes[0]), len(case.early), len(outcome.records), len(case.late),
             case.late_start, case.window[0], case.window[1], case.flags]
    files["sizes.hex"] = ["%08x" % value for value in sizes]
    assert all(len(lines) == len(case.lanes[0]) for lines in case.lanes)
    return {name: "\n".join(lines) + "\n" for name, lines in files.items()}, outcome


# =============================================================================
# smoke: three harts, one marker
# =============================================================================

def case_smoke():
    rng = random.Random(101)
    code = Code(rng)
    leaf = [Block(5, 12, END_NONE), Block(3, 8, END_BRANCH, ("local", 1), 0.5),
            Block(2, 4, END_RETURN)]
    main = [Block(4, 10, END_NONE), Block(1, 4, END_BRANCH, ("local", 1), 0.7),
            Block(6, 14, END_CALL, ("func", "leaf")), Block(3, 8, END_INDIRECT),
            Block(2, 6, END_JUMP, ("local", 0))]
    code.place("main", 0, main)
    code.place("leaf", 1, leaf)
    code.resolve()

    timing = Timing()
    writer = LaneWriter()
    traffic = Traffic(rng, writer, 0x40, spacing=(200, 201))
    walker = Walker(rng, code, code.entries("main"), [code.entries("leaf")[0]],
                    address_share=0.3)
    syncs = SyncAddresses()
    drivers = [Driver(h, timing, code, walker, syncs, code.entries("main")[0], goal=(3, 9))
               for h in (0, 5, 10)]

    traffic.idle(8)
    traffic.marker()
    for turn in range(4):
        for driver in drivers:
            driver.send(traffic, driver.next_packet(rng))
    traffic.pad()
    for _ in range(4):
        traffic.pad()
    traffic.idle(8)
    lanes = writer.finish()
    return Case("smoke", lanes, map_load(code.codemap), timing=timing)


# =============================================================================
# Shared pieces of the larger cases
# =============================================================================

def idle_data(rng):
    top = rng.choice([t for t in range(256) if t != 0x78])
    return (top << 24) | rng.getrandbits(24)


def send_paced(rng, traffic, drivers, until, limit=3, filler="pad", idle_rate=0.0,
               pad_rate=0.0, stop=None):
    """Sends packets to the drivers whose queues have room until the lanes
    reach line until."""
    while traffic.line() < until:
        if stop is not None and stop(traffic):
            return
        if idle_rate and rng.random() < idle_rate:
            traffic.idle(rng.randrange(1, 5), idle_data(rng))
            continue
        if pad_rate and rng.random() < pad_rate:
            traffic.pad()
            continue
        time = traffic.now()
        ready = [driver for driver in drivers if driver.room(time, limit)]
        if ready:
            driver = rng.choice(ready)
            driver.send(traffic, driver.next_packet(rng))
        elif filler == "idle" and not traffic.units:
            traffic.idle(1, idle_data(rng))
        else:
            traffic.pad()


def close_traffic(traffic, idle=16):
    traffic.end_segment()
    traffic.marker()
    for _ in range(4):
        traffic.pad()
    traffic.idle(idle)


def settle_line(drivers, margin=100):
    latest = max(driver.track.late_free for driver in drivers)
    return int(latest / cycles_per_line()) + margin


def idle_harts(tracks, window, timing):
    """Harts that wait for a packet between the window's first and last line."""
    first = window[0] * cycles_per_line()
    last = window[1] * cycles_per_line()
    idle = []
    for track in tracks:
        if any(first <= start <= last and start < arrival + 2 * timing.jitter
               for start, arrival in track.busy):
            idle.append(track.hart.number)
    return idle


def make_drivers(harts, timing, code, walkers, syncs, entries, **options):
    return [Driver(h, timing, code, walkers[h], syncs, entries[h], **options) for h in harts]


def mixed_program(rng, code, region, bank=None, size=8, leaves=3, indirect=True,
                  prefix="", unused_offsets=False):
    """A main loop and its leaves; returns (main entry blocks, leaf entries)."""
    names = []
    for number in range(leaves):
        name = "%sleaf%d" % (prefix, number)
        blocks = random_function(rng, rng.randrange(2, 6), END_RETURN, names[-1:], bank,
                                 indirect=False)
        code.place(name, region + 1 + number % 3, blocks, bank)
        names.append(name)
    main = random_function(rng, size, END_JUMP, names, bank, indirect=indirect)
    code.place(prefix + "main", region, main, bank)
    code.resolve(unused_offsets)
    return code.entries(prefix + "main"), [code.entries(name)[0] for name in names]


def unsynced_probe(rng, driver, traffic):
    """Sends a branch packet to an out-of-sync hart (one unsynced record)."""
    packet = Packet(FMT_BRANCH, driver.hart.number, count=rng.randrange(1, 200),
                    branches=rng.randrange(4), bits=rng.getrandbits(3))
    driver.wait(traffic)
    time = traffic.now()
    traffic.send(packet)
    driver.track.packet(time, packet, driver.code.codemap)


def lose_all(drivers, time):
    for driver in drivers:
        driver.track.mark(time, 8)


def discarded_packets(rng, traffic, syncs, count):
    """Packets that the decoder must discard (sync packets with fresh addresses)."""
    for _ in range(count):
        hart = rng.randrange(HARTS)
        traffic.send(Packet(FMT_SYNC, hart, address=syncs.next(CODE_BASE + 2 * rng.randrange(4096))))


def lane_skew(rng, spread=24):
    skew = [rng.randrange(spread + 1) for _ in range(4)]
    low = min(skew)
    return tuple(value - low for value in skew)


# =============================================================================
# random: every format and end type, idle columns, skew and lane gaps
# =============================================================================

def case_random():
    rng = random.Random(202)
    code = Code(rng)
    mains = []
    leaves = []
    for engine in range(ENGINES):
        main, leaf = mixed_program(rng, code, engine, size=rng.randrange(6, 12),
                                   leaves=3, prefix="e%d" % engine, unused_offsets=True)
        mains.append(main)
        leaves += leaf

    # Recursion past the stack depth and straight runs past the 511 limit
    recurse = [Block(3, 8, END_BRANCH, ("local", 3), 0.04),
               Block(2, 6, END_CALL, ("func", "recurse")),
               Block(4, 10, END_RETURN),
               Block(5, 12, END_RETURN)]
    code.place("recurse", 4, recurse)
    straight = [Block(rng.randrange(40, 64), 200, END_NONE) for _ in range(14)]
    straight.append(Block(9, 20, END_RETURN))
    code.place("straight", 5, straight)
    caller = [Block(2, 6, END_CALL, ("func", "recurse")), Block(3, 8, END_CALL, ("func", "straight")),
              Block(4, 10, END_ICALL), Block(2, 4, END_JUMP, ("func", "e0main"))]
    code.place("caller", 6, caller)
    code.resolve(unused_offsets=True)
    callees = leaves + [code.entries("recurse")[0], code.entries("straight")[0]]
    targets = sum(mains, []) + code.entries("caller")

    timing = Timing()
    skew = lane_skew(rng)
    writer = LaneWriter(skew, rng)
    traffic = Traffic(rng, writer, rng.randrange(256), spacing=(64, 110))
    syncs = SyncAddresses()

    def lane_gaps(stream):
        # Occasional valid-low or invalid words on one lane, within the skew limit
        if rng.random() < 0.03:
            lane = rng.randrange(4)
            lengths = [len(lines) for lines in writer.lines]
            lengths[lane] += 1
            if max(lengths) - min(lengths) <= 24:
                writer.gap(lane, 1, invalid=rng.random() < 0.5)

    traffic.hooks.append(lane_gaps)
    traffic.pad_noise = True
    walkers = {}
    entries = {}
    for hart in range(HARTS):
        engine = hart // 4
        walkers[hart] = Walker(rng, code, targets, callees, address_share=0.3,
                               wide_diffs=0.3, alias=0.15, spare_bits=0.3)
        entries[hart] = rng.choice(mains[engine] + [code.entries("caller")[0]])
    drivers = make_drivers(range(HARTS), timing, code, walkers, syncs, entries,
                           sync_every=6, goal=(1, 40))

    traffic.idle(8)
    traffic.marker(filler=[rng.getrandbits(16) for _ in range(4)])
    send_paced(rng, traffic, drivers, 4200, idle_rate=0.04, pad_rate=0.04, filler="idle")
    close_traffic(traffic)
    lanes = writer.finish(length=settle_line(drivers))
    return Case("random", lanes, map_load(code.codemap), timing=timing)


# =============================================================================
# workload: full lane rate, every engine walking a block each cycle
# =============================================================================

def case_workload():
    rng = random.Random(303)
    code = Code(rng)
    timing = Timing(cycles_per_slot=(4.0, 4.0), packet_overhead=0.0)
    syncs = SyncAddresses()
    walkers = {}
    entries = {}
    spin = {}
    for engine in range(ENGINES):
        prefix = "e%d" % engine
        names = []
        for number in range(3):
            name = "%sleaf%d" % (prefix, number)
            blocks = random_function(rng, rng.randrange(2, 5), END_RETURN, [], engine)
            blocks[0] = Block(small_count(rng), 16, END_BRANCH, ("local", 0), 0.85)
            code.place(name, 1 + number, blocks, engine)
            names.append(name)
        main = random_function(rng, 8, END_JUMP, names, engine, indirect=False, loop_bias=0.85)
        main[1] = Block(small_count(rng), 24, END_BRANCH, ("local", 1), 0.85)
        main[3] = Block(small_count(rng), 24, END_CALL, ("func", names[0]))
        main[4] = Block(small_count(rng), 16, END_BRANCH, ("local", 6), 0.9)
        main[5] = Block(small_count(rng), 32, END_INDIRECT)

        # Only block 4 falls into the indirect block, so few packets are one or two blocks long
        for block in main:
            if block.target == ("local", 5):
                block.target = ("local", 6)
        code.place(prefix + "main", 0, main, engine)
        far = random_function(rng, 4, END_JUMP, names[1:], engine, loop_bias=0.85)
        far[-1].target = ("func", prefix + "main")
        code.place(prefix + "far", 4, far, engine)
        loop = [Block(2, 8, END_BRANCH, ("local", 0), 1.0), Block(1, 8, END_JUMP, ("func", prefix + "main"))]
        code.place(prefix + "spin", 5, loop, engine)
        code.resolve()
        spin[engine] = code.entries(prefix + "spin")[0]
        targets = code.entries(prefix + "main")[:4] + code.entries(prefix + "main")[6:]
        targets += code.entries(prefix + "far")[:1]
        callees = [code.entries(name)[0] for name in names]
        for hart in range(4 * engine, 4 * engine + 4):
            walkers[hart] = Walker(rng, code, targets, callees, address_share=0.25, alias=0.2)
            entries[hart] = code.entries(prefix + "main")[0]
    drivers = make_drivers(range(HARTS), timing, code, walkers, syncs, entries, goal=(24, 48))

    writer = LaneWriter()
    traffic = Traffic(rng, writer, 0xF0, spacing=(64, 72))
    traffic.idle(8)
    traffic.marker()

    # Sync every hart, then keep two to three packets queued for each
    for driver in drivers:
        driver.send(traffic, driver.next_packet(rng))

    def sustain(until):
        while traffic.line() < until:
            time = traffic.now()
            ready = [d for d in drivers if d.room(time, 3)]
            if ready:
                driver = min(ready, key=lambda d: d.track.early_free)
                driver.send(traffic, driver.next_packet(rng))
            else:
                traffic.pad()

    sustain(300)
    window_start = traffic.line()
    sustain(window_start + 3600)
    window_end = traffic.line()

    # Drain, then steer every hart onto its one-block loop with an address packet
    while any(d.track.occupancy(traffic.now())[1] > 1 for d in drivers):
        traffic.pad()
    for driver in drivers:
        hart = driver.hart
        walker = driver.walker
        saved = walker.targets
        walker.targets = [spin[hart.number // 4]]
        packet, _ = walker.packet(hart, 6, force_address=True)
        walker.targets = saved
        driver.send(traffic, packet)
    while any(d.track.occupancy(traffic.now())[1] > 0 for d in drivers):
        traffic.pad()

    # One-block loops in 64-bit address packets of three taken blocks each. At the
    # full lane rate these offer six blocks a column, 3.75 a cycle at 1.6 core
    # cycles a lane line and 3.0 at 2.0.
    for turn in range(20):
        for driver in drivers:
            entry = code.codemap.lookup(driver.hart.address)
            packet = Packet(FMT_ADDRESS, driver.hart.number, count=3 * entry.instructions,
                            branches=3, bits=0b111, diff=0, diff_units=1)
            driver.send(traffic, packet)

    idle = idle_harts([driver.track for driver in drivers], (window_start, window_end), timing)
    assert not idle, "harts %s wait in the window" % idle

    close_traffic(traffic)
    lanes = writer.finish(length=settle_line(drivers))
    return Case("workload", lanes, map_load(code.codemap), window=(window_start, window_end),
                timing=timing)


# =============================================================================
# faults: walk faults, unsynced packets, framing and configuration errors
# =============================================================================

def push(driver, traffic, packet, wait=True):
    """Sends a packet that may end in a hart error."""
    if wait:
        driver.wait(traffic)
    time = traffic.now()
    traffic.send(packet)
    driver.track.packet(time, packet, driver.code.codemap)
    return driver.track.records[-1][1]


def sync_at(driver, traffic, address):
    push(driver, traffic, Packet(FMT_SYNC, driver.hart.number, address=driver.syncs.next(address)))


def send_faulty(rng, driver, traffic, change, wanted):
    """Sends walker packets until one, altered by change, ends in fault wanted."""
    for _ in range(200):
        packet, _ = driver.walker.packet(driver.hart, rng.randrange(4, 20))
        original = Packet(**vars(packet))
        if change(packet) and driver.hart.copy().walk(packet, driver.code.codemap).fault == wanted:
            return push(driver, traffic, packet)
        driver.send(traffic, original)
    raise RuntimeError("no packet ends in fault %d" % wanted)


def lower_count(packet):
    packet.count -= 1
    return packet.count > 0


def drop_map_bit(packet):
    if packet.branches == 0:
        return False
    packet.branches -= 1
    packet.bits &= (1 << packet.branches) - 1
    return True


def framing(rng, traffic, drivers, syncs, units, extra=()):
    """A bad packet, then packets that the parser must discard up to the
    next marker column. Every hart gets a loss mark."""
    traffic.hold_marker()
    traffic.send(Packet(0, 0, raw=tuple(units)))
    lose_all(drivers, traffic.now())
    for packet in extra:
        traffic.send(packet)
    discarded_packets(rng, traffic, syncs, rng.randrange(3, 8))
    traffic.next_marker()


def case_faults():
    rng = random.Random(404)
    code = Code(rng)

    # Blocks that fault
    nowhere = code.place("nowhere", 3, [Block(3, 8, END_NONE)])[0].address
    code.used.add(entry_index(nowhere + 8))
    reserved = code.place("reserved", 3, [Block(4, 8, END_RESERVED)])[0].address
    toreserved = code.place("toreserved", 3, [Block(2, 8, END_JUMP, ("func", "reserved"))])[0].address
    stackless = code.place("stackless", 3, [Block(2, 6, END_RETURN)])[0].address
    indirect = code.place("indirect", 3, [Block(3, 8, END_INDIRECT)])[0].address
    icall = code.place("icall", 3, [Block(3, 8, END_ICALL), Block(2, 4, END_RETURN)])[0].address
    wrongtag = code.place("wrongtag", 3, [Block(2, 8, END_JUMP, ("absolute", stackless + 2048))])[0].address
    main, leaves = mixed_program(rng, code, 0, size=8, leaves=3)
    assert code.codemap.lookup(nowhere + 8) is None and code.codemap.lookup(stackless + 2048) is None

    timing = Timing()
    writer = LaneWriter()
    traffic = Traffic(rng, writer, 0x80, spacing=(64, 80))
    syncs = SyncAddresses()
    walkers = {h: Walker(rng, code, main, leaves, address_share=0.3) for h in range(HARTS)}
    drivers = make_drivers(range(HARTS), timing, code, walkers, syncs,
                           {h: main[0] for h in range(HARTS)}, goal=(3, 20))

    def expect(driver, record, code_value):
        assert record == (0xE000 | (driver.hart.number << 9) | code_value,), (driver.hart.number, record)

    traffic.idle(8)
    traffic.marker()

    # Walk faults, one hart each, then an unsynced packet from each
    unsynced_probe(rng, drivers[0], traffic)
    for driver, start, packet, code_value in (
            (drivers[1], nowhere, Packet(FMT_BRANCH, 1, count=8), 1),
            (drivers[2], wrongtag, Packet(FMT_BRANCH, 2, count=6), 1),
            (drivers[3], toreserved, Packet(FMT_BRANCH, 3, count=9), 1),
            (drivers[6], stackless, Packet(FMT_BRANCH, 6, count=2), 4),
            (drivers[7], indirect, Packet(FMT_BRANCH, 7, count=3), 5),
            (drivers[8], icall, Packet(FMT_ADDRESS, 8, count=5, diff=0x40, diff_units=1), 5)):
        sync_at(driver, traffic, start)
        expect(driver, push(driver, traffic, packet), code_value)
    for driver, change, code_value in ((drivers[4], lower_count, 2), (drivers[5], drop_map_bit, 3)):
        driver.send(traffic, driver.next_packet(rng))
        driver.send(traffic, driver.next_packet(rng))
        expect(driver, send_faulty(rng, driver, traffic, change, code_value), code_value)
    for number in range(1, 9):
        unsynced_probe(rng, drivers[number], traffic)
    send_paced(rng, traffic, drivers, 500)

    # Packets for harts 12 to 15, each dropped with a link error
    bad_harts = (
        Packet(FMT_SYNC, HARTS, address=syncs.next(main[0])),
        Packet(FMT_BRANCH, HARTS + 1, count=7, branches=3, bits=0b101),
        Packet(FMT_ADDRESS, 15, count=12, branches=18, bits=0x2A5A5, diff=-0x40, diff_units=1),
        Packet(FMT_BRANCH, 14, count=0xFFFF, branches=31, bits=(1 << 31) - 1),
        Packet(FMT_ADDRESS, HARTS, count=3, diff=0x123456789, diff_units=3),
    )
    for packet in bad_harts:
        send_paced(rng, traffic, drivers, traffic.line() + 40)
        traffic.send(packet)
    send_paced(rng, traffic, drivers, traffic.line() + 100)

    # Framing errors, each discarding up to the next marker column
    bad_packets = (
        [header(9, 2, 0, 0), 0x0005, 0x0001],
        [header(FMT_BRANCH, 3, 3, 5), 0x0010, 0x001F, 0, 0, 0],
        [header(FMT_SYNC, 4, 2, 4), 0x1000, 0x8000, 0, 0],
        [header(FMT_BRANCH, 5, 0, 1), 0x0000, 0x0001],
    )
    for index, units in enumerate(bad_packets):
        send_paced(rng, traffic, drivers, traffic.line() + 60, stop=lambda t: t.segment > 40)
        for driver in drivers:
            if driver.hart.in_sync and driver.room(traffic.now(), 3):
                driver.send(traffic, driver.next_packet(rng))
                break

        # A discarded bad-hart packet sends no record
        extra = [Packet(FMT_SYNC, 13, address=syncs.next(main[0]))] if index == 0 else []
        framing(rng, traffic, drivers, syncs, units, extra)
        for number in rng.sample(range(HARTS), 4):
            unsynced_probe(rng, drivers[number], traffic)
    send_paced(rng, traffic, drivers, traffic.line() + 400)
    close_traffic(traffic)
    settle = settle_line(drivers)
    lanes = writer.finish(length=settle + 1)

    early = map_load(code.codemap)
    early += read_command(REG_ID) + read_command(REG_STATUS)
    early += command_beats(0x07, 0x02)
    early += command_beats(0xC3, 0x00, [1, 2])
    early += [(1, (0x01 << 56) | REG_DROPS)]
    early += command_beats(0x02, REG_ID, [0])
    early += [(1, 0x03 << 56)]
    early += command_beats(0x01, REG_STATUS, [0x100, 0x100])
    early += read_command(REG_STATUS) + write_command(REG_STATUS, 0x100) + read_command(REG_STATUS)
    early += write_command(REG_ID, 0x1234) + read_command(REG_ID)
    early += write_command(REG_DROPS, 0) + read_command(REG_DROPS)
    early += read_command(0x01) + read_command(0x0C) + read_command(0xFF)
    early += write_command(REG_BLOCKS + ENGINES, 5) + read_command(REG_BLOCKS + ENGINES)
    early += read_command(REG_SYNC) + read_command(REG_BLOCKS)
    late = read_command(REG_STATUS) + read_command(REG_SYNC) + read_command(REG_DROPS)
    late += sum((read_command(REG_BLOCKS + e) for e in range(ENGINES)), [])
    late += read_command(REG_BLOCKS + ENGINES) + read_command(0x07)
    late += write_command(REG_STATUS, 0x80) + read_command(REG_STATUS)
    late += write_command(REG_STATUS, 0x40) + read_command(REG_STATUS)
    return Case("faults", lanes, early, late, late_start=settle, timing=timing)


# =============================================================================
# overflow: one hart's queue overflows in a burst while the others run
# =============================================================================

def case_overflow():
    rng = random.Random(505)
    code = Code(rng)
    main, leaves = mixed_program(rng, code, 0, size=8, leaves=3, indirect=False)
    timing = Timing()
    writer = LaneWriter()
    traffic = Traffic(rng, writer, 0x20)
    syncs = SyncAddresses()
    walkers = {h: Walker(rng, code, main, leaves, address_share=0.2) for h in range(HARTS)}
    drivers = make_drivers(range(HARTS), timing, code, walkers, syncs,
                           {h: main[0] for h in range(HARTS)}, goal=(3, 16))
    hot = drivers[5]
    others = [driver for driver in drivers if driver is not hot]

    traffic.idle(8)
    traffic.marker()
    send_paced(rng, traffic, drivers, 400)

    # Let hart 5 empty its queue, then send six long packets in one burst
    send_paced(rng, traffic, others, 1500, stop=lambda t: hot.track.occupancy(t.now())[1] == 0)
    twin = hot.hart.copy()
    burst = []
    while len(burst) < 6:
        packet, blocks = hot.walker.packet(twin, 30)
        if blocks < 24 or len(packet.units()) > 4:
            continue
        twin.walk(packet, code.codemap)
        burst.append(packet)
    for packet in burst:
        push(hot, traffic, packet, wait=False)
    assert hot.track.drops == 2 and not hot.hart.in_sync

    # The others run on; hart 5 gets an unsynced packet, then syncs again
    send_paced(rng, traffic, others, traffic.line() + 1200,
               stop=lambda t: hot.track.occupancy(t.now())[1] == 0)
    unsynced_probe(rng, hot, traffic)
    send_paced(rng, traffic, drivers, traffic.line() + 500)
    close_traffic(traffic)
    settle = settle_line(drivers)
    lanes = writer.finish(length=settle + 1)
    late = read_command(REG_DROPS) + read_command(REG_SYNC) + read_command(REG_STATUS)
    return Case("overflow", lanes, map_load(code.codemap), late, late_start=settle, timing=timing)


# =============================================================================
# load: code-map loads during traffic and a write starved by two engines
# =============================================================================

def same_behaviour(rng, codemap):
    """Rewrites the fields that no walk reads: the length of a jump or return,
    the offset of a block without a direct target, and invalid entries."""
    values = []
    for value in codemap.values:
        entry_value = value
        if not value >> 63:
            entry_value = rng.getrandbits(63)
        else:
            end = value >> 60 & 7
            if end in (END_JUMP, END_RETURN):
                entry_value = (value & ~(0xFF << 46)) | (rng.randrange(1, 128) * 2 << 46)
            if end in (END_NONE, END_RETURN, END_INDIRECT, END_ICALL):
                entry_value = (entry_value & ~(0x1FFFFF << 25)) | ((rng.getrandbits(20) * 2) << 25)
        values.append(entry_value)
    return values


def case_load():
    rng = random.Random(606)
    code = Code(rng)

    # Engines 0 and 1 in bank 0, engine 2 in bank 2
    spins = []
    for number in range(8):
        block = Block(rng.randrange(20, 60), 8 * rng.randrange(1, 20), END_JUMP, ("local", 0))
        spins.append(code.place("spin%d" % number, number % 4, [block], bank=0)[0].address)
    programs = {}
    for engine, bank in ((0, 0), (1, 0), (2, 2)):
        programs[engine] = mixed_program(rng, code, engine, size=8, leaves=2, bank=bank,
                                         prefix="e%d" % engine)
    code.resolve()

    timing = Timing()
    writer = LaneWriter()
    traffic = Traffic(rng, writer, 0x33)
    syncs = SyncAddresses()
    walkers = {}
    entries = {}
    for hart in range(HARTS):
        main, leaves = programs[hart // 4]
        walkers[hart] = Walker(rng, code, main, leaves, address_share=0.2)
        entries[hart] = spins[hart] if hart < 8 else main[0]
    drivers = make_drivers(range(HARTS), timing, code, walkers, syncs, entries, goal=(4, 24))
    spinners = drivers[:8]

    traffic.idle(8)
    traffic.marker()
    for driver in drivers:
        driver.send(traffic, driver.next_packet(rng))

    # Harts of engines 0 and 1 spin on one-block loops in bank 0
    def spin_packet(driver):
        entry = code.codemap.lookup(driver.hart.address)
        return Packet(FMT_BRANCH, driver.hart.number, count=entry.instructions * rng.randrange(30, 60))

    late_start = traffic.line() + 100
    spin_end = late_start + 1800
    while traffic.line() < spin_end:
        time = traffic.now()
        ready = [d for d in drivers if d.room(time, 3)]
        if not ready:
            traffic.pad()
            continue
        driver = rng.choice(ready)
        driver.send(traffic, spin_packet(driver) if driver in spinners else driver.next_packet(rng))

    # The spinning harts go back to ordinary code with an address packet
    for driver in spinners:
        main = programs[driver.hart.number // 4][0]
        address = (driver.hart.address & ~LOW36) | main[0]
        entry = code.codemap.lookup(driver.hart.address)
        diff = address - driver.hart.address
        while not driver.room(traffic.now(), 3):
            traffic.pad()
        driver.send(traffic, Packet(FMT_ADDRESS, driver.hart.number, count=entry.instructions,
                                    diff=diff, diff_units=diff_units_needed(diff)))
    send_paced(rng, traffic, drivers, traffic.line() + 2600)
    close_traffic(traffic)
    settle = settle_line(drivers)
    lanes = writer.finish(length=settle + 1)

    # A short load of the spinning entries first, then the whole map
    rewritten = same_behaviour(rng, code.codemap)
    late = []
    for address in spins[:4]:
        index = entry_index(address)
        late += load_command(index, [rewritten[index]])
    late += read_command(REG_ID)
    late += load_command(0, rewritten)
    late += read_command(REG_STATUS)
    return Case("load", lanes, map_load(code.codemap), late, late_start=late_start, timing=timing)


# =============================================================================
# deskew: a lane that misses a marker, a leading lane and corrupted markers
# =============================================================================

def deskew_traffic(seed, skew, late_lane, idle_rate, length, corrupt=False):
    rng = random.Random(seed)
    code = Code(rng)
    main, leaves = mixed_program(rng, code, 0, size=8, leaves=3)
    timing = Timing()
    writer = LaneWriter(skew)
    missing = {"on": late_lane}
    traffic = Traffic(rng, writer, 0xFE, spacing=(64, 66),
                      present=lambda t: (True, True, True, False) if missing["on"] else (True,) * 4)
    syncs = SyncAddresses()
    walkers = {h: Walker(rng, code, main, leaves, address_share=0.2, empty_stack_ends=True)
               for h in range(HARTS)}
    drivers = make_drivers(range(HARTS), timing, code, walkers, syncs,
                           {h: main[0] for h in range(HARTS)}, goal=(3, 16), sync_every=3)
    filler = "idle" if idle_rate else "pad"

    traffic.idle(8)
    traffic.marker()
    missing["on"] = False
    if late_lane:
        # Lane 3 starts one word after this marker, so the first segment is lost
        traffic.hold_marker()
        discarded_packets(rng, traffic, syncs, 6)
        while traffic.segment < 64:
            if idle_rate and rng.random() < idle_rate:
                traffic.idle(rng.randrange(1, 5), idle_data(rng))
            else:
                traffic.pad()
        traffic.marker()

    flags = 0
    part = length // 3 if corrupt else length
    send_paced(rng, traffic, drivers, traffic.line() + part, idle_rate=idle_rate, filler=filler)
    if corrupt:
        flags = 1

        def wrong_number(sequence):
            words = [marker_word(sequence)] * 4
            words[1] = marker_word((sequence + 7) & 0xFF)
            return words

        def data_in_place(sequence):
            words = [marker_word(sequence)] * 4
            words[2] = data_word(0)
            return words

        for corruption in (wrong_number, data_in_place):
            # Pad columns first, so that nothing is in the parser when the check fails
            traffic.hold_marker()
            for _ in range(3):
                traffic.pad()
            traffic.end_segment()
            traffic.marker(corrupt=corruption)
            lose_all(drivers, traffic.now())
            traffic.hold_marker()
            discarded_packets(rng, traffic, syncs, 5)
            traffic.next_marker()
            for number in rng.sample(range(HARTS), 5):
                unsynced_probe(rng, drivers[number], traffic)
            send_paced(rng, traffic, drivers, traffic.line() + part, idle_rate=idle_rate, filler=filler)
    close_traffic(traffic)
    lanes = writer.finish(length=settle_line(drivers))
    return lanes, map_load(code.codemap), timing, flags


def case_deskew_late():
    lanes, early, timing, flags = deskew_traffic(707, (0, 0, 0, 0), True, 0.0, 1500)
    return Case("deskew_late", lanes, early, timing=timing, flags=flags)


def case_deskew_light():
    lanes, early, timing, flags = deskew_traffic(708, (24, 24, 24, 0), True, 0.35, 1800)
    return Case("deskew_light", lanes, early, timing=timing, flags=flags)


def case_deskew_lead():
    lanes, early, timing, flags = deskew_traffic(709, (24, 24, 24, 0), False, 0.05, 2400,
                                                 corrupt=True)
    return Case("deskew_lead", lanes, early, timing=timing, flags=flags)


# =============================================================================
# reset: plain traffic with frequent sync packets, for the reset runs
# =============================================================================

def case_reset():
    rng = random.Random(808)
    code = Code(rng)
    main, leaves = mixed_program(rng, code, 0, size=10, leaves=4)
    timing = Timing()
    writer = LaneWriter(lane_skew(rng, 8))
    traffic = Traffic(rng, writer, 0x00)
    syncs = SyncAddresses()
    walkers = {h: Walker(rng, code, main, leaves, address_share=0.25, empty_stack_ends=True)
               for h in range(HARTS)}
    drivers = make_drivers(range(HARTS), timing, code, walkers, syncs,
                           {h: main[0] for h in range(HARTS)}, goal=(2, 12), sync_every=2)
    traffic.idle(8)
    traffic.marker()
    send_paced(rng, traffic, drivers, 3000, idle_rate=0.02)
    close_traffic(traffic)
    lanes = writer.finish(length=settle_line(drivers))
    return Case("reset", lanes, map_load(code.codemap), timing=timing, flags=1)


# =============================================================================
# parser and corners: parser ring positions, run limit, deep stacks, map
# faults and a long walk
# =============================================================================

def any_unsynced_packet(rng, hart):
    """A branch or address packet of any shape, for a hart out of sync. Map
    sizes of 17 to 20 bits and three-unit differences are favoured."""
    roll = rng.random()
    branches = rng.randrange(17, 21) if roll < 0.4 else rng.randrange(32)
    bits = rng.getrandbits(branches) if branches else 0
    count = rng.randrange(1, 0x10000)
    if rng.random() < 0.45:
        return Packet(FMT_BRANCH, hart, count=count, branches=branches, bits=bits)
    units = rng.choice((1, 2, 3, 3))
    diff = signed(rng.getrandbits(16 * units), 16 * units)
    return Packet(FMT_ADDRESS, hart, count=count, branches=branches, bits=bits, diff=diff,
                  diff_units=units)


def send_unsynced(rng, traffic, drivers, until):
    """Packets for out-of-sync harts whenever some queue certainly has room,
    so that they come in dense bursts."""
    while traffic.line() < until:
        time = traffic.now()
        ready = [driver for driver in drivers if driver.room(time, 3)]
        if not ready:
            traffic.pad()
            continue
        driver = rng.choice(ready)
        packet = any_unsynced_packet(rng, driver.hart.number)
        traffic.send(packet)
        driver.track.packet(time, packet, driver.code.codemap)


def cut_segment(rng, traffic, drivers, columns, ring):
    """Ends a segment with a packet that the marker column cuts off. The
    column after the marker lands in parser ring slot ring, which counts data
    columns from the first marker of the case."""
    traffic.hold_marker()
    if traffic.units:
        traffic.pad()
    while traffic.segment < 63 or (columns["data"] + 1) % 4 != ring:
        traffic.pad()
    while True:
        first = any_unsynced_packet(rng, rng.randrange(HARTS))
        cut = any_unsynced_packet(rng, rng.randrange(HARTS))
        room = 8 - len(first.units())
        if room > 0 and len(cut.units()) > room:
            break
    driver = drivers[first.hart]
    time = traffic.now()
    if driver.room(time, 3):
        traffic.send(first)
        driver.track.packet(time, first, driver.code.codemap)
    else:
        traffic.send(Packet(0, 0, raw=(0,) * len(first.units())))
    traffic.send(Packet(0, 0, raw=tuple(cut.units()[:room])))
    lose_all(drivers, traffic.now())
    traffic.marker()


def ring_coverage(lanes):
    """Start units in the parser ring of every packet that the parser reads,
    as (ring unit, header) pairs."""
    starts = []
    column = 0
    segment = None

    def scan(units, rings):
        position = 0
        while position < len(units):
            if units[position] & 0xF == 0:
                position = (position // 8 + 1) * 8
                continue
            packet, length = parse_packet(units, position)
            if packet is None:
                return
            starts.append((rings[position], units[position]))
            position += length

    for kind, _, units in deskew(lanes):
        if kind == "column":
            if segment is not None:
                segment[0].extend(units)
                segment[1].extend(8 * (column % 4) + offset for offset in range(8))
            column += 1
            continue
        if segment:
            scan(*segment)
        segment = ([], []) if kind == "start" else None
    if segment:
        scan(*segment)
    return starts


def shaped_packet(rng, hart, length):
    """An unsynced packet of 3 to 6 units: a branch packet with a one-unit
    map (3) or a two-unit map (4), or an address packet with a one-unit map
    and 2 or 3 difference units."""
    count = rng.randrange(1, 0x10000)
    branches = rng.randrange(17, 32) if length == 4 else rng.randrange(17)
    bits = rng.getrandbits(branches) if branches else 0
    if length in (3, 4):
        return Packet(FMT_BRANCH, hart, count=count, branches=branches, bits=bits)
    units = length - 3
    diff = signed(rng.getrandbits(16 * units), 16 * units)
    return Packet(FMT_ADDRESS, hart, count=count, branches=branches, bits=bits, diff=diff,
                  diff_units=units)


def window_passes(rng, traffic, drivers, passes):
    """The same packets in each pass through the parser ring: three-unit
    packets up to and at ring unit 25, then a five-unit packet that crosses
    into ring slot 0. The first pass starts at unit 0 with a four-unit
    packet, the others at unit 1. Taken two at a time from the start of the
    segment, the packet at unit 25 always leads its pair."""
    turn = 0
    for number in range(passes):
        lengths = [4] + [3] * 6 if number == 0 else [3] * 7
        for length in lengths + [3, 3, 5]:
            driver = drivers[turn % len(drivers)]
            turn += 1
            time = traffic.now()
            assert driver.room(time, 3), "hart %d has no room" % driver.hart.number
            packet = shaped_packet(rng, driver.hart.number, length)
            traffic.send(packet)
            driver.track.packet(time, packet, driver.code.codemap)


def scripted_packet(code, hart, bits, count=None):
    """A branch packet that walks from the hart's address with the given map
    bits, up to the branch that finds none left. With count given, the
    packet carries that count instead, so the walk goes on into a fault."""
    state = hart.copy()
    total = 0
    used = 0
    while True:
        entry = code.codemap.lookup(state.address)
        if entry.end == END_BRANCH and used == len(bits):
            break
        if entry.end == END_RETURN and not state.stack:
            break
        taken = entry.end == END_BRANCH and bits[used]
        used += entry.end == END_BRANCH
        total += entry.instructions
        start = state.address
        if entry.end == END_CALL:
            state.push((start + entry.length) & MASK64)
        if entry.end == END_RETURN:
            state.address = state.stack.pop()
        elif entry.end in (END_JUMP, END_CALL) or taken:
            state.address = (start + entry.offset) & MASK64
        else:
            state.address = (start + entry.length) & MASK64
    value = sum(bit << i for i, bit in enumerate(bits))
    return Packet(FMT_BRANCH, hart.number, count=count or total, branches=len(bits), bits=value)


def straight_chain(last, end_instructions):
    """Eight blocks of 63 instructions, then blocks of the given sizes and a
    jump back to the start."""
    blocks = [Block(63, 200, END_NONE) for _ in range(8)]
    blocks += [Block(size, 2 * size + 4, END_NONE) for size in last]
    blocks.append(Block(end_instructions, 8, END_JUMP, ("local", 0)))
    return blocks


def case_parser():
    rng = random.Random(1011)
    code = Code(rng)
    faster = one_gigahertz()

    # No lookups and rec_tready high, so every hart takes exactly four cycles a slot
    timing = Timing(cycles_per_slot=(4.0, 4.0), packet_overhead=0.0)
    writer = LaneWriter(LANE2_LATE if faster else (0, 0, 0, 0))
    lane3 = {"locked": not faster}
    present = (lambda t: (True, True, True, lane3["locked"])) if faster else None
    traffic = Traffic(rng, writer, 0x60, spacing=(64, 72), present=present)
    columns = {"data": 0}
    traffic.hooks.append(lambda t: columns.__setitem__("data", columns["data"] + 1))
    syncs = SyncAddresses()
    drivers = make_drivers(range(HARTS), timing, code, {h: None for h in range(HARTS)}, syncs,
                           {h: CODE_BASE for h in range(HARTS)})

    traffic.idle(8)
    traffic.marker()

    # At 1.0 GHz lane 3 locks just after the first marker column. Its segment
    # is lost, and the next one reaches the parser as a backlog of about ten
    # columns in consecutive cycles, so the parser works from a full window.
    if faster:
        lane3["locked"] = True
        traffic.hold_marker()
        for _ in range(6):
            # Discarded with the segment
            traffic.send(any_unsynced_packet(rng, rng.randrange(HARTS)))
        traffic.end_segment()
        traffic.marker()
        columns["data"] = 0
        window_passes(rng, traffic, drivers, 8)

    # Dense packets for out-of-sync harts, and packets cut off by a marker
    # column that sends the parser's start column to every ring slot
    for turn in range(8):
        send_unsynced(rng, traffic, drivers, traffic.line() + 200)
        cut_segment(rng, traffic, drivers, columns, turn % 4)
    send_unsynced(rng, traffic, drivers, traffic.line() + 200)

    # At 1.0 GHz, away from the backlog, two columns reach the parser in
    # consecutive cycles only where lane 2's clock crosses a core_clk edge
    # between them, so a start column in ring slot 3 is placed at every line
    # of lane 2's cycle.
    if faster:
        starts = []
        for _ in range(LANE2_CYCLE):
            cut_segment(rng, traffic, drivers, columns, 3)
            starts.append(traffic.line())
        missed = set(range(LANE2_CYCLE)) - {line % LANE2_CYCLE for line in starts}
        assert not missed, "lane 2 lines %s have no start column" % sorted(missed)

    close_traffic(traffic)
    lanes = writer.finish(length=settle_line(drivers))

    # Every parser ring unit must start a two-unit map and a three-unit difference
    starts = ring_coverage(lanes)
    for unit in range(32):
        wide_map = [h for u, h in starts if u == unit and h >> 11 & 0x1F in range(17, 21)]
        wide_diff = [h for u, h in starts if u == unit and h & 0xF == FMT_ADDRESS
                     and h >> 11 & 0x1F <= 16 and h >> 8 & 7 == 3]
        assert wide_map and wide_diff, "ring unit %d lacks a packet shape" % unit
    return Case("parser", lanes, map_load(code.codemap), timing=timing)


def case_corners():
    rng = random.Random(1010)
    code = Code(rng)

    # Recursion in two variants, so that every return shows which entry it popped
    code.place("descent", 0, [Block(2, 6, END_CALL, ("func", "recurse")),
                              Block(3, 8, END_JUMP, ("local", 0))])
    code.place("recurse", 1, [Block(3, 8, END_BRANCH, ("local", 6), 0.04),
                              Block(2, 6, END_BRANCH, ("local", 4), 0.5),
                              Block(4, 10, END_CALL, ("func", "recurse")),
                              Block(5, 12, END_RETURN),
                              Block(4, 10, END_CALL, ("func", "recurse")),
                              Block(7, 16, END_RETURN),
                              Block(2, 4, END_RETURN)])

    # Runs that reach 510, 511 and 512 instructions at a block boundary
    chains = []
    for number, (last, end) in enumerate((([6], 1), ([7], 1), ([6], 2), ([8, 5], 1))):
        code.place("chain%d" % number, 2 + number, straight_chain(last, end))
        chains.append(code.entries("chain%d" % number)[0])

    # Four-block loop in bank 1 for engine 2's long walk
    loop = [Block(1, 8, END_NONE) for _ in range(3)] + [Block(1, 8, END_JUMP, ("local", 0))]
    code.place("loop", 6, loop, bank=1)
    code.resolve()
    descent = code.entries("descent")[0]
    recurse = code.entries("recurse")[0]

    timing = Timing()
    writer = LaneWriter()
    traffic = Traffic(rng, writer, 0x60, spacing=(64, 72))
    syncs = SyncAddresses()
    walkers = {h: Walker(rng, code, [descent], [recurse], address_share=0.1) for h in range(HARTS)}
    drivers = make_drivers(range(HARTS), timing, code, walkers, syncs,
                           {h: descent for h in range(HARTS)}, goal=(8, 40))

    traffic.idle(8)
    traffic.marker()

    # Recursion on every hart at once, deeper than the stack now and then
    send_paced(rng, traffic, drivers, traffic.line() + 900)

    # Each hart 40 calls deep, then returns until its stack runs out
    for driver in drivers:
        sync_at(driver, traffic, descent)
        for levels in (15, 15, 10):
            bits = []
            for _ in range(levels):
                bits += [0, rng.randrange(2)]
            driver.send(traffic, scripted_packet(code, driver.hart, bits))
        stack_fault = push(driver, traffic, scripted_packet(code, driver.hart, [1], count=0xFFFF))
        assert stack_fault == (0xE000 | driver.hart.number << 9 | 4,), stack_fault

    # Half the harts of each engine hold 21 entries while the other half
    # fault and lose their stacks, then return all the way
    def drain():
        while any(driver.track.occupancy(traffic.now())[1] > 0 for driver in drivers):
            traffic.pad()

    for holding in ((0, 2), (1, 3)):
        holders = [d for d in drivers if d.hart.number % 4 in holding]
        others = [d for d in drivers if d.hart.number % 4 not in holding]
        for driver in drivers:
            sync_at(driver, traffic, descent)
        for driver in holders:
            for levels in (15, 5):
                bits = []
                for _ in range(levels):
                    bits += [0, rng.randrange(2)]
                driver.send(traffic, scripted_packet(code, driver.hart, bits))
        drain()
        for driver in others:
            fault = push(driver, traffic, scripted_packet(code, driver.hart, [0], count=0xFFFF))
            assert fault == (0xE000 | driver.hart.number << 9 | 3,), fault
        drain()
        for driver in holders:
            driver.send(traffic, scripted_packet(code, driver.hart, [1]))

    # A map fault on every hart, one of them at map bit 31
    for driver in drivers:
        sync_at(driver, traffic, descent)
        driver.send(traffic, driver.next_packet(rng))
        if driver.hart.number % 4 == 1:
            bits = []
            for _ in range(15):
                bits += [0, rng.randrange(2)]
            fault = push(driver, traffic, scripted_packet(code, driver.hart, bits + [0], count=0xFFFF))
        else:
            fault = send_faulty(rng, driver, traffic, drop_map_bit, 3)
        assert fault == (0xE000 | driver.hart.number << 9 | 3,), fault

    # Straight runs that end at 510, 511 and 512 instructions
    for driver in drivers:
        chain = chains[driver.hart.number % 4]
        entries = [code.codemap.lookup(address) for address in code.entries(
            "chain%d" % (driver.hart.number % 4))]
        ends = [sum(entry.instructions for entry in entries[:n + 1]) for n in range(len(entries))]
        total = ends[-1]
        sync_at(driver, traffic, chain)
        driver.send(traffic, Packet(FMT_BRANCH, driver.hart.number, count=total))
        for split in ends[7:-1]:
            driver.send(traffic, Packet(FMT_BRANCH, driver.hart.number, count=split))
            driver.send(traffic, Packet(FMT_BRANCH, driver.hart.number, count=total - split))

    # Engine 2 walks past 32,768 blocks in bank 1 alone
    while any(driver.track.occupancy(traffic.now())[1] > 0 for driver in drivers):
        traffic.pad()
    for driver in drivers[8:]:
        sync_at(driver, traffic, code.entries("loop")[0])
        driver.send(traffic, Packet(FMT_BRANCH, driver.hart.number, count=8500))
    close_traffic(traffic)
    lanes = writer.finish(length=traffic.line() + 64)

    return Case("corners", lanes, map_load(code.codemap), timing=timing)


# =============================================================================
# link_order: link errors in stream order
# =============================================================================

# Hart 13 names no hart of a three-engine build
BAD_HART = 13
FORMAT_FOUR = header(4, 0, 0, 0)
SYNC_WITH_BRANCHES = header(FMT_SYNC, 2, 2, 3)


def bad_branch():
    return Packet(FMT_BRANCH, BAD_HART, count=1)


def bad_sync(syncs):
    return Packet(FMT_SYNC, BAD_HART, address=syncs.next(CODE_BASE))


def raw_units(*units):
    return Packet(0, 0, raw=tuple(units))


def wrong_number(sequence):
    words = [marker_word(sequence)] * 4
    words[1] = marker_word((sequence + 7) & 0xFF)
    return words


def column_start(rng, traffic, packets, lead=0):
    """A marker column, then the packets from unit lead of the next column,
    behind an unsynced branch packet of lead units."""
    traffic.next_marker()
    traffic.hold_marker()
    if lead:
        traffic.send(Packet(FMT_BRANCH, rng.randrange(HARTS), count=rng.randrange(1, 0x10000),
                            branches=rng.randrange(17, 32) if lead == 4 else rng.randrange(17)))
    for packet in packets:
        traffic.send(packet)


def failing_marker(traffic, packets, columns, separator, uncertain=None, loss=None):
    """The packets in the data column that lies the given number of columns
    before a marker column that fails its check, then a segment lost to the
    search, a marker column that aligns, and the separator packets at unit 0.
    With uncertain given, the lane lines of the packets' column are added
    to it, and with loss given, the lane line of the failing marker column."""
    traffic.hold_marker()
    if traffic.units:
        traffic.pad()
    while traffic.segment < 64 - columns:
        traffic.pad()
    first = traffic.line()
    for packet in packets:
        traffic.send(packet)
    traffic.pad()
    if uncertain is not None:
        uncertain.append((first, traffic.line()))
    while traffic.segment < 64:
        traffic.pad()
    if loss is not None:
        loss.append((traffic.line(), traffic.line() + 1))
    traffic.marker(corrupt=wrong_number)
    traffic.hold_marker()
    traffic.end_segment()
    traffic.marker()
    traffic.hold_marker()
    for packet in separator:
        traffic.send(packet)


# Flood length in columns, and columns from its last packet to the failing
# marker column
FLOODS = ((24, 5), (40, 5), (56, 5), (40, 4), (40, 3))


def case_link_order():
    rng = random.Random(1212)
    writer = LaneWriter()
    traffic = Traffic(rng, writer, 0x30, spacing=(64, 65))
    syncs = SyncAddresses()
    uncertain = []
    traffic.idle(8)
    traffic.marker()
    traffic.hold_marker()

    # Bad-hart packets and a framing error taken together, at unit 0 and
    # behind lead packets of three and four units
    shapes = (
        lambda: [bad_branch(), raw_units(FORMAT_FOUR)],
        lambda: [bad_sync(syncs), raw_units(SYNC_WITH_BRANCHES)],
        lambda: [bad_branch(), bad_branch(), raw_units(FORMAT_FOUR)],
        lambda: [bad_sync(syncs), raw_units(FORMAT_FOUR)],
        lambda: [bad_branch(), bad_sync(syncs), raw_units(SYNC_WITH_BRANCHES)],
        lambda: [bad_sync(syncs), bad_branch(), raw_units(FORMAT_FOUR)],
    )
    for lead in (0, 3, 4):
        for shape in shapes:
            column_start(rng, traffic, shape(), lead)
    traffic.end_segment()
    traffic.marker()

    # Errors five and six columns before a marker column that fails its
    # check are always reported, ahead of the alignment loss
    for columns in (5, 6):
        for packets in ([raw_units(FORMAT_FOUR)], [bad_branch(), raw_units(FORMAT_FOUR)],
                        [bad_sync(syncs), raw_units(SYNC_WITH_BRANCHES)], [bad_branch()],
                        [bad_branch(), bad_branch()]):
            failing_marker(traffic, packets, columns, [])

    # In the last four columns before it, an error can be lost with the
    # parser's window. The separator is certain and of another kind, so a
    # late record of the uncertain one cannot pass for it.
    for columns in (2, 2, 3, 4):
        failing_marker(traffic, [raw_units(FORMAT_FOUR)], columns, [bad_branch()], uncertain)
        failing_marker(traffic, [bad_branch()], columns, [raw_units(FORMAT_FOUR)], uncertain)

    # Floods of three-unit bad-hart packets come faster than the record
    # queue drains, so some of their records are dropped. The first three end
    # five columns before a failing marker column. The last two end four and
    # three columns before it, so that the parser still sends bad-hart errors
    # when the alignment is lost. The queue can then be full, so that loss
    # record may be dropped as well.
    for columns, gap in FLOODS:
        last = 64 - gap
        traffic.end_segment()
        traffic.marker()
        traffic.hold_marker()
        while traffic.segment < last - columns:
            traffic.pad()
        first = traffic.line()
        while traffic.segment < last + 1 and (traffic.segment < last or len(traffic.units) <= 5):
            traffic.send(bad_branch())
        uncertain.append((first, traffic.line() + 1))
        failing_marker(traffic, [], gap, [raw_units(FORMAT_FOUR)], loss=uncertain if gap < 5 else None)
    close_traffic(traffic)
    lanes = writer.finish(length=traffic.line() + 200)
    # Flag bit 0: a framing error that is lost takes its loss records with it
    return Case("link_order", lanes, map_load(CodeMap()), flags=1, timing=Timing(),
                uncertain=tuple(uncertain))


# =============================================================================
# Main
# =============================================================================

CASE_BUILDERS = [case_smoke, case_workload, case_random, case_faults, case_overflow,
                 case_load, case_deskew_late, case_deskew_light, case_deskew_lead, case_reset,
                 case_parser, case_corners, case_link_order]

# The workload keeps each hart's queue two to three packets deep at exactly
# four cycles a slot, so its pacing holds at one ratio only. The parser case
# needs a backlog and its own cut lines at 2.0 to reach the same parser states
# as at 1.6. Every other case is written once, and other_grade_faults holds it
# to every grade.
GRADED_BUILDERS = [case_workload, case_parser]


def streams(records):
    """Records by stream: hart number, link errors, configuration records."""
    split = {}
    for record in records:
        first = record[0]
        stream = first >> 9 & 0xF
        if first >> 13 == REC_CONTROL and first >> 5 & 0xF == 1:
            stream = "link"
        elif first >> 13 == REC_CONTROL and first >> 5 & 0xF >= 2:
            stream = "config"
        split.setdefault(stream, []).append(record)
    return split


def other_grade_faults(case, records):
    """What differs when a case written for 1.6 core cycles a lane line runs
    at the other grades: its records in any stream, an uncertain queue drop,
    or a hart that waits in the measurement window."""
    faults = []
    for _, ratio, _ in GRADES[1:]:
        set_ratio(ratio)
        try:
            outcome = run_case(case.early, case.lanes, case.late, case.timing)
            if streams(outcome.records) != streams(records):
                faults.append("records differ at %.1f core cycles a lane line" % ratio)
            if case.window[1] > case.window[0]:
                codemap = CodeMap()
                run_commands(case.early, codemap, Registers())
                _, tracks = decode(case.lanes, codemap, case.timing)
                idle = idle_harts(tracks, case.window, case.timing)
                if idle:
                    faults.append("harts %s wait in the window at %.1f core cycles a lane line"
                                  % (idle, ratio))
        except Ambiguous as error:
            faults.append("%s at %.1f core cycles a lane line" % (error, ratio))
    set_ratio(GRADES[0][1])
    return faults


def write_case(name, files, check):
    """Writes a case folder, or with check lists the files that differ."""
    differences = []
    folder = os.path.join(CASES, name)
    if not check:
        os.makedirs(folder, exist_ok=True)
    for file_name, text in sorted(files.items()):
        path = os.path.join(folder, file_name)
        if check:
            try:
                with open(path) as handle:
                    same = handle.read() == text
            except OSError:
                same = False
            if not same:
                differences.append(os.path.relpath(path, ROOT))
        else:
            with open(path, "w") as handle:
                handle.write(text)
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the decoder test cases.")
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed cases and write nothing")
    parser.add_argument("--only", action="append", help="case name")
    args = parser.parse_args()

    differences = []
    written = set()
    for builder in CASE_BUILDERS:
        graded = builder in GRADED_BUILDERS
        for suffix, ratio, flag in (GRADES if graded else GRADES[:1]):
            set_ratio(ratio)
            case = builder()
            name = case.name + suffix
            written.add(name)
            if args.only and name not in args.only:
                continue
            if graded:
                case.flags |= flag
            files, outcome = case_files(case)
            if not graded:
                faults = other_grade_faults(case, outcome.records)
                if faults:
                    sys.exit("%s must be written for each grade: %s" % (name, "; ".join(faults)))
            differences += write_case(name, files, args.check)
            print("%-14s %6d lane lines %6d records" % (name, len(case.lanes[0]), len(outcome.records)))
        set_ratio(GRADES[0][1])

    # Every folder must come from the generator
    if args.check and not args.only:
        for name in sorted(os.listdir(CASES)):
            if os.path.isdir(os.path.join(CASES, name)) and name not in written:
                differences.append(os.path.relpath(os.path.join(CASES, name), ROOT))

    if differences:
        for path in differences:
            print("differs: %s" % path)
        sys.exit(1)


if __name__ == "__main__":
    main()
