# =============================================================================
# test_model.py : hand-worked checks of the reference model
# =============================================================================

import unittest

from model import tdec_model
from model.tdec_model import (
    Ambiguous, CodeMap, Entry, Hart, HartTrack, LaneWriter, Packet, Timing, address_tag,
    encode_entry, entry_index, marker_word, parse_packet, receive, run_case, run_commands,
    read_command, write_command, command_beats, Registers, HARTS,
    END_NONE, END_BRANCH, END_JUMP, END_CALL, END_RETURN, END_INDIRECT,
    FMT_SYNC, FMT_BRANCH, FMT_ADDRESS,
)

HART = 3


def code(*blocks):
    """blocks: (address, end, instructions, length, offset)"""
    codemap = CodeMap()
    for address, end, instructions, length, offset in blocks:
        entry = Entry(True, end, instructions, length, offset, address_tag(address))
        codemap.write(entry_index(address), encode_entry(entry))
    return codemap


def synced(address):
    hart = Hart(HART)
    hart.walk(Packet(FMT_SYNC, HART, address=address), CodeMap())
    return hart


def run(end, count):
    return ((end << 13) | (HART << 9) | count,)


def error(code_value):
    return ((7 << 13) | (HART << 9) | code_value,)


# =============================================================================
# Walk
# =============================================================================

class WalkTest(unittest.TestCase):

    def test_one_block_loop(self):
        codemap = code((0x1000, END_BRANCH, 3, 8, 0), (0x1008, END_NONE, 5, 6, 0),
                       (0x100E, END_JUMP, 1, 4, -14))
        hart = synced(0x1000)
        result = hart.walk(Packet(FMT_BRANCH, HART, count=14, branches=3, bits=0b011), codemap)
        self.assertEqual(result.records, [run(1, 3), run(1, 3), run(0, 8)])
        self.assertEqual(hart.address, 0x100E)
        self.assertEqual(result.blocks, 4)

    def test_call_and_return(self):
        codemap = code((0x1000, END_CALL, 4, 8, 0x2010), (0x3010, END_RETURN, 6, 12, 0),
                       (0x1008, END_NONE, 2, 4, 0))
        hart = synced(0x1000)
        result = hart.walk(Packet(FMT_BRANCH, HART, count=12), codemap)
        self.assertEqual(result.records, [run(3, 4), run(4, 6), run(0, 2)])
        self.assertEqual((hart.address, hart.stack), (0x100C, []))

    def test_address_packet_two_units(self):
        codemap = code((0x1000, END_NONE, 7, 10, 0))
        hart = synced(0x1000)
        packet = Packet(FMT_ADDRESS, HART, count=7, diff=0x12340, diff_units=2)
        result = hart.walk(packet, codemap)
        self.assertEqual(result.records, [run(5, 7), (0xC000 | (HART << 9) | 2, 0x2340, 0x0001)])
        self.assertEqual(hart.address, 0x13340)

    def test_run_split_at_511(self):
        blocks = [(0x1000 + 128 * i, END_NONE, 63, 128, 0) for i in range(9)]
        hart = synced(0x1000)
        result = hart.walk(Packet(FMT_BRANCH, HART, count=9 * 63), code(*blocks))
        self.assertEqual(result.records, [run(0, 504), run(0, 63)])

    def test_return_stack_drops_oldest(self):
        hart = synced(0x1000)
        for value in range(33):
            hart.push(value)
        self.assertEqual(hart.stack, list(range(1, 33)))


class FaultTest(unittest.TestCase):

    def walk(self, codemap, packet, start=0x1000):
        hart = synced(start)
        result = hart.walk(packet, codemap)
        self.assertFalse(hart.in_sync)
        self.assertEqual(hart.walk(Packet(FMT_BRANCH, HART, count=1), codemap).records, [error(6)])
        return result.records

    def test_miss(self):
        codemap = code((0x1000, END_JUMP, 2, 4, 0x800))
        self.assertEqual(self.walk(codemap, Packet(FMT_BRANCH, HART, count=5)), [run(2, 2), error(1)])

    def test_count(self):
        codemap = code((0x1000, END_NONE, 2, 4, 0), (0x1004, END_NONE, 4, 8, 0))
        self.assertEqual(self.walk(codemap, Packet(FMT_BRANCH, HART, count=5)), [error(2)])

    def test_map(self):
        codemap = code((0x1000, END_BRANCH, 2, 4, 0))
        packet = Packet(FMT_BRANCH, HART, count=6, branches=2, bits=0b11)
        self.assertEqual(self.walk(codemap, packet), [run(1, 2), run(1, 2), error(3)])

    def test_stack(self):
        codemap = code((0x1000, END_RETURN, 2, 4, 0))
        self.assertEqual(self.walk(codemap, Packet(FMT_BRANCH, HART, count=2)), [error(4)])

    def test_indirect(self):
        codemap = code((0x1000, END_INDIRECT, 2, 4, 0))
        self.assertEqual(self.walk(codemap, Packet(FMT_BRANCH, HART, count=2)), [error(5)])


# =============================================================================
# Packets, lanes and commands
# =============================================================================

