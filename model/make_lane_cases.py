#!/usr/bin/env python3
"""Writes the lane testbench cases tests/cases/lane_<name>.hex.

File layout, one $readmemh memory of 136-bit words:
  @0     number of PHY words, number of expected words, number of checks
  @10    register accesses: {kind[3:0], trigger word[15:0], mask[31:0], address[15:0], value[31:0]}
         (trigger 0xFFFF: after the last PHY word; kind 0 read and compare
         under mask, 1 write value, 2 read within value to mask, 3 compare
         the rises and falls of stat_lock so far with value[15:0] and
         value[31:16], 4 read and compare with the falls of stat_lock so far)
  @100   PHY words: {ring reset cycles[3:0], core reset start[11:0],
         core reset cycles[3:0], core reset, rx reset, los, data[31:0]}
         (a short core reset starts the given number of ps after the next
         rise of rx_clk and lasts the given number of core_clk periods; a
         ring reset is given between register accesses)
  @10000 expected valid lane output words:
         {marker, abort, dwords[1:0], eop, sop, data[127:0]}
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pcs_model as m  # noqa: E402

COMMAND = "python3 model/make_lane_cases.py"
PHY_BASE = 0x100
EXPECTED_BASE = 0x10000
CHECK_BASE = 0x10
MAX_PHY = EXPECTED_BASE - PHY_BASE
MAX_EXPECTED = 0x1000
MAX_CHECKS = PHY_BASE - CHECK_BASE
AT_END = 0xFFFF
READ, WRITE, RANGE, LOCK_EDGES, FALLS = 0, 1, 2, 3, 4

# Register addresses
RX_STATUS = 0x000
BER_WINDOW = 0x004
LOCK_LOSS_COUNT = 0x008
HEADER_ERROR_COUNT = 0x00C
IDLE_DROP_COUNT = 0x010
HI_BER_COUNT = 0x014
CORE_STATUS = 0x100
PACKET_COUNT = 0x104
HEC_ERROR_COUNT = 0x108
ABORT_COUNT = 0x10C
IDLE_INSERT_COUNT = 0x110
MARKER_COUNT = 0x114

# rx_clk of the drift runs against the nominal period; the testbench uses
# the same factors.
DRIFT = {"drift_fast": 1 - 0.005, "drift_slow": 1 + 0.005}
BLOCKS_PER_READ = (32 / 66) / (5 / 33) * 0.9697 / 3.1027

# Blocks of idle kept clear around an event whose exact cycle the
# specification leaves open (buffer contents lost by a reset, relock time).
MARGIN_BEFORE = {"los": 4, "rx_reset": 32, "core_reset": 32}
MARGIN_AFTER = {"los": 150, "rx_reset": 150, "core_reset": 40}
# Shortest holds of each reset, in cycles of its own clock
CORE_RESET_CYCLES = 3
RX_RESET_CYCLES = 6
RING_RESET_CYCLES = 3

QUIET_BEFORE = 100
QUIET_AFTER = 150
PREAMBLE = 140


class Case:
    def __init__(self, name, seed, offset, ber_window=m.BER_WINDOW):
        self.name = name
        self.rng = random.Random(seed)
        self.offset = offset
        self.ber_window = ber_window
        self.tx = m.Transmitter()
        self.events = []
        self.checks = []
        self.notes = []
        self.segments = []
        self.los_windows = []
        self.pulses = []

    @property
    def here(self):
        self.tx._flush_words(close=False)
        return len(self.tx.blocks)

    def start(self, fill=True):
        self.tx.idle(PREAMBLE)
        if fill:
            self.tx.fill(2)

    def packets(self, count, gaps=True, **options):
        for _ in range(count):
            self.tx.packet(m.random_packet(self.rng, **options))
            if gaps:
                self.gap()

    def gap(self):
        choice = self.rng.random()
        if choice < 0.15:
            self.tx.idle(self.rng.randint(1, 3))
        elif choice < 0.25:
            self.tx.fill(self.rng.randint(1, 3))
        elif choice < 0.30:
            self.tx.control(0x2D | (self.rng.getrandbits(56) << 8))

    def event(self, kind, blocks):
        """Marks `blocks` idle blocks from here as an event window, with
        idle margins on both sides."""
        self.tx.idle_inside(MARGIN_BEFORE[kind])
        first = self.here
        self.tx.idle_inside(blocks)
        self.events.append((kind, first, blocks))
        self.tx.idle_inside(MARGIN_AFTER[kind])

    def pulse(self, kind, cycles, start_ps=0):
        """A reset of `cycles` cycles of its own clock from the end of the
        block here. Core and rx resets sit inside idle margins."""
        if kind in MARGIN_BEFORE:
            self.tx.idle_inside(MARGIN_BEFORE[kind])
        self.pulses.append((kind, self.here, cycles, start_ps))
        if kind in MARGIN_AFTER:
            self.tx.idle_inside(MARGIN_AFTER[kind])

    def check(self, mask, address, key, kind=READ):
        self.checks.append((self.here, mask, address, key, kind))

    def write_at_start(self, address, value):
        self.checks.append((0, 0xFFFFFFFF, address, value, WRITE))

    def pause(self, *checks):
        """Counter reads in the middle of a run, inside an idle run long
        enough that the buffer and ring latency cannot move the value."""
        self.tx.idle(60)
        for check in checks:
            self.check(*check)
        self.tx.idle(80)

    def check_end(self, mask, address, key, kind=READ):
        self.checks.append((None, mask, address, key, kind))

    def range_end(self, address, low, high):
        self.checks.append((None, high, address, low, RANGE))

    def los_series(self, windows, last_words, *checks):
        """Loss of signal at exact PHY words inside an idle run: each
        (loss words, signal words) pair of `windows` in turn, then a window
        of `last_words` with the checks at its middle, then the relock
        margin."""
        self.tx.idle(MARGIN_BEFORE["los"])
        first_block = self.here
        word = word_of_block_end(first_block, self.offset)
        for los_words, signal_words in windows:
            self.los_windows.append((word, los_words))
            word += los_words + signal_words
        self.los_windows.append((word, last_words))
        while word_of_block_end(self.here, self.offset) < word + last_words // 2:
            self.tx.idle(1)
        for check in checks:
            self.check(*check)
        while word_of_block_end(self.here, self.offset) < word + last_words:
            self.tx.idle(1)
        self.tx.idle(MARGIN_AFTER["los"])
        losses = ", ".join(str(los_words) for los_words, _ in windows)
        signals = ", ".join(str(signal_words) for _, signal_words in windows)
        self.notes.append("loss of signal from word %d: windows of %s words, %s words of signal after them, then %d words"
                          % (word_of_block_end(first_block, self.offset), losses, signals, last_words))

    def segment(self, offset, los_words):
        """Ends the block sequence so far at `offset` and follows it with
        loss of signal, with zero data, for `los_words` PHY words."""
        self.tx.close()
        self.segments.append((self.tx, offset, los_words))
        self.tx = m.Transmitter()

    def finish(self):
        self.tx.idle(40)
        self.events.append(("los_end", self.here, 1))
        self.tx.idle(4)

    def to_slot(self, slot):
        """Pads the stream with fill words so that the next word lands in
        the given slot of a data block."""
        if len(self.tx.pending) != slot:
            self.tx.fill(1)


def word_of_block_end(block, offset):
    return m.block_end_bit(block, offset) // 32


def snapshot(lane):
    core = lane.core
    rx = lane.rx
    status = core.state | (int(rx.locked) << 3) | (int(rx.hi_ber) << 4)
    return {
        "packets": core.packet_count,
        "hec_errors": core.hec_errors,
        "aborts": core.abort_count,
        "markers": core.marker_count,
        "lock_losses": rx.lock_losses,
        "header_errors": rx.header_errors,
        "hi_ber_rises": rx.ber.rises,
        "core_status": status,
        "rx_status": int(rx.locked) | (int(rx.hi_ber) << 1),
    }


def render_segments(case):
    words = []
    for tx, offset, los_words in case.segments:
        bits = m.serialize(tx.blocks, case.rng.getrandbits(58), offset, case.rng)
        bits.extend([0] * (-len(bits) % 32))
        words.extend(m.PhyWord(word) for word in m.to_phy_words(bits))
        words.extend(m.PhyWord(0, los=1) for _ in range(los_words))
    return words


def render(case):
    tx = case.tx
    tx.close()
    if case.segments:
        assert not tx.blocks and not case.events
        words = render_segments(case)
    else:
        bits = m.serialize(tx.blocks, case.rng.getrandbits(58), case.offset, case.rng)
        words = [m.PhyWord(word) for word in m.to_phy_words(bits)]

    for kind, first, count in case.events:
        start = word_of_block_end(first, case.offset)
        if kind == "los_end":
            for word in words[start:]:
                word.los = 1
            continue
        end = word_of_block_end(first + count, case.offset)
        for word in words[start:end]:
            setattr(word, kind, 1)

    # The PHY sends noise while it reports loss of signal.
    for first, count in case.los_windows:
        for word in words[first:first + count]:
            word.los = 1
            word.data = case.rng.getrandbits(32)

    # The model takes a short core reset as one PHY word of core reset. The
    # file gives its length and start instead.
    case.short_resets = {}
    case.pointers = []
    for kind, first, cycles, start_ps in case.pulses:
        start = word_of_block_end(first, case.offset)
        ring, core, _ = case.short_resets.get(start, (0, 0, 0))
        if kind == "rx_reset":
            for word in words[start:start + cycles]:
                word.rx_reset = 1
        elif kind == "core_reset":
            words[start].core_reset = 1
            case.short_resets[start] = (ring, cycles, start_ps)
        else:
            case.short_resets[start] = (cycles, core, start_ps)

    # Event windows must sit inside idle runs, so that the output does not
    # depend on the exact cycle of the event.
    windows = [(kind, first, count) for kind, first, count in case.events if kind != "los_end"]
    windows += [(kind, first, 0) for kind, first, _, _ in case.pulses if kind in MARGIN_BEFORE]
    for kind, first, count in windows:
        low = first - MARGIN_BEFORE[kind]
        high = first + count + MARGIN_AFTER[kind]
        assert all(block.kind == "idle" for block in tx.blocks[low:high]), (case.name, kind)

    lane = m.LaneModel(ber_window=case.ber_window)
    written = [0]
    take_entry = lane.core.entry

    def count_entry(kind, payload):
        written[0] += int(kind != "rx_reset")
        take_entry(kind, payload)

    lane.core.entry = count_entry
    snapshots = []
    rises = 0
    falls = 0
    locked = False
    for index, phy in enumerate(words):
        if case.short_resets.get(index, (0, 0, 0))[1]:
            case.pointers.append((written[0] % 64, phy.los))
        lane.run([phy])
        if phy.rx_reset or phy.core_reset:
            written[0] = 0
        state = snapshot(lane)
        rises += int(lane.rx.locked and not locked)
        falls += int(locked and not lane.rx.locked)
        locked = lane.rx.locked
        state["lock_edges"] = (falls << 16) | rises
        state["rx_status_los"] = state["rx_status"] | (phy.los << 2)
        snapshots.append(state)
    out = lane.core.out

    # A core reset in an idle lane that finds the write pointer at zero shows
    # nothing of a stale pointer. The margin covers the entries that the
    # model and the RTL may count differently around lock.
    assert all(4 <= pointer <= 60 for pointer, los in case.pointers if los), (case.name, case.pointers)

    checks = []
    for block, mask, address, key, kind in case.checks:
        if kind not in (READ, LOCK_EDGES):
            trigger = AT_END if block is None else block
            if kind == FALLS and block is not None:
                trigger = word_of_block_end(block, case.offset)
            checks.append((kind, trigger, mask, address, key))
            continue
        if block is None:
            trigger = AT_END
            value = snapshots[-1][key] if isinstance(key, str) else key
        else:
            trigger = word_of_block_end(block, case.offset)
            low = max(0, trigger - QUIET_BEFORE)
            high = min(len(snapshots) - 1, trigger + QUIET_AFTER)
            value = snapshots[trigger][key] if isinstance(key, str) else key
            if isinstance(key, str):
                assert all(snapshots[i][key] == value for i in range(low, high + 1)), (case.name, key, block)
        checks.append((kind, trigger, mask, address, value & mask))

    assert len(words) <= MAX_PHY, (case.name, len(words))
    assert len(out) <= MAX_EXPECTED, (case.name, len(out))
    assert len(checks) <= MAX_CHECKS
    return words, out, checks, lane


def phy_line(word, short_reset):
    if short_reset is None:
        return word.hex_line()
    ring, core, start_ps = short_reset
    flags = (word.rx_reset << 1) | word.los
    if not core:
        flags |= word.core_reset << 2
    return "%x%03x%x%x%08x" % (ring, start_ps, core, flags, word.data)


def write(case, directory):
    words, out, checks, lane = render(case)
    path = os.path.join(directory, "lane_%s.hex" % case.name)
    with open(path, "w") as handle:
        handle.write("// generated by %s, do not edit\n" % COMMAND)
        for note in case.notes:
            handle.write("// %s\n" % note)
        if case.pointers:
            handle.write("// write pointer at each short core reset, about: %s\n"
                         % ", ".join(str(pointer) for pointer, _ in case.pointers))
        handle.write("@0\n%x\n%x\n%x\n" % (len(words), len(out), len(checks)))
        handle.write("@%x\n" % CHECK_BASE)
        for kind, trigger, mask, address, value in checks:
            handle.write("%x%04x%08x%04x%08x\n" % (kind, trigger, mask, address, value))
        handle.write("@%x\n" % PHY_BASE)
        for index, word in enumerate(words):
            handle.write(phy_line(word, case.short_resets.get(index)) + "\n")
        handle.write("@%x\n" % EXPECTED_BASE)
        for word in out:
            handle.write(word.hex_line() + "\n")
    kinds = {"packet": sum(w.eop for w in out), "abort": sum(w.abort for w in out),
             "marker": sum(w.marker for w in out)}
    print("%-12s %5d PHY words %4d output words %s" % (case.name, len(words), len(out), kinds))


def common_end_checks(case, drops=True, inserts=True):
    # The final loss of signal drops lock, so delineation ends in Hunt.
    case.check_end(0xFFFF, PACKET_COUNT, "packets")
    case.check_end(0xFFFF, ABORT_COUNT, "aborts")
    case.check_end(0xFFFF, MARKER_COUNT, "markers")
    case.check_end(0xFFFF, HEC_ERROR_COUNT, "hec_errors")
    case.check_end(0xFFFF, HI_BER_COUNT, "hi_ber_rises")
    case.check_end(0x7B, CORE_STATUS, 0)
    case.check_end(0x07, RX_STATUS, 0x4)
    # Both clocks are nominal, so neither watermark is reached in steady
    # traffic.
    if drops:
        case.check_end(0xFFFF, IDLE_DROP_COUNT, 0)
    if inserts:
        case.check_end(0xFFFF, IDLE_INSERT_COUNT, 0)


def running_checks(case, *more):
    case.pause((0x0B, CORE_STATUS, "core_status"), (0x05, RX_STATUS, "rx_status"), *more)


# CASES

def case_clean():
    case = Case("clean", 11, 23)
    case.notes.append("clean traffic, LEN 0 to 64, idle, fill and other control blocks between packets")
    case.start()
    case.packets(30)
    running_checks(case, (0xFFFF, PACKET_COUNT, "packets"))
    case.packets(4, length=0)
    case.packets(2, length=64, gaps=False)
    case.packets(30)
    case.finish()
    common_end_checks(case)
    case.check_end(0xFFFF, LOCK_LOSS_COUNT, 1)
    case.check_end(0xFFFF, HEADER_ERROR_COUNT, 0)
    return case


def case_hec():
    case = Case("hec", 12, 47)
    case.notes.append("bad HEC in Sync and Presync, LEN above 64, false headers in payload")
    case.start()
    case.packets(6)
    running_checks(case)

    # Bad HEC at a predicted place, then false headers in the hunted payload
    bad = m.header_word(0x21, 0x05, 12) ^ 0x01000000
    false_header = m.header_word(0x33, 0x44, 2)
    case.tx.words([bad, 1, 2, false_header, 5, 6, 7, 8, false_header, 9, 10, 11, 12])
    case.packets(6)

    # LEN 65 with a matching HEC is not a header
    case.tx.words([m.header_word(0x21, 0x05, 65)] + [case.rng.getrandbits(32) for _ in range(65)])
    case.packets(5)

    # Bad header at the Presync check: the first good header is followed by
    # a damaged one, so delineation hunts again
    case.tx.words([m.header_word(0x7, 0x7, 0) ^ 0x4, m.header_word(0x8, 0x8, 1), 0x12345678,
                   m.header_word(0x9, 0x9, 0) ^ 0x80000000])
    case.packets(6)
    case.tx.words([m.header_word(0x31, 0x32, 3) ^ 0x00010000, 0, 0, 0])
    case.packets(6)

    # LEN above 64 with a matching HEC, at a predicted place in each slot,
    # and in Hunt in each slot ahead of the next true header
    for slot, length in ((1, 65), (0, 0x80), (1, 0xFF), (0, 66)):
        case.to_slot(slot)
        case.tx.words([m.header_word(0x44, slot, length)])
        case.to_slot(1 - slot)
        case.tx.words([m.header_word(0x45, slot, length + 1 if length < 0xFF else 0x41)])
        case.tx.words([case.rng.getrandbits(32) for _ in range(5)])
        case.packets(4)
    running_checks(case, (0xFFFF, HEC_ERROR_COUNT, "hec_errors"))
    case.finish()
    common_end_checks(case)
    case.check_end(0xFFFF, LOCK_LOSS_COUNT, 1)
    case.check_end(0xFFFF, HEADER_ERROR_COUNT, 0)
    return case


def case_zero():
    case = Case("zero", 13, 5)
    case.notes.append("all-zero data blocks in Hunt and zero payload behind a bad HEC never delineate")
    case.start(fill=False)
    for _ in range(120):
        case.tx.raw(m.data_block(0, 0))
    case.pause((0x0B, CORE_STATUS, "core_status"))
    for _ in range(20):
        case.tx.raw(m.data_block(0, 0))
    case.tx.fill(2)
    case.packets(4, zero_payload=True)
    case.tx.words([m.header_word(0x5A, 0x01, 40) ^ 0x00000100] + [0] * 40)
    case.tx.words([0] * 61)
    case.packets(6, zero_payload=True)
    case.packets(6)
    case.finish()
    common_end_checks(case)
    case.check_end(0xFFFF, LOCK_LOSS_COUNT, 1)
    case.check_end(0xFFFF, HEADER_ERROR_COUNT, 0)
    return case


def case_header():
    case = Case("header", 14, 64)
    case.notes.append("single invalid sync headers break the stream, a burst of 40 drops lock")
    case.start()
    case.packets(5)

    packet = m.random_packet(case.rng, length=30)
    case.tx.packet(packet)
    case.tx.blocks[-6].sync = 0b11
    case.packets(4)
    case.tx.idle(2)
    case.tx.blocks[-1].sync = 0b00
    case.packets(4)
    case.tx.packet(m.random_packet(case.rng, length=20))
    case.tx.blocks[-1].sync = 0b00
    case.packets(5)
    running_checks(case, (0xFFFF, HEADER_ERROR_COUNT, "header_errors"), (0xFFFF, LOCK_LOSS_COUNT, "lock_losses"))

    # Burst inside an open packet
    case.tx.words(m.random_packet(case.rng, length=50).words[:20])
    case.tx._flush_words(close=False)
    first = case.here
    case.tx.idle_inside(60)
    for block in case.tx.blocks[first:first + 40]:
        block.sync = 0b11
    case.tx.idle_inside(150)
    case.tx.close()
    case.tx.fill(2)
    case.packets(6)
    running_checks(case, (0xFFFF, LOCK_LOSS_COUNT, "lock_losses"))
    case.packets(2)
    case.finish()
    # After a lock loss without loss of signal the read side sits at the low
    # watermark, inserting idle blocks, until relock refills the buffer.
    common_end_checks(case, inserts=False)
    case.check_end(0xFFFF, LOCK_LOSS_COUNT, 2)
    return case


def case_los():
    case = Case("los", 15, 31)
    case.notes.append("loss of signal inside an open packet, relock and traffic after it")
    case.start()
    case.packets(5)
    packet = m.random_packet(case.rng, length=48)
    case.tx.words(packet.words[:15])
    case.event("los", 60)
    case.tx.words(packet.words[15:])
    case.packets(2)
    running_checks(case, (0xFFFF, LOCK_LOSS_COUNT, "lock_losses"))
    case.packets(6)
    case.finish()
    common_end_checks(case)
    case.check_end(0xFFFF, LOCK_LOSS_COUNT, 2)
    case.check_end(0xFFFF, HEADER_ERROR_COUNT, 0)
    return case


def case_marker():
    case = Case("marker", 16, 60)
    case.notes.append("markers in Sync between packets and back to back, sequence wrap")
    case.start()
    case.packets(3)
    case.tx.marker(0xFE)
    case.packets(2, gaps=False)
    case.tx.marker(0xFF)
    case.tx.marker(0x00)
    case.packets(3)
    case.pause((0xFFFF, MARKER_COUNT, "markers"))
    case.tx.fill(1)
    case.tx.marker(0x01)
    case.packets(4, length=0, gaps=False)
    case.tx.marker(0x02)
    case.packets(2)
    case.finish()
    common_end_checks(case)
    case.check_end(0xFFFF, LOCK_LOSS_COUNT, 1)
    case.check_end(0xFFFF, HEADER_ERROR_COUNT, 0)
    return case


def case_marker_open():
    case = Case("marker_open", 19, 13)
    case.notes.append("marker rules of the bonded merge: a marker inside a packet follows its last word,")
    case.notes.append("a stream break drops it, and markers outside Sync are dropped")
    case.start(fill=False)
    case.tx.marker(0x40)
    case.tx.fill(2)
    case.packets(3)
    packet = m.random_packet(case.rng, length=20)
    case.tx.words(packet.words[:3])
    case.tx.marker(0x41, inside=True)
    case.tx.words(packet.words[3:])
    case.packets(2)
    packet = m.random_packet(case.rng, length=2)
    case.tx.words(packet.words[:1])
    case.tx.marker(0x42, inside=True)
    case.tx.words(packet.words[1:])
    case.packets(2)
    case.pause((0xFFFF, MARKER_COUNT, "markers"))
    packet = m.random_packet(case.rng, length=30)
    case.tx.words(packet.words[:4])
    case.tx.marker(0x43, inside=True)
    case.tx.words([packet.words[4] ^ 0x10])
    case.tx.blocks.append(m.Block(0b00, 0, "data"))
    case.tx.words(packet.words[5:])
    case.tx.marker(0x44)
    case.packets(4)
    case.tx.marker(0x45)
    case.packets(1)
    case.finish()
    common_end_checks(case)
    case.check_end(0xFFFF, LOCK_LOSS_COUNT, 1)
    return case


def case_rx_reset():
    case = Case("rx_reset", 17, 2)
    case.notes.append("rx reset inside an open packet, relock and traffic after it")
    case.start()
    case.packets(5)
    packet = m.random_packet(case.rng, length=40)
    case.tx.words(packet.words[:9])
    case.event("rx_reset", 100)
    case.tx.words(packet.words[9:])
    case.packets(8)
    running_checks(case)
    case.packets(2)
    case.finish()
    common_end_checks(case)
    return case


def case_core_reset():
    case = Case("core_reset", 18, 41)
    case.notes.append("core reset inside an open packet, traffic after it")
    case.start()
    case.packets(5)
    packet = m.random_packet(case.rng, length=40)
    case.tx.words(packet.words[:13])
    case.event("core_reset", 100)
    case.tx.words(packet.words[13:])
    case.packets(8)
    running_checks(case, (0xFFFF, PACKET_COUNT, "packets"))
    case.packets(2)
    case.finish()
    common_end_checks(case)
    case.check_end(0xFFFF, LOCK_LOSS_COUNT, 1)
    case.check_end(0xFFFF, HEADER_ERROR_COUNT, 0)
    return case


def case_core_reset_short():
    case = Case("core_reset_short", 27, 9, ber_window=40000)
    case.notes.append("core resets of three core_clk cycles inside open packets, at four phases against rx_clk")
    case.notes.append("(the first ends before the next rise of rx_clk); then a ring reset of three ring_clk cycles")
    case.notes.append("in traffic, after which BER_WINDOW keeps its value")
    case.write_at_start(BER_WINDOW, 40000)
    case.start()
    case.packets(5)
    for start_ps in (100, 900, 1700, 2500):
        packet = m.random_packet(case.rng, length=40)
        case.tx.words(packet.words[:11])
        case.pulse("core_reset", CORE_RESET_CYCLES, start_ps)
        case.tx.words(packet.words[11:])
        case.packets(8)
        running_checks(case, (0xFFFF, PACKET_COUNT, "packets"), (0xFFFF, ABORT_COUNT, "aborts"))
    case.packets(3)
    case.pulse("ring_reset", RING_RESET_CYCLES)
    case.packets(4)
    case.pause((0xFFFF, BER_WINDOW, 40000))
    case.packets(2)
    case.finish()
    common_end_checks(case)
    case.check_end(0xFFFF, LOCK_LOSS_COUNT, 1)
    case.check_end(0xFFFF, HEADER_ERROR_COUNT, 0)
    return case


def idle_lane(case, *steps):
    """Loss of signal inside an idle run, long enough for the lane to drain
    and gate before each step and to gate again after it."""
    case.tx.idle(MARGIN_BEFORE["los"])
    first = case.here
    case.tx.idle(60)
    case.check(0x7F, CORE_STATUS, 0x04)
    for step in steps:
        case.tx.idle(60)
        step()
        case.tx.idle(60)
    case.events.append(("los", first, case.here - first))
    case.tx.idle(MARGIN_AFTER["los"])


def case_core_reset_idle():
    case = Case("core_reset_idle", 28, 53)
    case.notes.append("core resets of three core_clk cycles in a lane gated by loss of signal, each after its own")
    case.notes.append("traffic and at its own phase against rx_clk (the third ends before the next rise of rx_clk):")
    case.notes.append("no output, core counters stay clear and the lane gates again; relock and traffic after each")

    def core_reset(start_ps):
        case.pulse("core_reset", CORE_RESET_CYCLES, start_ps)
        case.check(0x7F, CORE_STATUS, 0x04)
        case.check(0xFFFF, PACKET_COUNT, 0)
        case.check(0xFFFF, ABORT_COUNT, 0)
        case.tx.idle(100)

    case.start()
    for start_ps, count in ((3000, 9), (1500, 5), (150, 9), (600, 7)):
        case.packets(count)
        idle_lane(case, lambda start_ps=start_ps: core_reset(start_ps))
    case.packets(6)
    running_checks(case, (0xFFFF, PACKET_COUNT, "packets"))
    case.packets(2)
    case.finish()
    common_end_checks(case)
    case.check_end(0xFFFF, LOCK_LOSS_COUNT, 5)
    case.check_end(0xFFFF, HEADER_ERROR_COUNT, 0)
    return case


def case_rx_reset_short():
    case = Case("rx_reset_short", 29, 38)
    case.notes.append("rx resets of six rx_clk cycles inside an open packet and in a lane gated by loss of signal;")
    case.notes.append("each sends one stream break, and the idle lane gates again; a ring reset of three ring_clk")
    case.notes.append("cycles in the idle lane leaves it gated")

    def rx_reset():
        case.pulse("rx_reset", RX_RESET_CYCLES)
        case.check(0x7F, CORE_STATUS, 0x04)
        case.check(0x07, RX_STATUS, 0x04)
        case.check(0xFFFF, ABORT_COUNT, "aborts")
        case.tx.idle(100)

    def ring_reset():
        case.pulse("ring_reset", RING_RESET_CYCLES)
        case.tx.idle(20)
        case.check(0x7F, CORE_STATUS, 0x04)
        case.check(0x07, RX_STATUS, 0x04)
        case.check(0xFFFF, ABORT_COUNT, "aborts")
        case.tx.idle(100)

    case.start()
    case.packets(5)
    packet = m.random_packet(case.rng, length=36)
    case.tx.words(packet.words[:7])
    case.pulse("rx_reset", RX_RESET_CYCLES)
    case.tx.words(packet.words[7:])
    case.packets(6)
    running_checks(case, (0xFFFF, PACKET_COUNT, "packets"), (0xFFFF, ABORT_COUNT, "aborts"))
    idle_lane(case, rx_reset, ring_reset)
    case.packets(6)
    case.finish()
    common_end_checks(case)
    case.check_end(0xFFFF, LOCK_LOSS_COUNT, 1)
    case.check_end(0xFFFF, HEADER_ERROR_COUNT, 0)
    return case


def case_workload():
    case = Case("workload", 20, 37)
    case.notes.append("sustained traffic, packets back to back with random LEN 0 to 64")
    case.start()
    case.packets(56, gaps=False)
    case.finish()
    common_end_checks(case)
    case.check_end(0xFFFF, LOCK_LOSS_COUNT, 1)
    case.check_end(0xFFFF, HEADER_ERROR_COUNT, 0)
    return case


def short_stream(case, words):
    """Complete packets of LEN 0 to 5 filling exactly `words` stream words,
    padded with fill headers."""
    stream = []
    while len(stream) < words - 6:
        stream.extend(m.random_packet(case.rng, length=case.rng.randint(0, 5)).words)
    stream.extend([m.FILL_WORD] * (words - len(stream)))
    case.tx.words(stream)


def case_lock():
    case = Case("lock", 21, 0)
    case.notes.append("lock at every header offset, with the 64th valid header at block 63 of each segment:")
    case.notes.append("a data stream in blocks 40 to 55 and another from block 72 show a lock 8 blocks early or late")
    for offset in range(66):
        case.tx.idle(40)
        short_stream(case, 32)
        case.tx.idle(16)
        short_stream(case, 32)
        case.tx.idle(12)
        case.segment(offset, 40)
    common_end_checks(case)
    case.check_end(0xFFFF, LOCK_LOSS_COUNT, 66)
    case.check_end(0xFFFF, HEADER_ERROR_COUNT, 0)
    return case


def case_ber():
    case = Case("ber", 22, 29, ber_window=192)
    case.notes.append("BER window of 192 cycles: one invalid header in five blocks raises hi_ber, one in eight")
    case.notes.append("does not, and neither loses lock")
    case.write_at_start(BER_WINDOW, 192)
    case.start()
    case.packets(4)
    for spacing, blocks in ((5, 500), (8, 500), (5, 400)):
        case.tx.idle(blocks)
        first = case.here - blocks
        for index in range(first + 2, first + blocks, spacing):
            case.tx.blocks[index].sync = 0b00 if index % 2 else 0b11
        case.tx.blocks.pop()
        middle = case.here - blocks // 2
        case.checks.append((middle, 0x02, RX_STATUS, "rx_status", READ))
        case.checks.append((middle, 0x10, CORE_STATUS, "core_status", READ))
        case.tx.idle(200)
        case.packets(3)
        running_checks(case, (0xFFFF, HI_BER_COUNT, "hi_ber_rises"),
                       (0x12, CORE_STATUS, "core_status"), (0x02, RX_STATUS, "rx_status"))
    case.finish()
    common_end_checks(case)
    case.check_end(0xFFFF, LOCK_LOSS_COUNT, 1)
    case.check_end(0xFFFF, HEADER_ERROR_COUNT, "header_errors")
    return case


def case_los_gaps():
    case = Case("los_gaps", 25, 19)
    case.notes.append("loss of signal windows back to back: only the first of a series finds the lane locked,")
    case.notes.append("no gap of up to 40 words relocks, and the long gap after the series does")
    status = ((0x07, RX_STATUS, "rx_status_los"), (0xFFFF, LOCK_LOSS_COUNT, "lock_losses"),
              (0xFFFFFFFF, 0, "lock_edges", LOCK_EDGES))
    case.start()
    case.packets(4)
    case.pause(*status)
    for los_words in (24, 2):
        windows = [(los_words, gap) for gap in (1, 2, 5, 19, 40)]
        case.los_series(windows, 320, *status)
        case.pause(*status)
        case.packets(3)
    case.finish()
    common_end_checks(case)
    case.check_end(0xFFFF, LOCK_LOSS_COUNT, 3)
    case.check_end(0xFFFF, HEADER_ERROR_COUNT, 0)
    case.check_end(0xFFFFFFFF, 0, (3 << 16) | 3, LOCK_EDGES)
    return case


def case_los_edge():
    case = Case("los_edge", 26, 17)
    case.notes.append("loss of signal after 126 to 137 words of signal, so that gaps end around the word that")
    case.notes.append("completes lock: every lock loss counted is a fall of stat_lock, and none is taken during")
    case.notes.append("loss of signal; the relock time after loss of signal is not modelled to the word")
    case.start()
    case.packets(4)
    windows = [(20, gap) for gap in range(126, 138)]
    case.los_series(windows, 320, (0xFFFF, LOCK_LOSS_COUNT, 0, FALLS))
    case.pause((0xFFFF, LOCK_LOSS_COUNT, 0, FALLS))
    case.packets(3)
    case.finish()
    common_end_checks(case)
    case.check_end(0xFFFF, LOCK_LOSS_COUNT, 0, FALLS)
    case.check_end(0xFFFF, HEADER_ERROR_COUNT, 0)
    return case


def drift_case(name, seed, offset):
    case = Case(name, seed, offset)
    case.notes.append("rx_clk off by half a percent: traffic with idle blocks between packets, idle drop or insert")
    case.start()
    while case.here < 4600:
        case.tx.packet(m.random_packet(case.rng, length=case.rng.randint(0, 24)))
        case.tx.idle(1)
    case.finish()
    common_end_checks(case, drops=False, inserts=False)
    case.check_end(0xFFFF, LOCK_LOSS_COUNT, 1)
    case.check_end(0xFFFF, HEADER_ERROR_COUNT, 0)

    # From the start of reads at the start level until loss of signal the
    # fill moves by the clock offset. The watermark 8 entries away takes up
    # the rest, less up to 3 entries of synchronizer lag at each end.
    blocks = case.here - m.LOCK_COUNT - m.START_LEVEL
    rate = BLOCKS_PER_READ / DRIFT[name]
    excess = round(blocks * abs(1 - 1 / rate)) - 6
    counted, other = (IDLE_DROP_COUNT, IDLE_INSERT_COUNT) if rate > 1 else (IDLE_INSERT_COUNT, IDLE_DROP_COUNT)
    case.range_end(counted, max(1, excess - 4), excess + 4)
    case.check_end(0xFFFF, other, 0)
    case.notes.append("expected %s count %d, within 4" % ("drop" if rate > 1 else "insert", excess))
    return case


def case_drift_fast():
    return drift_case("drift_fast", 23, 17)


def case_drift_slow():
    return drift_case("drift_slow", 24, 52)


CASES = [case_clean, case_hec, case_zero, case_header, case_los, case_marker,
         case_marker_open, case_rx_reset, case_core_reset, case_core_reset_short,
         case_core_reset_idle, case_rx_reset_short, case_workload,
         case_lock, case_ber, case_drift_fast, case_drift_slow, case_los_gaps,
         case_los_edge]


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    directory = os.path.join(root, "tests", "cases")
    os.makedirs(directory, exist_ok=True)
    for build in CASES:
        write(build(), directory)


if __name__ == "__main__":
    main()