class FormatTest(unittest.TestCase):

    def test_packet_round_trip(self):
        packet = Packet(FMT_ADDRESS, 9, count=300, branches=20, bits=0xABCDE,
                        diff=-(1 << 40), diff_units=3)
        parsed, length = parse_packet(packet.units(), 0)
        self.assertEqual((parsed, length), (packet, 7))

    def test_lane_missing_marker_aligns_on_next(self):
        writer = LaneWriter()
        late = (True, True, True, False)
        writer.marker(5, present=late)
        for _ in range(64):
            writer.data([0x0012 | 2 << 8, 1, 2, 0, 0, 0, 0, 0], present=late)
        writer.marker(6)
        writer.data(Packet(FMT_SYNC, 1, address=0x1234).units()[:5] + [0, 0, 0])
        arrivals, aligned = receive(writer.finish())
        self.assertTrue(aligned)
        self.assertEqual([a.packet.hart for a in arrivals], [1])

    def test_commands(self):
        beats = (command_beats(0x07, 0) + [(1, (0x01 << 56) | 0x02)]
                 + read_command(0x00) + read_command(0x02) + read_command(0x0A)
                 + write_command(0x0B, 1) + read_command(0x0B) + read_command(0x0C))
        records = run_commands(beats, CodeMap(), Registers())
        self.assertEqual(records, [(0xE061,), (0xE062,),
                                   (0xE040, 0x7DEC, 0x0C13, 0, 0),
                                   (0xE040, 0x0100, 0, 0, 0),
                                   (0xE040, 0, 0, 0, 0),
                                   (0xE041, 0, 0, 0, 0),
                                   (0xE041, 0, 0, 0, 0)])

    def test_bad_hart(self):
        writer = LaneWriter()
        writer.marker(1)
        units = (Packet(FMT_SYNC, HARTS, address=0x1000).units()
                 + Packet(FMT_SYNC, 2, address=0x2000).units())
        writer.data(units[:8])
        writer.data(units[8:] + [0] * 6)
        late = read_command(0x02) + write_command(0x02, 0x80) + read_command(0x02)
        outcome = run_case([], writer.finish(), late)
        self.assertEqual(outcome.records, [(0xE023,), (0xC40C, 0x2000, 0, 0, 0),
                                           (0xE040, 0x0090, 0, 0, 0),
                                           (0xE040, 0x0010, 0, 0, 0)])

    def test_link_errors_in_stream_order(self):
        # A bad-hart packet ahead of a framing error in one column, and an
        # error two columns ahead of a marker column that fails its check
        writer = LaneWriter()
        writer.marker(1)
        writer.data(Packet(FMT_BRANCH, 13, count=1).units() + [0x0004, 0, 0, 0, 0])
        for _ in range(63):
            writer.data([0] * 8)
        writer.marker(2)
        for index in range(64):
            writer.data([0x0004 if index == 62 else 0] + [0] * 7)
        writer.column([marker_word(3), marker_word(10), marker_word(3), marker_word(3)])
        outcome = run_case([], writer.finish())
        links = [record for record in outcome.records if record[0] >> 5 == 0x701]
        self.assertEqual(links, [(0xE023,), (0xE022,), (0xE022,), (0xE021,)])


# =============================================================================
# Clock ratio and queue bounds
# =============================================================================

class RatioTest(unittest.TestCase):

    def tearDown(self):
        tdec_model.CORE_CYCLES_PER_LINE = 1.6

    def test_column_time(self):
        for ratio, time in ((1.6, 16.0), (2.0, 20.0)):
            tdec_model.CORE_CYCLES_PER_LINE = ratio
            writer = LaneWriter()
            for _ in range(10):
                writer.idle()
            self.assertEqual(writer.data([0] * 8), time)

    def test_column_time_of_late_lane(self):
        # Lane 2 one line behind and lane 3 without the first marker: the
        # deskew aligns on the second marker, and the packet's column counts
        # from lane 2's line 67
        tdec_model.CORE_CYCLES_PER_LINE = 2.0
        writer = LaneWriter((0, 0, 1, 0))
        writer.marker(5, present=(True, True, True, False))
        for _ in range(64):
            writer.data([0] * 8)
        writer.marker(6)
        writer.data(Packet(FMT_SYNC, 1, address=0x1234).units() + [0, 0, 0])
        arrivals, aligned = receive(writer.finish())
        self.assertTrue(aligned)
        self.assertEqual([(a.kind, a.time, a.packet.hart) for a in arrivals],
                         [("packet", 134.0, 1)])

    def queue(self, ratio, last_line):
        """Five packets of 20 blocks on a one-block loop, on lines 0 to 3 and
        last_line. The fourth takes the last place in the queue, and the
        first leaves it after 80 cycles at the fastest pace, 328 at the
        slowest."""
        codemap = code((0x1000, END_BRANCH, 1, 4, 0))
        track = HartTrack(HART, Timing())
        track.hart = synced(0x1000)
        packet = Packet(FMT_BRANCH, HART, count=20, branches=20, bits=(1 << 20) - 1)
        for line in (0, 1, 2, 3, last_line):
            track.packet(line * ratio, packet, codemap)
        return track

    def test_drop_at_both_ratios(self):
        for ratio in (1.6, 2.0):
            track = self.queue(ratio, 4)
            self.assertEqual(track.drops, 1)
            self.assertEqual(track.records[-1][1], error(7))

    def test_drop_at_one_ratio(self):
        # Line 45 is cycle 72 at 1.6, inside the first packet's fastest finish
        # less the jitter, and cycle 90 at 2.0, where it may have left
        self.assertEqual(self.queue(1.6, 45).drops, 1)
        with self.assertRaises(Ambiguous):
            self.queue(2.0, 45)


if __name__ == "__main__":
    unittest.main()
