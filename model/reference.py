#!/usr/bin/env python3
import argparse
import bisect
import os
import sys

# BUS AND PAYLOAD SIZES
ROW_BYTES = 1080
FRAME_BYTES = 9720
VC3_BYTES = 783
VC3_COLUMNS = 87
PAYLOAD_PER_FRAME = 756
PAYLOAD_PER_MULTIFRAME = 12096
BURST_BYTES = 16
# The output stage starts a group at an output VC-3 frame boundary once burst slots 0 to
# 7 of every member are complete, so the latest start is one frame after the slowest
# member's eighth burst, plus the way through staging and the SDRAM (about 12 us).
START_BYTES = 8 * BURST_BYTES
START_MARGIN = 972
MEMBERS = 12
LINE_PERIOD_PS = 12860            # 77.76 MHz
CORE_PERIOD_PS = 10000

# SPI and configuration latency in line bytes: a 24-bit transaction at 12.5 MHz,
# the write itself and the configuration crossing.
ACTION_LATENCY = 320
ACTION_SPACING = 260

# PAYLOAD
# Member payload is a byte table of one multiframe (PRBS15, x^15 + x^14 + 1, MSB first)
# XOR a code of the member and its multiframe count. Three consecutive bytes of a
# multiframe give the byte index through the table's XOR differences, and the code then
# gives the multiframe count.


def prbs15_bytes(count):
    state = 0x7FFF
    out = []
    for _ in range(count):
        value = 0
        for _ in range(8):
            bit = ((state >> 14) ^ (state >> 13)) & 1
            state = ((state << 1) | bit) & 0x7FFF
            value = (value << 1) | bit
        out.append(value)
    return out


TABLE = prbs15_bytes(PAYLOAD_PER_MULTIFRAME)


def member_code(member, multiframe):
    return (multiframe + 37 * (multiframe >> 8) + 29 * member + 11) & 0xFF


def payload(member, multiframe, index):
    return TABLE[index] ^ member_code(member, multiframe)


def difference_windows():
    windows = {}
    for index in range(PAYLOAD_PER_MULTIFRAME - 2):
        first = TABLE[index] ^ TABLE[index + 1]
        second = TABLE[index + 1] ^ TABLE[index + 2]
        key = (first << 8) | second
        if key in windows:
            raise ValueError("difference window repeats at %d and %d" % (windows[key], index))
        windows[key] = index
    return windows


def decode(member, window, low, high):
    """Multiframe count and byte index of three consecutive payload bytes, or None."""
    key = ((window[0] ^ window[1]) << 8) | (window[1] ^ window[2])
    index = WINDOWS.get(key)
    if index is None:
        return None
    code = window[0] ^ TABLE[index]
    for multiframe in range(max(low, 0), high + 1):
        if member_code(member, multiframe) == code:
            return multiframe, index
    return None


WINDOWS = difference_windows()


def payload_column(row, column):
    return row * 84 + column - 1 - (column > 29) - (column > 58)


def h4_byte(multiframe, frame, sq):
    high = 0
    if frame == 0:
        high = (multiframe & 0xFF) >> 4
    elif frame == 1:
        high = multiframe & 0x0F
    elif frame == 14:
        high = (sq >> 4) & 0x0F
    elif frame == 15:
        high = sq & 0x0F
    return (high << 4) | frame


# LINE SOURCE
# Each slot streams its VC-3 bytes through the slot's SPE opportunities. A negative
# justification adds the H3 byte of row 3, a positive one removes the first SPE byte
# after H3, and a pointer move cuts the VC-3 of one label short, so that the next J1
# comes early. A silence holds the VC-3 of one label back for whole frames of SPE
# opportunities that are not flagged, so that the slot has no J1 in those frames and its
# stream then goes on where it stopped.


class SlotSource:
    def __init__(self, scenario, slot, member):
        self.scenario = scenario
        self.slot = slot
        self.index = (522 - member["pointer"]) % VC3_BYTES
        self.multiframe = member["multiframe"]
        self.frame = member["frame"]
        self.sq = member["sq"]
        self.previous_pointer = member["pointer"]
        self.bip = 0
        self.bip_previous = 0
        self.position = self.multiframe * PAYLOAD_PER_MULTIFRAME + self.frame * PAYLOAD_PER_FRAME
        self.cut = scenario.moves.get((slot, self.multiframe, self.frame), VC3_BYTES)
        self.silent = scenario.silences.get((slot, self.multiframe, self.frame), 0) * VC3_BYTES
        self.h1 = 0
        self.h2 = 0

    def pointer_bytes(self, justification):
        remaining = self.silent + self.cut - self.index
        if justification and self.silent:
            raise ValueError("slot %d: justification while the slot is silent" % self.slot)
        if justification < 0 and remaining % VC3_BYTES == 0:
            raise ValueError("slot %d: negative justification would put J1 in H3" % self.slot)
        if justification < 0:
            pointer = (remaining - 1) % VC3_BYTES
            word = self.previous_pointer ^ 0x155
            flag = 0b0110
        elif justification > 0:
            pointer = (remaining + 1) % VC3_BYTES
            word = self.previous_pointer ^ 0x2AA
            flag = 0b0110
        else:
            pointer = remaining % VC3_BYTES
            word = pointer
            flag = 0b1001 if pointer != self.previous_pointer else 0b0110
        self.previous_pointer = pointer
        self.h1 = (flag << 4) | (0b10 << 2) | (word >> 8)
        self.h2 = word & 0xFF

    def emit(self):
        first = self.index == 0
        row, column = divmod(self.index, VC3_COLUMNS)
        if column == 0:
            if row == 1:
                value = self.bip_previous
            elif row == 2:
                value = 0x1B
            elif row == 5:
                key = (self.slot, self.multiframe, self.frame)
                value = self.scenario.h4_errors.get(key, h4_byte(self.multiframe, self.frame, self.sq))
            else:
                value = 0
        elif column in (29, 58):
            value = 0
        else:
            index = self.frame * PAYLOAD_PER_FRAME + payload_column(row, column)
            value = payload(self.slot, self.multiframe, index)
            self.position = self.multiframe * PAYLOAD_PER_MULTIFRAME + index
        self.bip ^= value
        self.index += 1
        if self.index >= self.cut:
            self.index = 0
            self.bip_previous = self.bip
            self.bip = 0
            self.advance()
        return value, first

    def advance(self):
        key = (self.slot, self.multiframe, self.frame)
        if key in self.scenario.jumps:
            self.multiframe, self.frame = self.scenario.jumps[key]
        elif self.frame == 15:
            self.multiframe += 1
            self.frame = 0
        else:
            self.frame += 1
        if (self.slot, self.multiframe) in self.scenario.sq_changes:
            self.sq = self.scenario.sq_changes[(self.slot, self.multiframe)]
        self.cut = self.scenario.moves.get((self.slot, self.multiframe, self.frame), VC3_BYTES)
        self.silent = self.scenario.silences.get((self.slot, self.multiframe, self.frame), 0) * VC3_BYTES

    def opportunity(self):
        """One SPE opportunity of the slot: (spe, c1j1, data, slot or -1, first byte of a VC-3)."""
        if self.silent:
            self.silent -= 1
            return 0, 0, 0x00, -1, False
        value, first = self.emit()
        return 1, int(first), value, self.slot, first


class LineSource:
    def __init__(self, scenario):
        self.scenario = scenario
        self.slots = [SlotSource(scenario, slot, scenario.members[slot]) for slot in range(MEMBERS)]
        self.time = 0

    def step(self):
        """One bus byte: (spe, c1j1, data, slot or -1, first byte of a VC-3)."""
        frame_number, rest = divmod(self.time, FRAME_BYTES)
        row, column = divmod(rest, ROW_BYTES)
        self.time += 1
        if column < 36:
            slot = column % 12
            overhead = column // 12
            source = self.slots[slot]
            justification = self.scenario.justifications.get((frame_number, slot), 0)
            if row == 0 and column == 0:
                return 0, 1, 0x00, -1, False
            if row == 3 and overhead == 0:
                source.pointer_bytes(justification)
                return 0, 0, source.h1, -1, False
            if row == 3 and overhead == 1:
                return 0, 0, source.h2, -1, False
            if row == 3 and overhead == 2 and justification < 0:
                return source.opportunity()
            return 0, 0, 0x00, -1, False
        slot = (column - 36) % 12
        spe_column = (column - 36) // 12
        justification = self.scenario.justifications.get((frame_number, slot), 0)
        if row == 3 and spe_column == 0 and justification > 0:
            return 0, 0, 0x00, -1, False
        return self.slots[slot].opportunity()


# RECEIVE RULES
# Lock after frames 0 and 1 in sequence (MFI2 then known), loss after three frames in a
# row with an unexpected MFI1, at once on an unexpected MFI2 nibble in a frame with the
# expected MFI1, and at the C1 that ends the third whole bus frame without a J1 of the
# member. A mark at the J1 of every frame whose expected MFI1 is 0 starts a multiframe
# record; the record holds the payload bytes that follow it. A record ends at the next
# mark, at a loss, or where a reset or a disable cuts it.


class Record:
    def __init__(self, member, multiframe, start):
        self.member = member
        self.multiframe = multiframe
        self.count = 0
        self.first_bad = None
        self.shift = None          # line byte index minus stored index after first_bad
        self.shift_ok = True
        self.start = start
        self.ready = None
        self.bursts = []
        self.closed = False
        self.cut = False
        self.end = None

    def store(self, value, time, position):
        """position: the line's multiframe count and byte index of the byte, as one number."""
        if self.closed:
            return
        if self.count == START_BYTES - 1:
            self.ready = time
        if self.count % BURST_BYTES == BURST_BYTES - 1 and self.count < PAYLOAD_PER_MULTIFRAME:
            self.bursts.append(time)
        if self.count < PAYLOAD_PER_MULTIFRAME:
            if self.first_bad is None and value != payload(self.member, self.multiframe, self.count):
                self.first_bad = self.count
            if self.first_bad is not None and self.shift_ok:
                # after a new pointer the rest of the multiframe is the line's bytes at one
                # fixed distance from their stored place
                shift = position - self.multiframe * PAYLOAD_PER_MULTIFRAME - self.count
                if self.shift is None:
                    self.shift = shift
                index = self.count + self.shift
                if (shift != self.shift or not 0 <= index < PAYLOAD_PER_MULTIFRAME
                        or value != payload(self.member, self.multiframe, index)):
                    self.shift_ok = False
        self.count += 1

    def exact_up_to(self):
        limit = min(self.count, PAYLOAD_PER_MULTIFRAME)
        if self.first_bad is not None:
            limit = min(limit, self.first_bad)
        return limit


class SlotReceiver:
    def __init__(self, member):
        self.member = member
        self.enabled = False
        self.tracking = False
        self.index = 0
        self.locked = False
        self.expected_mfi1 = 0
        self.expected_mfi2 = 0
        self.bad = 0
        self.frames_without_j1 = 0
        self.previous = None
        self.sq_high = 0
        self.sq_received = None
        self.sq_mark = None
        self.record = None
        self.core_ready = True
        self.lock_history = [(0, False)]
        self.marks = []

    def set_lock(self, time, state):
        if self.locked != state:
            self.locked = state
            self.lock_history.append((time, state))

    def reset(self, time):
        self.tracking = False
        self.set_lock(time, False)
        self.previous = None
        self.sq_received = None


class Receiver:
    def __init__(self, scenario, source):
        self.scenario = scenario
        self.source = source
        self.slots = [SlotReceiver(member) for member in range(MEMBERS)]
        self.records = {member: [] for member in range(MEMBERS)}
        self.line_reset = False
        self.core_reset = False

    def close(self, member, cut, time):
        slot = self.slots[member]
        if slot.record is not None:
            slot.record.closed = True
            slot.record.cut = cut
            slot.record.end = time
            slot.record = None

    def cut(self, member, time):
        self.close(member, True, time)

    def event(self, time, kind, member=None, value=None):
        if kind == "enable":
            slot = self.slots[member]
            if value and not slot.enabled:
                slot.enabled = True
                slot.tracking = False
                slot.previous = None
            elif not value and slot.enabled:
                slot.enabled = False
                slot.reset(time)
                self.cut(member, time)
        elif kind == "line_reset":
            self.line_reset = value
            for member in range(MEMBERS):
                self.slots[member].reset(time)
                if value:
                    self.cut(member, time)
        elif kind == "core_reset":
            self.core_reset = value
            for member in range(MEMBERS):
                if value:
                    self.cut(member, time)
        elif kind == "chip_reset":
            self.line_reset = False
            self.core_reset = False
            for member in range(MEMBERS):
                slot = self.slots[member]
                slot.enabled = False
                slot.reset(time)
                self.cut(member, time)

    def frame_start(self, time):
        """C1: one more bus frame since each member's last J1."""
        if self.line_reset:
            return
        for slot in self.slots:
            if not slot.enabled or not slot.locked:
                continue
            slot.frames_without_j1 += 1
            if slot.frames_without_j1 > 3:
                self.loss(slot, time)

    def loss(self, slot, time):
        slot.set_lock(time, False)
        slot.bad = 0
        slot.previous = None
        self.cut(slot.member, time)

    def byte(self, time, slot_number, value, first):
        slot = self.slots[slot_number]
        if not slot.enabled or self.line_reset:
            return
        if first:
            slot.tracking = True
            slot.index = 0
            slot.frames_without_j1 = 0
            if slot.locked:
                slot.expected_mfi1 = (slot.expected_mfi1 + 1) & 0xF
                if slot.expected_mfi1 == 0:
                    slot.expected_mfi2 = (slot.expected_mfi2 + 1) & 0xFF
                    self.mark(slot, time)
        if not slot.tracking:
            return
        row, column = divmod(slot.index, VC3_COLUMNS)
        slot.index += 1
        if column == 0 and row == 5:
            self.h4(slot, time, value)
        elif column not in (0, 29, 58) and slot.record is not None:
            slot.record.store(value, time, self.source.slots[slot_number].position)

    def mark(self, slot, time):
        self.close(slot.member, False, time)
        slot.sq_mark = slot.sq_received
        if self.core_reset:
            return
        current = self.source.slots[slot.member].multiframe
        multiframe = current - ((current - slot.expected_mfi2) & 0xFF)
        record = Record(slot.member, multiframe, time)
        slot.record = record
        self.records[slot.member].append(record)
        slot.marks.append((time, multiframe, slot.sq_mark))

    def h4(self, slot, time, value):
        mfi1 = value & 0xF
        high = value >> 4
        if slot.locked:
            if mfi1 != slot.expected_mfi1:
                slot.bad += 1
                if slot.bad >= 3:
                    self.loss(slot, time)
                return
            slot.bad = 0
            if mfi1 == 0 and high != slot.expected_mfi2 >> 4:
                self.loss(slot, time)
            elif mfi1 == 1 and high != (slot.expected_mfi2 & 0xF):
                self.loss(slot, time)
            elif mfi1 == 14:
                slot.sq_high = high
            elif mfi1 == 15:
                slot.sq_received = (slot.sq_high << 4) | high
            return
        previous = slot.previous
        slot.previous = (mfi1, high)
        if previous is not None and previous[0] == 0 and mfi1 == 1:
            slot.expected_mfi1 = 1
            slot.expected_mfi2 = (previous[1] << 4) | high
            slot.bad = 0
            slot.set_lock(time, True)


# SCENARIOS
# A scenario gives the line (per slot: pointer, first label, SQ, and events) and the
# bench's actions in line-byte time. The bench executes the actions in order, each no
# earlier than its time; the model applies their effect ACTION_LATENCY bytes later and
# refuses a scenario in which that uncertainty would change the outcome.

OP_WRITE = 1
OP_EXPECT = 2
OP_POLL = 3
OP_CHIP_RESET = 4
OP_MAP = 5
OP_POH = 6
OP_RESYNC = 7
OP_RESTART = 8
OP_LOUT_ZERO = 9
OP_STRICT_READS = 10
OP_DELAY = 11
OP_CAPACITY = 12
OP_FIGURE = 13
OP_CHECKED = 14
OP_END = 15
OP_WRITE_CHECK = 16
OP_FILLER_SEEN = 17
OP_NO_WRITES = 18
OP_JUSTIFIED = 19
OP_RESUME_CHECK = 20
OP_RANGE = 21
OP_CLEAR_SWEEP = 22
FULL_RATE = -2                    # minimum of justifications at the full rate from the latest start
WINDOW_COUNT = -3                 # minimum of justifications: the fewest that output_fill gives at any lags

FIGURES = {"workload_start_ns": 1, "workload_end_ns": 2, "idle_start_ns": 3, "idle_end_ns": 4}

FILLER_ACCEPTED = 0x8000
# A short multiframe closed by its next mark with no loss: its stored bytes and the zero
# padding of its last burst are known (see ModelRun.tails).
SHORT = 0x4000
LIMIT_MASK = 0x3FFF

KIND_UNEQUIPPED = 0
KIND_MEMBER = 1
KIND_FREE = 2
KIND_JOIN = 3                     # pointer 0 until the slot's NDF, a member slot from then on

REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_MBIST_RESULT = 0x03
REG_ALARM = 0x04
REG_LOCK = 0x05
REG_RUNNING = 0x06
REG_REVISION = 0x07
REG_MEMBER_CFG = 0x10
REG_GROUP_CFG = 0x20
REG_GROUP_DELAY = 0x30
REG_MEMBER_SQ = 0x40

REVISION = 0x0003
ALARM_BITS = 0x07FF               # delay alarm 3:0, overflows and underflow 6:4, DELAY_WARN 10:7

# DELAY PASS
# The alignment monitor's status scan computes each group's delay once per pass of 48 core
# cycles (specification, Output pointer design). A read of ALARM captures at least 64 core
# cycles after the write before it, since a transaction at 12.5 MHz takes eight SPI bits
# to complete its address, so a bit that a group over the limit sets at every pass always
# reads 1 after a clearing write.
DELAY_PASS = 48
WARN_BURSTS = 18144               # 48 ms, 24 multiframes of 756 bursts
ALARM_BURSTS = 24192              # 64 ms
BURSTS_PER_MULTIFRAME = PAYLOAD_PER_MULTIFRAME // BURST_BYTES
DELAY_SETTLE = 400                # bus bytes from the line to a result in the registers, at most
DELAY_HOLD = 80                   # bus bytes over a limit that certainly hold a result: two passes
READ_SLACK = 600                  # bus bytes that a read may start after its time


def sweep_bytes(scenario, count, spacing):
    return int(count * spacing * CORE_PERIOD_PS / scenario.line_period_ps) + ACTION_SPACING


def frames(count):
    return int(round(count * FRAME_BYTES))


class Scenario:
    def __init__(self, name, line_period_ps=LINE_PERIOD_PS, end=0):
        self.name = name
        self.line_period_ps = line_period_ps
        self.members = [dict(pointer=40 * slot + 17, multiframe=200, frame=13, sq=slot) for slot in range(MEMBERS)]
        self.justifications = {}
        self.moves = {}
        self.h4_errors = {}
        self.jumps = {}
        self.sq_changes = {}
        self.silences = {}
        self.actions = []
        self.end = end
        self.lock_checks = []
        self.sq_checks = []
        self.alarm_checks = []
        self.delay_checks = []
        self.sweeps = []
        self.quiet = []
        self.golden = None
        self.output_check = False
        self.output_minimums = []
        self.write_windows = []
        self.justified_checks = []
        self.idle_bus = False

    # line set-up
    def member(self, slot, pointer, multiframe, frame, sq):
        self.members[slot] = dict(pointer=pointer, multiframe=multiframe, frame=frame, sq=sq)

    def delayed(self, slot, delay_frames, pointer, sq, base=200):
        """Frame 0 of multiframe base+1 at bus frame 2 + delay_frames (J1 in that frame)."""
        label = (base + 1) * 16 - 3 - delay_frames
        self.member(slot, pointer, label // 16, label % 16, sq)

    # bench actions
    def act(self, time, op, *args):
        words = list(args) + [0] * (6 - len(args))
        self.actions.append([op, int(time)] + words)

    def write(self, time, address, data, timed=True):
        self.act(time, OP_WRITE, address, data, 0 if timed else 1)

    def expect(self, time, address, mask, value):
        self.act(time, OP_EXPECT, address, mask, value)

    def poll(self, time, address, mask, value, timeout):
        self.act(time, OP_POLL, address, mask, value, timeout)

    def map_slot(self, time, slot, kind, member=0, group=0, sq=0, due=False):
        self.act(time, OP_MAP, slot, kind, member, group, sq, 1 if due else 0)

    def provision(self, time, groups, bases, check_map=True):
        """groups: {group: [members]}, bases: {group: base}. Returns the time after the writes."""
        if self.idle_bus:
            # all zero until the first member is enabled, then the frame structure from a C1
            self.act(time, OP_LOUT_ZERO, 2)
            self.idle_bus = False
        for group in sorted(groups):
            self.write(time, REG_GROUP_CFG + group, bases[group])
            time += ACTION_SPACING
        for group in sorted(groups):
            for member in groups[group]:
                self.write(time, REG_MEMBER_CFG + member, 1 | (group << 1))
                time += ACTION_SPACING
        if check_map:
            self.map_groups(time, groups, bases)
        return time

    def slot_owners(self, groups, bases):
        """{slot: (member, group)}: a member owns base plus SQ up to slot 11, and of two
        members on one slot the lower index wins."""
        used = {}
        for group in sorted(groups):
            for member in groups[group]:
                slot = bases[group] + self.members[member]["sq"]
                if slot < MEMBERS and (slot not in used or used[slot][0] > member):
                    used[slot] = (member, group)
        return used

    def map_groups(self, time, groups, bases):
        used = self.slot_owners(groups, bases)
        for slot in range(MEMBERS):
            if slot in used:
                member, group = used[slot]
                self.map_slot(time, slot, KIND_MEMBER, member, group, slot - bases[group])
            else:
                self.map_slot(time, slot, KIND_UNEQUIPPED)

    def start(self, ready_deadline=frames(1.2)):
        """Wait for SDRAM_READY and check the ID and the reset values."""
        self.act(0, OP_POH, 1)
        self.act(0, OP_LOUT_ZERO, 1)
        self.idle_bus = True
        self.act(0, OP_STRICT_READS, 1)
        self.act(0, OP_WRITE_CHECK, 1)
        self.expect(0, REG_ID, 0xFFFF, 0x7DDC)
        self.poll(0, REG_STATUS, 0x0001, 0x0001, ready_deadline)
        self.expect(0, REG_CONTROL, 0xFFFF, 0x0000)
        self.expect(0, REG_ALARM, 0xFFFF, 0x0000)
        self.expect(0, REG_LOCK, 0xFFFF, 0x0000)
        self.expect(0, REG_RUNNING, 0xFFFF, 0x0000)
        self.expect(0, REG_REVISION, 0xFFFF, REVISION)

    def expect_lock(self, time):
        self.lock_checks.append(len(self.actions))
        self.expect(time, REG_LOCK, 0x0FFF, 0)

    def expect_alarm(self, time, mask=ALARM_BITS):
        """ALARM under mask: the delay alarm and DELAY_WARN bits as the members' write
        positions give them (the model fills them in), bits 6:4 clear."""
        self.alarm_checks.append(len(self.actions))
        self.expect(time, REG_ALARM, mask, 0)

    def expect_delay(self, time, group):
        """GROUP_DELAY[group] within the distances that the write positions take near the read."""
        self.delay_checks.append((len(self.actions), group))
        self.act(time, OP_RANGE, REG_GROUP_DELAY + group, 0xFFFF, 0, 0)

    def clear_sweep(self, time, data, count=48, spacing=DELAY_PASS * 9 + 1, mask=ALARM_BITS):
        """count clearing writes of data to ALARM, each followed by a read of ALARM under mask
        (the model fills in the value). Write n starts n * spacing core cycles after the first
        at the same phase of clk, so that with a spacing of one more than a multiple of the
        delay pass the writes meet every cycle of the pass. Returns the time after it."""
        self.sweeps.append(len(self.actions))
        self.act(time, OP_CLEAR_SWEEP, REG_ALARM, data, count, spacing, mask, 0)
        return time + sweep_bytes(self, count, spacing)

    def expect_sq(self, time, member):
        self.sq_checks.append(len(self.actions))
        self.expect(time, REG_MEMBER_SQ + member, 0x000F, 0)

    def checked(self, time, slot, member, members, after=0, floor=500):
        """The output slot must by then carry every exactly predicted payload byte of its
        member that the latest group start allows (the model fills in the count, at least
        floor). members: the group's members that own output slots; after: the group
        (re)starts at the first multiframe that they all store after this time."""
        self.output_minimums.append((len(self.actions), member, members, after, floor, False))
        self.act(time, OP_CHECKED, slot, 0)

    def checked_until(self, time, slot, member, members, until, floor=500):
        """The slot must by then carry the member's exactly predicted bytes that the latest
        group start allows up to until, counting the exact part of a multiframe that a loss
        cuts (the member is in lock up to until)."""
        self.output_minimums.append((len(self.actions), member, members, 0, floor, False, until))
        self.act(time, OP_CHECKED, slot, 0)

    def checked_after_join(self, time, slot, member, members, join, floor=500, before=None):
        """As checked, for a slot that member takes at join while its group runs: by then the
        slot must carry the group's payload from join on, less two frames and two bursts (the
        slot's change at the group's frame boundary, the member's first J1 and the checker's
        search for the group's position). With before (the slot's old owner), the slot must
        also carry the bytes of the old owner that checked_until would count up to join."""
        self.output_minimums.append((len(self.actions), member, members, 0, floor, False, None, (join, before)))
        self.act(time, OP_CHECKED, slot, 0)

    def no_writes(self, start, end, member):
        """No SDRAM write of the member from start to end: it lost lock before start and has
        no mark before end (the model refuses the window otherwise)."""
        self.write_windows.append((start, end, member))
        self.act(start, OP_NO_WRITES, member, 1)
        self.act(end, OP_NO_WRITES, member, 0)

    def filler_seen(self, time, slot, member, members, after=0, floor=300):
        """The slot must by then carry the filler bytes that the latest group start allows
        where its member has no multiframe (at least floor)."""
        self.output_minimums.append((len(self.actions), member, members, after, floor, True))
        self.act(time, OP_FILLER_SEEN, slot, 0)

    def justified(self, time, slot, members, positive=(0, -1), negative=(0, -1)):
        """The output slot must by then have made (minimum, maximum) positive and negative
        justifications (maximum -1: any). A minimum of FULL_RATE is one in every fourth frame
        from four frames after the latest start of the group of members, less one. A minimum
        of WINDOW_COUNT is the fewest of that sign that output_fill finds at both ends of each
        lag, for a group whose members stay the same."""
        self.justified_checks.append((len(self.actions), members))
        self.act(time, OP_JUSTIFIED, slot, positive[0], negative[0], positive[1], negative[1])

    def finish(self, time, checked, alarm_mask=0x70, alarm_value=0):
        self.expect(time, REG_ALARM, alarm_mask, alarm_value)
        for item in checked:
            self.checked(time + 200, *item)
        self.act(time + 300, OP_END)
        self.end = time + 300


# MODEL RUN


class ModelRun:
    def __init__(self, scenario, golden=None):
        self.scenario = scenario
        self.source = LineSource(scenario)
        self.receiver = Receiver(scenario, self.source)
        self.events = []
        self.golden_bytes = []
        self.frame_zero_times = {member: [] for member in range(MEMBERS)}
        self.h4_times = {member: [] for member in range(MEMBERS)}
        self.build_events()
        self.run(golden)

    def build_events(self):
        control = 0
        for action in self.scenario.actions:
            op, time, address, data = action[0], action[1], action[2], action[3]
            effect = time + ACTION_LATENCY
            if op == OP_WRITE and REG_MEMBER_CFG <= address < REG_MEMBER_CFG + MEMBERS:
                self.events.append((effect, "enable", address - REG_MEMBER_CFG, data & 1, time))
            elif op == OP_WRITE and address == REG_CONTROL:
                if (data ^ control) & 1:
                    self.events.append((time if data & 1 else effect, "line_reset", None, data & 1, time))
                if (data ^ control) & 2:
                    self.events.append((time if data & 2 else effect, "core_reset", None, (data >> 1) & 1, time))
                control = data & 3
            elif op == OP_CHIP_RESET:
                self.events.append((time, "chip_reset", None, 1, time))
                control = 0
        self.events.sort(key=lambda item: item[0])

    def run(self, golden):
        end = self.scenario.end + frames(1)
        events = list(self.events)
        receiver = self.receiver
        source = self.source
        window = None
        if golden is not None:
            window = (golden[0], golden[0] + golden[1])
        for time in range(end):
            while events and events[0][0] <= time:
                event = events.pop(0)
                receiver.event(time, event[1], event[2], event[3])
            spe, c1j1, value, slot, first = source.step()
            if window and window[0] <= time < window[1]:
                self.golden_bytes.append((spe << 9) | (c1j1 << 8) | value)
            if c1j1 and not spe:
                receiver.frame_start(time)
            if slot >= 0:
                slot_source = source.slots[slot]
                if first and slot_source.frame == 0:
                    self.frame_zero_times[slot].append(time)
                receiver.byte(time, slot, value, first)

    def lock_at(self, member, time):
        state = False
        for change, value in self.receiver.slots[member].lock_history:
            if change <= time:
                state = value
        return state

    def lock_steady(self, member, time, before, after):
        states = {self.lock_at(member, time - before), self.lock_at(member, time + after)}
        for change, _ in self.receiver.slots[member].lock_history[1:]:
            if time - before < change < time + after:
                return False
        return len(states) == 1

    def sq_at(self, member, time):
        value = None
        for mark_time, _, sq in self.receiver.slots[member].marks:
            if mark_time <= time:
                value = sq
        return value

    def check_guards(self):
        """Refuse a scenario whose enables, disables or resets meet a frame 0 J1 of a member."""
        problems = []
        for effect, kind, member, value, time in self.events:
            if kind == "chip_reset":
                continue
            members = [member] if member is not None else range(MEMBERS)
            for slot in members:
                for zero in self.frame_zero_times[slot]:
                    if time - 200 <= zero <= effect + 200:
                        problems.append("%s of member %d at %d meets frame 0 J1 at %d" % (kind, slot, time, zero))
        return problems

    def expectations(self):
        """Per member and multiframe: bytes exactly predicted from burst 0 (12096 = all),
        with bit 15 set where filler is also accepted (a record cut by a loss, a disable or
        a reset), and bit 14 where the multiframe was closed short by its next mark. A
        multiframe with no record must read as filler."""
        result = {}
        for member in range(MEMBERS):
            for record in self.receiver.records[member]:
                limit = record.exact_up_to()
                if not record.closed and record.first_bad is None:
                    limit = PAYLOAD_PER_MULTIFRAME
                key = (member, record.multiframe)
                flag = FILLER_ACCEPTED if record.cut else 0
                if record.closed and not record.cut and record.count < PAYLOAD_PER_MULTIFRAME:
                    flag |= SHORT
                if key in result:
                    flag = (flag | result[key]) & FILLER_ACCEPTED
                    limit = min(limit, result[key] & LIMIT_MASK)
                result[key] = limit | flag
        return result

    def tails(self):
        """Per short multiframe (bit 14 above): the bytes stored, and the distance from a
        stored byte past the exact part to the line byte that it holds (-1 where there is
        no one distance). The packer pads the last burst with zeros after the stored bytes."""
        result = {}
        for member in range(MEMBERS):
            for record in self.receiver.records[member]:
                if record.closed and not record.cut and record.count < PAYLOAD_PER_MULTIFRAME:
                    shift = -1
                    if record.first_bad is None:
                        shift = 0
                    elif record.shift_ok:
                        shift = record.shift
                    result[(member, record.multiframe)] = (record.count, shift)
        return result

    def first_record(self, member, after):
        for record in self.receiver.records[member]:
            if record.start >= after:
                return record
        raise ValueError("%s: member %d stores no multiframe after %d" % (self.scenario.name, member, after))

    def stored(self, member, after, label):
        """The member's first record after a time whose MFI2 is label."""
        for record in self.receiver.records[member]:
            if record.start >= after and record.multiframe & 0xFF == label:
                return record
        return None

    def output_start(self, members, after):
        """Latest output start of a group and the MFI2 that it starts with: one frame after
        the eighth burst of the first multiframe that all members store after a time."""
        label = max(self.first_record(member, after).multiframe & 0xFF for member in members)
        ready = 0
        for member in members:
            record = self.stored(member, after, label)
            if record is None or record.ready is None:
                raise ValueError("%s: member %d never completes eight bursts of MFI2 %d"
                                 % (self.scenario.name, member, label))
            ready = max(ready, record.ready)
        return ready + START_MARGIN + FRAME_BYTES, label

    def output_minimum(self, time, member, members, after, filler=False, cut=False):
        """Exact bytes of the member that the output carries by time at the latest start:
        the group leaves one multiframe every 16 frames from its start, less its positive
        justifications, and a multiframe
        that may read as filler or has no record counts nothing (with cut, the exact part
        of a multiframe that a loss cuts counts too)."""
        start, label = self.output_start(members, after)
        record = self.stored(member, after, label)
        multiframe = record.multiframe if record is not None else self.first_record(member, after).multiframe
        expected = self.expectations()
        count = 0
        window = start
        while window < time:
            limit = expected.get((member, multiframe), FILLER_ACCEPTED)
            available = min(PAYLOAD_PER_MULTIFRAME, (time - window) * PAYLOAD_PER_FRAME // FRAME_BYTES)
            if filler:
                if (member, multiframe) not in expected:
                    count += available
            elif not limit & FILLER_ACCEPTED or (cut and (member, multiframe) in expected):
                count += min(available, limit & LIMIT_MASK)
            window += 16 * FRAME_BYTES
            multiframe += 1
        # each positive output justification, at most one every fourth frame, sends one
        # payload byte less than the count above
        positive = max(0, time - start) // (JUSTIFY_SPACING * FRAME_BYTES) + 1
        return count - BURST_BYTES - positive, start

    def loss_before(self, member, time):
        """Time of the member's last loss of lock before time, or None."""
        loss = None
        for change, state in self.receiver.slots[member].lock_history[1:]:
            if change <= time and not state:
                loss = change
        return loss

    # DELAY WARNING AND ALARM
    # A member counts in its group's delay from the mark that opens a record up to the loss,
    # disable or reset that cuts the record. Its write position is its MFI2 times 756 plus
    # the bursts of that multiframe stored so far, and MFI2 compares modulo 256 within half
    # its range. The delay of a group is the distance between its fastest and slowest
    # counted members (0 with one), and none without one.

    def membership(self):
        """Per member, [(time, group or None)] from the MEMBER_CFG writes and chip resets."""
        history = {member: [(0, None)] for member in range(MEMBERS)}
        for action in sorted(self.scenario.actions, key=lambda item: item[1]):
            op, time, address, data = action[:4]
            if op == OP_WRITE and REG_MEMBER_CFG <= address < REG_MEMBER_CFG + MEMBERS:
                group = (data >> 1) & 3 if data & 1 else None
                history[address - REG_MEMBER_CFG].append((time + ACTION_LATENCY, group))
            elif op == OP_CHIP_RESET:
                for member in range(MEMBERS):
                    history[member].append((time, None))
        return history

    def write_position(self, member, time):
        """Write position in bursts at time, or None where the member has no open record."""
        for record in reversed(self.receiver.records[member]):
            if record.start <= time:
                if record.end is not None and record.end <= time:
                    return None
                return record.multiframe * BURSTS_PER_MULTIFRAME + bisect.bisect_right(record.bursts, time)
        return None

    def delay_segments(self, group, start, end):
        """[(from, to, delay or None)] of a group over bus bytes start to end."""
        history = self.membership()
        times = {start}
        for member in range(MEMBERS):
            changes = [time for time, value in history[member] if start < time < end]
            if not changes and all(value != group for _, value in history[member]):
                continue
            times.update(changes)
            for record in self.receiver.records[member]:
                for time in [record.start, record.end] + record.bursts:
                    if time is not None and start < time < end:
                        times.add(time)
        times = sorted(times)
        segments = []
        for number, time in enumerate(times):
            positions = []
            for member in range(MEMBERS):
                member_group = None
                for change, value in history[member]:
                    if change <= time:
                        member_group = value
                if member_group != group:
                    continue
                position = self.write_position(member, time)
                if position is not None:
                    positions.append(position)
            delay = None
            if positions:
                cycle = 256 * BURSTS_PER_MULTIFRAME
                offsets = [(position - positions[0] + cycle // 2) % cycle - cycle // 2 for position in positions]
                delay = max(offsets) - min(offsets)
            following = times[number + 1] if number + 1 < len(times) else end
            if segments and segments[-1][2] == delay:
                segments[-1] = (segments[-1][0], following, delay)
            else:
                segments.append((time, following, delay))
        return segments

    def over_limit(self, group, limit, start, end):
        """Stretches of bus bytes in which a group's delay is above limit."""
        stretches = []
        for first, last, delay in self.delay_segments(group, start, end):
            if delay is None or delay <= limit:
                continue
            if stretches and stretches[-1][1] == first:
                stretches[-1] = (stretches[-1][0], last)
            else:
                stretches.append((first, last))
        return stretches

    def alarm_clears(self, bit):
        """Clearing events of an ALARM bit as (earliest, latest) effect in bus bytes and the
        delay in flight that it leaves: a chip reset drops every result on its way."""
        clears = [(0, 0, 0)]
        for action in self.scenario.actions:
            op, time = action[0], action[1]
            if op == OP_WRITE and action[2] == REG_ALARM and action[3] >> bit & 1:
                clears.append((time, time + ACTION_LATENCY, DELAY_SETTLE))
            elif op == OP_CLEAR_SWEEP and action[3] >> bit & 1:
                clears.append((time, time + sweep_bytes(self.scenario, action[4], action[5]), DELAY_SETTLE))
            elif op == OP_CHIP_RESET:
                clears.append((time, time, 0))
        return clears

    def alarm_bit(self, bit, time, late=None):
        """ALARM bit (3:0 the delay alarm, 10:7 DELAY_WARN) read at time; refuses a read
        whose value the uncertain delays and latencies leave open."""
        if not (bit < 4 or 7 <= bit < 11):
            return 0
        group, limit = (bit, ALARM_BURSTS) if bit < 4 else (bit - 7, WARN_BURSTS)
        late = time + READ_SLACK if late is None else late
        clears = [clear for clear in self.alarm_clears(bit) if clear[0] <= time]
        earliest, latest, flight = max(clears)
        over = self.over_limit(group, limit, max(0, earliest - DELAY_SETTLE - 1), late)
        # over the limit long enough inside the window at either end of the settling time
        for first, last in over:
            if (min(last, time) - max(first, latest) >= DELAY_HOLD
                    and min(last + DELAY_SETTLE, time) - max(first + DELAY_SETTLE, latest) >= DELAY_HOLD):
                return 1
        if all(last + flight <= earliest or first >= late for first, last in over):
            return 0
        raise ValueError("%s: ALARM bit %d read at %d is not decided by the line (group %d over %d bursts at %s)"
                         % (self.scenario.name, bit, time, group, limit, over[:3]))

    def alarm_value(self, mask, time, late=None):
        value = 0
        for bit in range(16):
            if mask >> bit & 1:
                value |= self.alarm_bit(bit, time, late) << bit
        return value

    def delay_range(self, group, time):
        segments = self.delay_segments(group, max(0, time - DELAY_SETTLE - 100), time + READ_SLACK)
        delays = [delay for first, last, delay in segments if last > time - DELAY_SETTLE - 100]
        if not delays or None in delays:
            raise ValueError("%s: group %d has no delay near %d" % (self.scenario.name, group, time))
        return min(min(delays), 0xFFFF), min(max(delays), 0xFFFF)

    def resolve_alarms(self):
        for index in self.scenario.alarm_checks:
            action = self.scenario.actions[index]
            action[4] = self.alarm_value(action[3], action[1])
        for index, group in self.scenario.delay_checks:
            action = self.scenario.actions[index]
            action[4], action[5] = self.delay_range(group, action[1])
        for index in self.scenario.sweeps:
            action = self.scenario.actions[index]
            time, data, count, spacing, mask = action[1], action[3], action[4], action[5], action[6]
            end = time + sweep_bytes(self.scenario, count, spacing)
            value = 0
            for bit in range(16):
                if not mask >> bit & 1:
                    continue
                if data >> bit & 1:
                    # cleared at every write: set again before each read only by a delay over
                    # the limit all through the sweep
                    outcome = self.sweep_bit(bit, time, end)
                else:
                    outcome = self.alarm_bit(bit, time, end + READ_SLACK)
                    if self.alarm_bit(bit, end) != outcome:
                        raise ValueError("%s: ALARM bit %d changes during the sweep at %d" % (self.scenario.name, bit, time))
                value |= outcome << bit
            action[7] = value

    def sweep_bit(self, bit, start, end):
        if not (bit < 4 or 7 <= bit < 11):
            return 0
        group, limit = (bit, ALARM_BURSTS) if bit < 4 else (bit - 7, WARN_BURSTS)
        over = self.over_limit(group, limit, max(0, start - DELAY_SETTLE - 1), end + READ_SLACK)
        if any(first + DELAY_SETTLE <= start and last >= end + READ_SLACK for first, last in over):
            return 1
        if all(last + DELAY_SETTLE <= start or first >= end + READ_SLACK for first, last in over):
            return 0
        raise ValueError("%s: ALARM bit %d is not decided all through the sweep at %d" % (self.scenario.name, bit, start))

    def resolve(self):
        self.resolve_alarms()
        for entry in self.scenario.output_minimums:
            index, member, members, after, floor, filler = entry[:6]
            until = entry[6] if len(entry) > 6 else None
            join = entry[7] if len(entry) > 7 else None
            action = self.scenario.actions[index]
            if join is not None:
                join, before = join
                if join > action[1] or not self.lock_at(member, join):
                    raise ValueError("%s: member %d is not in lock at its join %d" % (self.scenario.name, member, join))
                positive = (action[1] - join) // (JUSTIFY_SPACING * FRAME_BYTES) + 1
                count = (action[1] - join) * PAYLOAD_PER_FRAME // FRAME_BYTES - BURST_BYTES - positive
                count -= 2 * PAYLOAD_PER_FRAME + 2 * BURST_BYTES
                if before is not None:
                    carried, start = self.output_minimum(join, before, members, after, filler, cut=True)
                    count += carried
                else:
                    start = join
            elif until is not None:
                if until > action[1] or not self.lock_at(member, until):
                    raise ValueError("%s: member %d is not in lock up to %d" % (self.scenario.name, member, until))
                count, start = self.output_minimum(until, member, members, after, filler, cut=True)
            else:
                count, start = self.output_minimum(action[1], member, members, after, filler)
            if count < floor:
                raise ValueError("%s: slot %d can carry only %d checked or filler bytes by %.2f frames (latest start %.2f)"
                                 % (self.scenario.name, action[2], count, action[1] / FRAME_BYTES, start / FRAME_BYTES))
            action[3] = count
        for index in self.scenario.lock_checks:
            time = self.scenario.actions[index][1]
            value = 0
            for member in range(MEMBERS):
                if not self.lock_steady(member, time, 400, 1200):
                    raise ValueError("%s: lock of member %d changes near the read at %d" % (self.scenario.name, member, time))
                if self.lock_at(member, time + 400):
                    value |= 1 << member
            self.scenario.actions[index][4] = value
        for start, end, member in self.scenario.write_windows:
            # the packer closes the open burst at the loss, so the window opens a while later
            loss = self.loss_before(member, start)
            if loss is None or start - loss < FRAME_BYTES // 4:
                raise ValueError("%s: member %d has no loss of lock well before %d" % (self.scenario.name, member, start))
            for mark_time, _, _ in self.receiver.slots[member].marks:
                if loss < mark_time < end + 400:
                    raise ValueError("%s: member %d marks at %d, inside its write window" % (self.scenario.name, member, mark_time))
        for index, members in self.scenario.justified_checks:
            action = self.scenario.actions[index]
            start, _ = self.output_start(members, 0)
            first = (start - 3 * ROW_BYTES) // FRAME_BYTES + 1 + JUSTIFY_SPACING
            last = (action[1] - 3 * ROW_BYTES) // FRAME_BYTES
            for position in (3, 4):
                if action[position] == FULL_RATE:
                    action[position] = max(0, (last - first) // JUSTIFY_SPACING)
                if action[position] == WINDOW_COUNT:
                    sign = 1 if position == 3 else -1
                    counts = []
                    for fill_lag in FILL_LAG:
                        for start_lag in START_LAG:
                            _, _, events = output_fill(self, members, last + 1, fill_lag, start_lag)
                            counts.append(sum(1 for _, event_sign, _ in events if event_sign == sign))
                    action[position] = min(counts)
        for index in self.scenario.sq_checks:
            action = self.scenario.actions[index]
            member = action[2] - REG_MEMBER_SQ
            sq = self.sq_at(member, action[1])
            if sq is None:
                raise ValueError("%s: member %d has no mark before %d" % (self.scenario.name, member, action[1]))
            action[4] = sq & 0xF


# OUTPUT FILL
# The fill of a group follows from the line: its slowest locked member's bursts, counted
# from the moment their writes are queued, less the bursts that the output has finished.
# The lags below are not fixed by the specification, so every estimate is made at both
# ends of each, and a scenario takes the earliest and latest outcome as its window.

FILL_LAG = (16, 170)              # bus bytes from a burst's last line byte to its write queued and scanned
START_LAG = (60, 420)             # bus bytes from the eighth burst's last line byte to its slot complete
LOW_THRESHOLD = 7
HIGH_THRESHOLD = 64


def payload_in(vc3_bytes):
    """Payload bytes among the first VC-3 bytes from a J1."""
    whole, rest = divmod(vc3_bytes, VC3_BYTES)
    count = whole * PAYLOAD_PER_FRAME
    for index in range(rest):
        if index % VC3_COLUMNS not in (0, 29, 58):
            count += 1
    return count


def output_fill(run, members, frames_count, fill_lag, start_lag, after=0):
    """Start frame, fill at the start, and justifications [(bus frame, sign, fill)] of the
    group of members at one pair of lags, with the fill and decision rules of the
    specification."""
    label = max(run.first_record(member, after).multiframe & 0xFF for member in members)
    records = {}
    first = None
    ready = 0
    for member in members:
        record = run.stored(member, after, label)
        first = record.multiframe if first is None else first
        ready = max(ready, record.bursts[START_BYTES // BURST_BYTES - 1])
        records[member] = [item for item in run.receiver.records[member] if item.start >= record.start]
    start = 0
    while start * FRAME_BYTES + 3 * ROW_BYTES < ready + start_lag:
        start += 1

    def written(member, time):
        count = None
        for record in records[member]:
            if record.start > time:
                break
            done = sum(1 for moment in record.bursts if moment <= time)
            count = (record.multiframe - first) * (PAYLOAD_PER_MULTIFRAME // BURST_BYTES) + done
        return count

    events = []
    opening = None
    sent = 0
    last_change = start
    for frame_number in range(start, frames_count):
        time = frame_number * FRAME_BYTES + 3 * ROW_BYTES
        positions = [written(member, time - fill_lag) for member in members
                     if run.lock_at(member, time - fill_lag)]
        positions = [position for position in positions if position is not None]
        if not positions:
            continue
        fill = min(127, max(0, min(positions) - payload_in(sent) // BURST_BYTES))
        opening = fill if opening is None else opening
        sign = 1 if fill <= LOW_THRESHOLD else -1 if fill >= HIGH_THRESHOLD else 0
        if sign and frame_number - last_change >= JUSTIFY_SPACING:
            events.append((frame_number, sign, fill))
            last_change = frame_number
        else:
            sign = 0
        sent += VC3_BYTES - sign
    return start, opening, events


def justification_windows(run, members, frames_count, after=0, count=3):
    """A group's start frame, its fill at the start, the frames of its first justifications
    [(earliest, latest, signs)] and its count of justifications by frames_count, each as
    the range over the ends of both lags."""
    outcomes = [output_fill(run, members, frames_count, fill_lag, start_lag, after)
                for fill_lag in FILL_LAG for start_lag in START_LAG]
    starts = [start for start, _, _ in outcomes]
    fills = [fill for _, fill, _ in outcomes if fill is not None]
    windows = []
    for number in range(count):
        found = [events[number] for _, _, events in outcomes if len(events) > number]
        if len(found) < len(outcomes):
            windows.append(None)
            continue
        windows.append((min(item[0] for item in found), max(item[0] for item in found),
                        sorted(set(item[1] for item in found))))
    totals = [len(events) for _, _, events in outcomes]
    return (min(starts), max(starts)), (min(fills), max(fills)), windows, (min(totals), max(totals))


def print_windows(name):
    """Justification windows of every group of a scenario, from its member enables."""
    scenario = [builder() for builder in SCENARIOS if builder.__name__ == "scenario_" + name][0]
    groups = {}
    for action in scenario.actions:
        if action[0] == OP_WRITE and REG_MEMBER_CFG <= action[2] < REG_MEMBER_CFG + MEMBERS and action[3] & 1:
            groups.setdefault(action[3] >> 1, []).append(action[2] - REG_MEMBER_CFG)
    run = ModelRun(scenario)
    last = scenario.end // FRAME_BYTES
    for group, members in sorted(groups.items()):
        members = sorted(set(members))
        starts, fills, windows, totals = justification_windows(run, members, last)
        print("%s group %d (members %s): start in bus frame %d to %d at a fill of %d to %d, %d to %d "
              "justifications by frame %d" % (name, group, members, starts[0], starts[1], fills[0], fills[1],
                                               totals[0], totals[1], last))
        for number, window in enumerate(windows):
            if window is not None:
                print("  justification %d: bus frames %d to %d, sign %s"
                      % (number + 1, window[0], window[1], "/".join("+" if sign > 0 else "-" for sign in window[2])))
    return 0


# SCENARIO DEFINITIONS
# delayed(slot, d, ...) puts frame 0 of multiframe 201 at bus frame 2 + d, so that a
# member enabled in bus frame 1 locks in frame 1 of 201 and marks 202 at bus frame
# 18 + d. A group reads at its slowest member, so it starts in bus frame 18 + max(d).
# Each run lasts as long as its check needs: a relock costs two multiframes (4 ms).

WORKLOAD_GROUPS = {0: [0, 1, 2, 3, 4, 5], 1: [6, 7, 8], 2: [9, 10], 3: [11]}
WORKLOAD_BASES = {0: 0, 1: 6, 2: 9, 3: 11}
WORKLOAD_SQ = {0: 3, 1: 0, 2: 5, 3: 1, 4: 4, 5: 2, 6: 2, 7: 0, 8: 1, 9: 1, 10: 0, 11: 0}
WORKLOAD_DELAY = {0: 0, 1: 1, 2: 0, 3: 1, 4: 0, 5: 0, 6: 0, 7: 1, 8: 1, 9: 1, 10: 0, 11: 0}
WORKLOAD_POINTER = {0: 0, 1: 88, 2: 300, 3: 521, 4: 150, 5: 45, 6: 400, 7: 9, 8: 260, 9: 333, 10: 77, 11: 499}

PROVISION_TIME = frames(1.0)
# The output generator starts its frame when the first enable reaches the line side, about
# 150 bus bytes after the start of the SPI write (measured on the RTL; the specification
# leaves the output frame's phase free).
ENABLE_TO_FRAME = 153


def provision_in_phase(scenario, groups, bases):
    """Provision so that the output frame keeps the input frame's phase, as output_fill
    assumes: the first MEMBER_CFG write follows one GROUP_CFG write per group."""
    return scenario.provision(PROVISION_TIME - ACTION_SPACING * len(groups) - ENABLE_TO_FRAME, groups, bases)


def slot_checks(scenario, groups, bases, after=0, floor=500, slots=None):
    """Output checks of every member slot: (slot, member, members of its group, after, floor)."""
    checks = []
    owners = scenario.slot_owners(groups, bases)
    for group in sorted(groups):
        for member in groups[group]:
            slot = bases[group] + scenario.members[member]["sq"]
            if owners.get(slot, (None,))[0] != member:
                continue
            if slots is None or slot in slots:
                checks.append((slot, member, groups[group], after, floor))
    return checks


def label_at(scenario, slot, bus_frame):
    """Label (multiframe, frame) of the VC-3 whose J1 is in bus_frame, for a slot with no events."""
    member = scenario.members[slot]
    count = member["multiframe"] * 16 + member["frame"] + bus_frame + (1 if member["pointer"] < 522 else 0)
    return count // 16, count % 16


def realign(scenario, slots, bus_frame):
    """Jump each slot's MFI so that frame 0 of the next multiframe has its J1 in bus_frame."""
    for slot in slots:
        multiframe, frame = label_at(scenario, slot, bus_frame - 1)
        scenario.jumps[(slot, multiframe, frame)] = (multiframe + 1, 0)


def idle_slots(scenario, first):
    for slot in range(first, MEMBERS):
        scenario.delayed(slot, 0, 23 * slot + 7, 0)


def scenario_workload():
    scenario = Scenario("workload")
    for slot in range(MEMBERS):
        scenario.delayed(slot, WORKLOAD_DELAY[slot], WORKLOAD_POINTER[slot], WORKLOAD_SQ[slot])
    scenario.start()
    time = scenario.provision(PROVISION_TIME, WORKLOAD_GROUPS, WORKLOAD_BASES)
    scenario.expect(time, REG_STATUS, 0x0002, 0x0002)
    scenario.expect_lock(frames(10.5))
    scenario.poll(frames(19.2), REG_RUNNING, 0xF, 0xF, frames(1.5))
    for member in (0, 2, 6, 9, 11):
        scenario.expect_sq(frames(21) + member * ACTION_SPACING, member)
    scenario.expect_lock(frames(21.4))
    # POWER WINDOW
    # The output starts the groups near bus frame 20.5, and until then the reads stop at full
    # slices. The window opens a frame later, where both directions run at the full rate, and
    # closes as soon as the pair count over eight refresh intervals ends (the three actions
    # run in order). The count starts at the first refresh in the window, under a microsecond
    # after it opens on the present RTL.
    scenario.act(frames(21.54), OP_FIGURE, FIGURES["workload_start_ns"])
    scenario.act(frames(21.54), OP_CAPACITY, 0)
    scenario.act(frames(21.54), OP_FIGURE, FIGURES["workload_end_ns"])
    scenario.finish(frames(22.8), slot_checks(scenario, WORKLOAD_GROUPS, WORKLOAD_BASES, floor=1000), 0x7F, 0x00)
    scenario.golden = (frames(2), frames(2))
    scenario.output_check = True
    return scenario


def scenario_capacity():
    period = int(round(LINE_PERIOD_PS / 1.15))
    scenario = Scenario("capacity", period)
    for slot in range(MEMBERS):
        scenario.delayed(slot, 0, 120, slot)
    groups = {0: list(range(MEMBERS))}
    bases = {0: 0}
    scenario.act(0, OP_POH, 0)
    scenario.start(frames(1.3))
    scenario.act(0, OP_STRICT_READS, 0)
    scenario.act(0, OP_POH, 0)
    for slot in range(MEMBERS):
        scenario.map_slot(0, slot, KIND_FREE)
    scenario.provision(frames(1.05), groups, bases, check_map=False)
    scenario.poll(frames(18.2), REG_RUNNING, 0x1, 0x1, frames(2))
    scenario.act(frames(19.2), OP_CAPACITY, 1)
    scenario.act(frames(21.2), OP_END)
    scenario.end = frames(21.2)
    return scenario


def scenario_delay():
    scenario = Scenario("delay")
    # group 0: 0 to 4 frames apart, data checked
    for member, (delay, pointer) in enumerate([(0, 30), (1, 400), (2, 190), (4, 105)]):
        scenario.delayed(member, delay, pointer, member)
    # group 1: 31 multiframes apart, under the limit; group 2: 33 multiframes, over it
    scenario.delayed(4, 0, 260, 0)
    scenario.delayed(5, 0, 120, 1, base=200 - 31)
    scenario.delayed(6, 0, 75, 0)
    scenario.delayed(7, 0, 330, 1, base=200 - 33)
    # Group 3 holds a member without an output slot (design review E5). Member 9 has SQ
    # 0, whose slot member 8 owns, and trails member 8 by 300 bursts (six frames and 273
    # pointer steps), so that the group reads at member 9 from its mark in bus frame 27
    # while member 8 alone carries slot 8.
    scenario.delayed(8, 3, 222, 0)
    idle_slots(scenario, 9)
    scenario.delayed(9, 9, 495, 0)
    groups = {0: [0, 1, 2, 3], 1: [4, 5], 2: [6, 7], 3: [8, 9]}
    bases = {0: 0, 1: 4, 2: 6, 3: 8}
    scenario.start()
    time = scenario.provision(PROVISION_TIME, groups, bases)
    # groups 1 and 2 cannot be read within the run, and what their slots carry is not specified
    for slot in (4, 5, 6, 7):
        scenario.map_slot(time, slot, KIND_FREE)
    scenario.poll(frames(22.2), REG_RUNNING, 0x1, 0x1, frames(1.5))
    scenario.act(frames(23.0), OP_DELAY, 0, 0x00F, 12)
    scenario.act(frames(23.2), OP_DELAY, 1, 0x030, 12)
    scenario.act(frames(23.4), OP_DELAY, 2, 0x0C0, 12)
    # member 9 is in lock but counts from its first mark
    scenario.act(frames(23.6), OP_DELAY, 3, 0x100, 12)
    # DELAY_WARN of group 1 (23,436 bursts) alone, and of group 2 with its alarm
    scenario.expect_alarm(frames(23.7))
    scenario.expect(frames(23.8), REG_ALARM, 0x0F, 0x04)
    # group 3 waits for the multiframe that member 9 stores from bus frame 27
    scenario.expect(frames(23.85), REG_RUNNING, 0x0F, 0x01)
    # a clearing write to group 0's clear bit changes nothing; group 2 stays over the limit
    scenario.write(frames(23.9), REG_ALARM, 0x01)
    scenario.expect(frames(23.95), REG_ALARM, 0x0F, 0x04)
    scenario.expect_lock(frames(24.2))
    # Member 6 leaves group 2, whose two bits then stay set without a cause. Clearing writes
    # of them and of DELAY_WARN[1] follow at every cycle of the delay pass, so that one meets
    # a set of DELAY_WARN[1], which must read 1 after each while the other two read 0.
    scenario.write(frames(24.4), REG_MEMBER_CFG + 6, 0)
    # a write elsewhere with bits 10:7 set clears nothing
    scenario.write(frames(24.55), REG_GROUP_CFG + 2, 0x0780 | bases[2])
    scenario.expect_alarm(frames(24.65))
    scenario.clear_sweep(frames(24.7), 0x0304)
    scenario.poll(frames(27.5), REG_RUNNING, 0x8, 0x8, frames(1.0))
    scenario.act(frames(28.0), OP_DELAY, 3, 0x300, 12)
    scenario.expect(frames(30.0), REG_ALARM, 0x7B, 0x00)
    for item in slot_checks(scenario, {0: groups[0]}, bases):
        scenario.checked(frames(30.0) + 200, *item)
    # member 8 leaves later, so its multiframe is counted up to the check
    scenario.checked_until(frames(30.0) + 200, 8, 8, groups[3], until=frames(30.0) + 200)
    # Group 0 moves to base 9 while it runs, so that member 3 (SQ 3) loses its slot and
    # members 0 to 2 go on in slots 9 to 11 from the group's next frame boundary and J1.
    move = frames(30.1)
    scenario.write(move, REG_GROUP_CFG + 0, 9)
    for slot in (0, 1, 2, 3, 9, 10, 11):
        scenario.map_slot(move, slot, KIND_FREE)
    for slot in (0, 1, 2, 3):
        scenario.map_slot(move + frames(1.8), slot, KIND_UNEQUIPPED)
    for member in (0, 1, 2):
        scenario.map_slot(move + frames(1.8), 9 + member, KIND_MEMBER, member, 0, member)
    scenario.act(move + frames(1.8), OP_RESTART, 0x1, 0)
    scenario.act(move + frames(2.0), OP_RESTART, 0, 0)
    # Slot 8 carries member 8 alone for 100 bursts at least, with member 9 the group's
    # slowest member: none of member 9's bytes in it, and no justification after the start.
    scenario.checked_until(frames(31.6), 8, 8, groups[3], until=frames(31.6), floor=100 * BURST_BYTES)
    scenario.justified(frames(31.6), 8, groups[3], positive=(0, 0), negative=(0, 0))
    # Member 8 leaves, so that member 9 takes slot 8 while the group runs. The slot's change
    # takes effect at the group's frame boundary and member 9's VC-3 at its next J1, and
    # from there every byte must be member 9's. The checker finds the group's position
    # again on member 9's bytes, since it does not follow a group without a member slot.
    join = frames(31.7)
    scenario.write(join, REG_MEMBER_CFG + 8, 0)
    scenario.map_slot(join, 8, KIND_FREE)
    scenario.map_slot(join + frames(1.8), 8, KIND_MEMBER, 9, 3, 0)
    scenario.act(join + frames(1.8), OP_RESTART, 0x8, 0)
    scenario.act(join + frames(2.0), OP_RESTART, 0, 0)
    scenario.expect(frames(33.7), REG_RUNNING, 0x9, 0x9)
    end = frames(36.0)
    for member in (0, 1, 2):
        scenario.checked_after_join(end - 200, 9 + member, member, groups[0], move, floor=100 * BURST_BYTES)
    scenario.justified(end, 8, groups[3], positive=(0, 0), negative=(0, 0))
    scenario.checked_after_join(end + 200, 8, 9, groups[3], join, floor=100 * BURST_BYTES, before=8)
    scenario.finish(end, [], 0x7B, 0x00)
    return scenario


def scenario_delay64():
    scenario = Scenario("delay64")
    # Member 1 trails member 0 by 512 frames (32 multiframes, 24,192 bursts) and its pointer
    # is two lower, so its bytes reach the chip at least 23 bus bytes ahead of member 0's
    # bytes of the same index. The delay is then 24,192 bursts except for that moment in
    # every burst, where it is 24,191, and never above the limit.
    scenario.delayed(0, 0, 111, 0)
    scenario.delayed(1, 0, 109, 1, base=200 - 32)
    scenario.delayed(2, 200 % 16, 20, 2, base=200 - 200 // 16)
    idle_slots(scenario, 3)
    groups = {0: [0, 1, 2]}
    bases = {0: 3}
    scenario.start()
    scenario.provision(PROVISION_TIME, groups, bases)
    # the group waits for member 1 to store multiframe 202, in bus frame 530
    scenario.poll(frames(525), REG_RUNNING, 0x1, 0x1, frames(15))
    scenario.expect_delay(frames(542), 0)
    scenario.act(frames(542.3), OP_DELAY, 0, 0x007, 12)
    scenario.expect_alarm(frames(542.6))
    # Members 0 and 1 store their first burst at offset 0 in bus frame 18, so their writes
    # wrap the 32,768-burst region in bus frame 712 (member 2's in frame 720). The group's
    # reads of member 1, which start at its offset 24,192, wrap less than a frame later, and
    # member 0 then writes 8,576 bursts behind its own reads (the read guard) to the end.
    scenario.expect_delay(frames(716), 0)
    scenario.act(frames(716.3), OP_DELAY, 0, 0x007, 12)
    scenario.expect_alarm(frames(716.6))
    scenario.expect_lock(frames(718))
    scenario.expect(frames(718.2), REG_RUNNING, 0x1, 0x1)
    scenario.finish(frames(724), slot_checks(scenario, groups, bases, floor=140000), 0x7F, 0x00)
    return scenario


def scenario_pointer():
    scenario = Scenario("pointer")
    groups = {0: [0, 1, 2, 9], 1: [3]}
    bases = {0: 0, 1: 5}
    scenario.delayed(0, 0, 300, 0)
    scenario.delayed(1, 0, 90, 1)
    scenario.delayed(2, 0, 450, 2)
    # member 3 alone (group 1) has its eighth burst just after the H1 of bus frame 18, so that
    # its group starts a frame later near the top of the start level
    scenario.delayed(3, 0, 660, 0)
    idle_slots(scenario, 4)
    scenario.delayed(9, 0, 250, 3)
    # Group 2 runs slow and group 3 fast (input_drift). Member 6, the slowest of group 2,
    # has its eighth burst just after the H1 of bus frame 18, so that the group starts a frame
    # later near the top of the start level. Its line then sends no VC-3 byte for one frame
    # from its J1 in bus frame 23, which takes a frame of payload (47 bursts) off the group's
    # fill and leaves it at the low threshold: positive justifications follow from bus frame
    # 24, about one in every fourth frame, and the input drift holds the fill there to the end
    # of the run. The drift alone takes a group to the threshold in bench-justify, outside
    # signoff's runs. Group 3 starts at its member 11, four frames behind the others, in bus
    # frame 23. Member 11 is then disabled, which leaves it out of the slowest-member search:
    # the fill jumps past the high threshold, and negative justifications follow at the full
    # rate from bus frame 27 to the end of the run.
    slow = {4: (600, 0), 5: (630, 1), 6: (660, 2)}
    fast = {7: (740, 0), 8: (770, 1)}
    for member, (pointer, sq) in list(slow.items()) + list(fast.items()):
        scenario.delayed(member, 0, pointer, sq)
    scenario.silences[(6, 202, 5)] = 1
    scenario.delayed(11, 4, 700, 2)
    input_drift(scenario, slow, list(fast) + [11], POINTER_END)
    groups.update({2: sorted(slow), 3: sorted(fast) + [11]})
    bases.update({2: 6, 3: 9})
    # member 1: justifications of both signs all through, and a new pointer two rows
    # early in frame 12 of its first stored multiframe (bus frame 30)
    for frame_number, sign in ((4, 1), (8, 1), (12, -1), (16, -1), (20, 1), (24, -1), (28, 1), (30, -1), (33, 1)):
        scenario.justifications[(frame_number, 1)] = sign
    for frame_number, sign in ((6, -1), (14, 1), (22, 1), (29, -1)):
        scenario.justifications[(frame_number, 3)] = sign
    scenario.moves[(1, 202, 12)] = VC3_BYTES - 2 * VC3_COLUMNS
    # member 9: a new pointer two rows and one byte early in frame 11 (bus frame 29), so
    # that its short multiframe ends 7 bytes into a burst, inside a word
    scenario.moves[(9, 202, 11)] = VC3_BYTES - 2 * VC3_COLUMNS - 1
    # Member 10 joins group 1 with SQ 7, so that base 5 plus SQ lies past slot 11 and it
    # owns no output slot (design review E5). It leads member 3 by a third of a frame.
    scenario.delayed(10, 0, 150, 7)
    scenario.start()
    provision_in_phase(scenario, groups, bases)
    scenario.write(frames(1.6), REG_MEMBER_CFG + 10, 1 | (1 << 1))
    scenario.poll(frames(19.2), REG_RUNNING, 0xF, 0xF, frames(3.5))
    scenario.expect_lock(frames(33.5))
    scenario.expect(frames(33.7), REG_RUNNING, 0xF, 0xF)
    # member 1's short multiframe is exact up to the move (9,660 bytes), member 9's up to
    # 8,903 bytes, and their next multiframes must then be exact from byte 0
    checks = slot_checks(scenario, {0: groups[0], 1: groups[1]}, bases)
    checks[1] = (1, 1, groups[0], 0, 9660 + 300)
    checks[3] = (3, 9, groups[0], 0, 8903 + 300)
    scenario.expect(frames(36.75), REG_ALARM, 0x7F, 0x00)
    for item in checks:
        scenario.checked(frames(36.75) + 200, *item)
    # Member 11 leaves group 3 two frames after the group's start. The fill jumps by four
    # frames of payload (189 bursts), so the slowest member writes the next multiframe more
    # than four frames before the group reads it, and every multiframe has a frame in which
    # the group is due while its fill is taken from the next multiframe.
    scenario.write(frames(25.6), REG_MEMBER_CFG + 11, 0)
    scenario.map_slot(frames(25.6), 11, KIND_FREE)
    scenario.map_slot(frames(26.6), 11, KIND_UNEQUIPPED)
    # Member 11 comes back into group 3 while the group justifies in every fourth frame (27,
    # 31, ...). Its line repeats frame 0 of multiframe 203 from bus frame 38, so it stays out of
    # lock and its slot carries filler. Its slot joins at the H1 of bus frame 43, a frame in
    # which the group is due to justify, with NDF at the group's pointer: the join wins, and the
    # group justifies again four frames later.
    scenario.jumps[(11, 203, 0)] = (203, 0)
    scenario.write(frames(42.8), REG_MEMBER_CFG + 11, 1 | (3 << 1))
    scenario.map_slot(frames(42.8), 11, KIND_JOIN, 11, 3, 2, due=True)
    # the slow and fast groups to the end of the run
    end = frames(POINTER_END - 0.5)
    scenario.expect_lock(end - frames(1.0))
    scenario.expect(end - frames(0.9), REG_RUNNING, 0xF, 0xF)
    for member in slow:
        scenario.justified(end, bases[2] + slow[member][1], groups[2], positive=(WINDOW_COUNT, -1), negative=(0, 0))
    for member in fast:
        scenario.justified(end, bases[3] + fast[member][1], groups[3], positive=(0, 0), negative=(FULL_RATE, -1))
    scenario.justified(end, 11, groups[3], positive=(0, 0), negative=(4, -1))
    # Groups 0 and 1 drift by a few bytes at most, so their start levels (about 20 and 54
    # bursts) keep them inside the dead band: no justification at all. Group 1 has about 38
    # bursts in the SDRAM, so its slowest member writes the next multiframe before the group
    # reads it for more than a frame at every multiframe boundary, and a decision falls there.
    for group in (0, 1):
        for slot, member, members, _, _ in slot_checks(scenario, {group: groups[group]}, bases):
            scenario.justified(end, slot, members, positive=(0, 0), negative=(0, 0))
    checks = slot_checks(scenario, {2: groups[2], 3: groups[3]}, bases, floor=20000)
    scenario.expect(end, REG_ALARM, 0x7F, 0x00)
    for item in checks:
        if item[1] != 11:
            scenario.checked(end + 200, *item)
    # A line reset stops every group (its members lose lock). The reset comes just after the
    # H1 of bus frame 66, so that groups 2 and 3, at pointers other than 0, stop at the next
    # H1 with NDF while the generator sends filler after the reset. The bus comes back at the
    # generator's second C1, and every slot then resumes at pointer 0 without NDF. The run
    # ends after the H1s of two frames are judged that way while the frame is relearned.
    reset = frames(POINTER_END + 0.74)
    scenario.act(reset, OP_RESYNC, 1)
    scenario.act(reset, OP_RESTART, 0xF)
    scenario.act(reset, OP_POH, 0)
    scenario.act(reset, OP_RESUME_CHECK, 1)
    scenario.write(reset, REG_CONTROL, 0x1)
    scenario.act(reset + 400, OP_LOUT_ZERO, 1)
    scenario.act(reset + 1000, OP_LOUT_ZERO, 0)
    scenario.write(reset + 1000, REG_CONTROL, 0x0)
    scenario.act(frames(POINTER_END + 4.3), OP_END)
    scenario.end = frames(POINTER_END + 4.3)
    scenario.golden = (frames(29), frames(3))
    return scenario


# J1 of slot 8 in output frame 78 of the h4 run at pointer 0, the VC-3 of group 2 with
# output MFI1 15 (first output C1 at bus byte 20,633 on the present RTL)
STOP_J1 = 20633 + 78 * FRAME_BYTES + 3 * ROW_BYTES + 36 + 8


def scenario_h4():
    scenario = Scenario("h4")
    groups = {0: [0, 1, 2], 1: [3, 4], 2: [5, 6, 7, 8], 3: [9, 10, 11]}
    bases = {0: 0, 1: 3, 2: 5, 3: 9}
    # Groups 0 and 1 start together. In groups 2 and 3, members 7, 8 and 9 lead the slowest
    # member of their group by five frames, so that their groups never wait for them while
    # their J1 is away or after their loss.
    plan = [(0, 100, 0), (0, 80, 1), (0, 20, 2), (0, 260, 0), (0, 180, 1),
            (5, 10, 0), (5, 40, 1), (0, 60, 2), (0, 480, 3), (0, 20, 0), (5, 90, 1), (3, 330, 2)]
    for slot, (delay, pointer, sq) in enumerate(plan):
        scenario.delayed(slot, delay, pointer, sq)
    # member 0: two single wrong MFI1 values, lock kept
    scenario.h4_errors[(0, 202, 3)] = 0x09
    scenario.h4_errors[(0, 202, 7)] = 0x02
    # member 2: three wrong frames in a row, loss, relock in 203, filler for 203
    for frame in (2, 3, 4):
        scenario.h4_errors[(2, 202, frame)] = 0x05
    # member 4: an MFI2 low nibble that differs, loss at once, relock in 203
    scenario.h4_errors[(4, 202, 1)] = 0x71
    # member 7: no J1 in bus frames 25 to 27, loss at the C1 of frame 28, relock in 203,
    # next mark 204; member 8: no J1 in bus frames 25 and 26, lock kept
    scenario.silences[(7, 202, 7)] = 3
    scenario.silences[(8, 202, 7)] = 2
    # member 9: MFI2 high nibble 3 instead of 0xC with the expected MFI1 0, loss at once
    # (bus frame 18, row 8); member 11: a wrong nibble with an unexpected MFI1, lock kept
    scenario.h4_errors[(9, 202, 0)] = 0x30
    scenario.h4_errors[(11, 202, 5)] = 0x70
    scenario.h4_errors[(11, 202, 9)] = 0x51
    scenario.start()
    scenario.provision(PROVISION_TIME, groups, bases)
    scenario.expect_lock(frames(10.5))
    scenario.expect_lock(frames(19.3))
    # polled after the LOCK read, which must come at its time; groups 0 and 1 still have
    # until frame 20.7
    scenario.poll(frames(19.35), REG_RUNNING, 0x3, 0x3, frames(1.35))
    scenario.no_writes(frames(19.5), frames(49.8), 9)
    scenario.expect_lock(frames(23.5))
    scenario.poll(frames(24.3), REG_RUNNING, 0xF, 0xF, frames(1.5))
    # Member 9, out of lock since bus frame 18, leaves group 3 for group 2 and comes back,
    # each time disabled in one running group and enabled in the other (in group 2 it owns
    # no slot). It relocks in 203 and marks 204 in bus frame 50, five frames ahead of member
    # 10, so that slot 9 must carry filler for the rest of 203 and then its bursts of 204 in
    # step with the group (the filler and data checks of slot 9 below).
    scenario.write(frames(26.0), REG_MEMBER_CFG + 9, 0)
    scenario.write(frames(26.3), REG_MEMBER_CFG + 9, 1 | (2 << 1))
    scenario.write(frames(26.6), REG_MEMBER_CFG + 9, 0)
    scenario.write(frames(26.9), REG_MEMBER_CFG + 9, 1 | (3 << 1))
    # member 7 keeps lock through two whole frames and part of a third without J1
    scenario.expect_lock(frames(27.6))
    scenario.checked_until(frames(28.0), 7, 7, groups[2], until=frames(27.95))
    scenario.expect_lock(frames(28.3))
    scenario.no_writes(frames(28.5), frames(53.0), 7)
    scenario.expect_lock(frames(30.5))
    scenario.expect_lock(frames(36.2))
    scenario.expect(frames(36.35), REG_RUNNING, 0xF, 0xF)
    # members 2 and 4 lose lock in their first stored multiframe, which may then read as
    # filler, and have no multiframe 203
    scenario.filler_seen(frames(36.5), 2, 2, groups[0])
    scenario.filler_seen(frames(36.5), 4, 4, groups[1])
    scenario.expect(frames(36.6), REG_ALARM, 0x7F, 0x00)
    for item in slot_checks(scenario, groups, bases, slots=(0, 1, 3)):
        scenario.checked(frames(36.6) + 200, *item)
    scenario.expect_lock(frames(40.5))
    scenario.expect_sq(frames(54.0), 7)
    scenario.expect(frames(54.2), REG_RUNNING, 0xF, 0xF)
    scenario.filler_seen(frames(56.5), 7, 7, groups[2])
    scenario.filler_seen(frames(56.5), 9, 9, groups[3])
    # every member slot, members 2 and 4 with their multiframe 204 after the relock
    scenario.expect(frames(57.5), REG_ALARM, 0x7F, 0x00)
    for item in slot_checks(scenario, groups, bases):
        scenario.checked(frames(57.5) + 200, *item)
    # Member 10, the slowest of group 3, sends no J1 in bus frames 58 and 59 and keeps lock.
    # The group's reads wait for its writes for two frames (94.5 bursts), more than the 58
    # bursts of the highest start level, so the group underflows, and the egress underflow
    # bit of ALARM must be set with no other. The group's slots may carry zero bytes from
    # there on, and the checker relearns its position.
    multiframe, frame = label_at(scenario, 10, 58)
    scenario.silences[(10, multiframe, frame)] = 2
    scenario.act(frames(58.2), OP_RESTART, 0x8)
    scenario.expect_lock(frames(60.2))
    scenario.expect(frames(60.3), REG_ALARM, 0x7F, 0x40)
    # Group 2 stops in a VC-3 whose output MFI1 is 15. Members 5 to 7 leave first, so that
    # member 8 (SQ 3) is its only member, and member 8 is then disabled about 1,000 bus bytes
    # after the J1 of that VC-3 in slot 8. The disables cut multiframe 205, which no earlier
    # check counts. The slot keeps the group's pointer up to the next H1 of slot 0, so that
    # VC-3 is still a member VC-3, and its H4 must carry SQ 3.
    for member in (5, 6, 7):
        scenario.write(frames(79.0) + (member - 5) * ACTION_SPACING, REG_MEMBER_CFG + member, 0)
        scenario.map_slot(frames(79.0), member, KIND_FREE)
    for member in (5, 6, 7):
        scenario.map_slot(frames(80.3), member, KIND_UNEQUIPPED)
    scenario.act(frames(80.4), OP_RESTART, 0xC)
    scenario.write(STOP_J1 + 1000, REG_MEMBER_CFG + 8, 0)
    scenario.map_slot(frames(81.2), 8, KIND_FREE)
    scenario.expect(frames(81.3), REG_RUNNING, 0x4, 0x0)
    scenario.act(frames(81.6), OP_END)
    scenario.end = frames(81.6)
    # line source compared with the model from before the silences to member 7's next J1
    scenario.golden = (frames(25.2), frames(3.35))
    return scenario


# H1 of slot 0 in output frame 33 of the groups run (first output C1 at bus byte 20,372 on
# the present RTL)
SQ_MOVE = 20372 + 33 * FRAME_BYTES + 3 * ROW_BYTES


def scenario_groups():
    scenario = Scenario("groups")
    plan = {0: (0, 0), 1: (1, 1), 2: (1, 2), 3: (0, 3), 4: (2, 0), 5: (3, 1), 6: (17, 0), 7: (17, 1)}
    for member, (delay, sq) in plan.items():
        scenario.delayed(member, delay, 35 * member + 4, sq)
    idle_slots(scenario, 8)
    # Group 3 grows through both limits without an output slot (base 12): member 8 alone,
    # then member 9 with its mark in bus frame 19 at 21,121 bursts ahead (28 multiframes less
    # a frame), then member 10 in frame 20 at 25,610 (34 multiframes less two frames).
    scenario.delayed(8, 0, 150, 0)
    scenario.delayed(9, 1, 220, 1, base=228)
    scenario.delayed(10, 2, 290, 2, base=234)
    # Member 11 joins group 1 in bus frame 10 with SQ 0, whose slot member 4 owns, so it
    # owns no output slot (design review E5). Its line locks after the group has started,
    # in frame 21, and from its mark in frame 36 it leads member 4 by 18,919 bursts (25
    # multiframes and 19 bursts): DELAY_WARN of a running group, below the alarm.
    scenario.delayed(11, 2, 614, 0, base=225)
    first = {0: [0, 1, 2, 3], 1: [4, 5]}
    bases = {0: 0, 1: 6, 2: 10, 3: 12}
    scenario.start()
    provision_all(scenario, PROVISION_TIME, first, bases, {3: [8, 9, 10]}, {})
    scenario.write(frames(10.0), REG_MEMBER_CFG + 11, 1 | (1 << 1))
    scenario.expect_alarm(frames(18.6))
    scenario.expect_delay(frames(18.62), 3)
    # member 3 leaves group 0 and is enabled in group 1; its line repeats frame 0 of 202
    # from then on, so it stays out of lock and keeps the SQ of its last mark (3): it owns
    # slot 9 (base 6 + 3) and carries filler there
    scenario.jumps[(3, 202, 0)] = (202, 0)
    scenario.write(frames(18.7), REG_MEMBER_CFG + 3, 0)
    scenario.map_slot(frames(18.7), 3, KIND_FREE)
    scenario.write(frames(18.85), REG_MEMBER_CFG + 3, 1 | (1 << 1))
    scenario.map_slot(frames(18.85), 9, KIND_FREE)
    scenario.map_slot(frames(20.0), 9, KIND_MEMBER, 3, 1, 3)
    scenario.map_slot(frames(20.5), 3, KIND_UNEQUIPPED)
    # a third group starts while the others run
    scenario.write(frames(18.9), REG_GROUP_CFG + 2, bases[2])
    scenario.write(frames(18.9) + ACTION_SPACING, REG_MEMBER_CFG + 6, 1 | (2 << 1))
    scenario.write(frames(18.9) + 2 * ACTION_SPACING, REG_MEMBER_CFG + 7, 1 | (2 << 1))
    scenario.map_slot(frames(18.9), 10, KIND_MEMBER, 6, 2, 0)
    scenario.map_slot(frames(18.9), 11, KIND_MEMBER, 7, 2, 1)
    # group 3: DELAY_WARN alone, then with the alarm; both stay set when members 9 and 10
    # leave, until a clearing write
    scenario.expect_alarm(frames(19.8))
    scenario.expect_delay(frames(19.82), 3)
    scenario.expect_alarm(frames(20.85))
    scenario.expect_delay(frames(20.87), 3)
    scenario.write(frames(20.9), REG_MEMBER_CFG + 9, 0)
    scenario.write(frames(20.9) + ACTION_SPACING, REG_MEMBER_CFG + 10, 0)
    scenario.expect_alarm(frames(21.0))
    scenario.write(frames(21.05), REG_ALARM, 0x0408)
    scenario.expect_alarm(frames(21.12))
    scenario.poll(frames(21.2), REG_RUNNING, 0x3, 0x3, frames(1.5))
    # group 1 loses member 5: its slot goes unequipped
    scenario.write(frames(36.3), REG_MEMBER_CFG + 5, 0)
    scenario.map_slot(frames(36.3), 7, KIND_FREE)
    # The warning restarts nothing: group 1 keeps running and member 4's slot its data.
    # A clearing write of DELAY_WARN[1] while member 11 leads does not hold, and once it
    # has left the bit stays set until the next clearing write.
    scenario.expect_alarm(frames(36.95))
    scenario.write(frames(37.0), REG_ALARM, 0x0100)
    scenario.expect(frames(37.05), REG_RUNNING, 0x2, 0x2)
    scenario.expect_alarm(frames(37.1))
    scenario.write(frames(37.15), REG_MEMBER_CFG + 11, 0)
    scenario.expect_alarm(frames(37.22))
    scenario.write(frames(37.27), REG_ALARM, 0x0100)
    scenario.map_slot(frames(37.3), 7, KIND_UNEQUIPPED)
    scenario.expect_alarm(frames(37.4))
    scenario.expect_lock(frames(37.5))
    scenario.expect(frames(37.6), REG_RUNNING, 0x7, 0x7)
    scenario.expect_sq(frames(37.7), 3)
    # Member 1 sends SQ 3 in H4 of frames 14 and 15 of multiframe 202, so that its mark of
    # 203 in bus frame 35 carries SQ 3 and its slot moves from 1 to 3 while group 0 runs.
    # Slot 3 takes the group's pointer at the group's next H1 of slot 0 (SQ_MOVE), and from
    # its J1 every payload byte must be member 1's, in step with slots 0 and 2. The checker
    # may lose the group's position on the zero bytes before that J1, and judges every byte
    # again from the middle of the first VC-3 row.
    scenario.sq_changes[(1, 202)] = 3
    move = SQ_MOVE
    scenario.map_slot(move - 400, 1, KIND_FREE)
    scenario.map_slot(move - 400, 3, KIND_MEMBER, 1, 0, 3)
    scenario.act(move - 400, OP_RESTART, 0x1)
    scenario.act(move + 540, OP_RESTART, 0)
    scenario.expect_sq(frames(36.2), 1)
    scenario.map_slot(move + frames(1.2), 1, KIND_UNEQUIPPED)
    scenario.finish(frames(37.8), [(0, 0, [0, 1, 2, 3]), (6, 4, [4, 5])] + slot_checks(scenario, {2: [6, 7]}, bases), 0x7F, 0x00)
    scenario.checked_after_join(frames(37.8) + 250, 3, 1, [0, 1, 2], frames(35.4), floor=200)
    return scenario


def reset_line(scenario):
    groups = {0: [0, 1, 2], 1: [3, 4]}
    bases = {0: 0, 1: 4}
    for slot, (pointer, sq) in enumerate([(10, 0), (60, 1), (120, 2), (95, 0), (30, 1)]):
        scenario.delayed(slot, 0, pointer, sq)
    idle_slots(scenario, 5)
    return groups, bases


def reset_warnings(scenario, below=False):
    """Groups 2 and 3 without output slots (base 12), with their marks in row 3 of bus
    frame 18: members 6 and 8 lead members 5 and 7 by 28 multiframes less a few bytes
    (21,167 to 21,168 bursts). With below, member 8 leads member 7 by 24 multiframes less
    20 bytes instead (18,142 to 18,143 bursts)."""
    scenario.delayed(5, 0, 5, 0, base=200 - 28)
    scenario.delayed(6, 0, 15, 1)
    if below:
        scenario.delayed(7, 0, 25, 0, base=200 - 24)
        scenario.delayed(8, 0, 45, 1)
    else:
        scenario.delayed(7, 0, 25, 0, base=200 - 28)
        scenario.delayed(8, 0, 35, 1)
    return {2: [5, 6], 3: [7, 8]}, {2: 12, 3: 12}


def provision_all(scenario, time, groups, bases, more_groups, more_bases):
    every_group = dict(groups)
    every_group.update(more_groups)
    every_base = dict(bases)
    every_base.update(more_bases)
    return scenario.provision(time, every_group, every_base)


def scenario_line_reset():
    scenario = Scenario("line_reset")
    groups, bases = reset_line(scenario)
    warning_groups, warning_bases = reset_warnings(scenario)
    # the line's MFI restarts at frame 0 right after the reset, to relock without waiting
    realign(scenario, range(5), 20)
    scenario.start()
    provision_all(scenario, PROVISION_TIME, groups, bases, warning_groups, warning_bases)
    # DELAY_WARN[2] stays set once member 6 has left, and DELAY_WARN[3] keeps its cause
    scenario.write(frames(18.5), REG_MEMBER_CFG + 6, 0)
    scenario.expect_alarm(frames(18.8))
    scenario.poll(frames(18.95), REG_RUNNING, 0x3, 0x3, frames(1.0))
    reset = frames(19.2)
    scenario.act(reset, OP_RESYNC, 1)
    scenario.act(reset, OP_RESTART, 0xF)
    scenario.act(reset, OP_POH, 0)
    scenario.act(reset, OP_RESUME_CHECK, 1)
    scenario.write(reset, REG_CONTROL, 0x1)
    scenario.act(reset + 400, OP_LOUT_ZERO, 1)
    scenario.expect(reset + 450, REG_CONTROL, 0xFFFF, 0x0001)
    scenario.expect_alarm(reset + 600)
    scenario.expect(reset + 750, REG_MEMBER_CFG + 0, 0xFFFF, 0x0001)
    scenario.expect(reset + 900, REG_REVISION, 0xFFFF, REVISION)
    scenario.act(reset + 1050, OP_LOUT_ZERO, 0)
    scenario.write(reset + 1050, REG_CONTROL, 0x0)
    # the first transactions after the reset ends
    scenario.expect_alarm(reset + 1050)
    scenario.expect(reset + 1050, REG_REVISION, 0xFFFF, REVISION)
    scenario.expect(reset + 1050 + ACTION_SPACING, REG_ID, 0xFFFF, 0x7DDC)
    scenario.act(frames(21.0), OP_POH, 1)
    scenario.act(frames(21.0), OP_RESYNC, 0)
    scenario.act(frames(21.0), OP_RESUME_CHECK, 0)
    scenario.expect_lock(frames(22.6))
    scenario.act(frames(37.0), OP_RESTART, 0)
    scenario.expect_alarm(frames(38.5), 0x0780)
    scenario.finish(frames(38.6), slot_checks(scenario, groups, bases, after=reset, floor=400), 0x3F, 0x00)
    return scenario


def scenario_core_reset():
    scenario = Scenario("core_reset")
    groups, bases = reset_line(scenario)
    warning_groups, warning_bases = reset_warnings(scenario)
    # Member 10 joins group 0 with SQ 1, whose slot member 1 owns, so it owns no output
    # slot (design review E5). It is in lock through the reset and is the group's slowest
    # member, so that group 0 reads at it before and after the reset.
    scenario.delayed(10, 0, 200, 1)
    groups[0] = groups[0] + [10]
    scenario.start()
    provision_all(scenario, PROVISION_TIME, groups, bases, warning_groups, warning_bases)
    scenario.poll(frames(18.95), REG_RUNNING, 0x3, 0x3, frames(1.0))
    # Member 9 joins running group 1 late and never locks: its line repeats frame 0 of 203
    # from bus frame 34. Its SQ stays 0 from the chip reset, whose slot member 3 owns, so
    # it owns no output slot (design review E5).
    scenario.jumps[(9, 203, 0)] = (203, 0)
    scenario.write(frames(23.5), REG_MEMBER_CFG + 9, 1 | (1 << 1))
    # DELAY_WARN[2] stays set once member 6 has left, and DELAY_WARN[3] keeps its cause
    scenario.write(frames(25.0), REG_MEMBER_CFG + 6, 0)
    scenario.expect_alarm(frames(25.3))
    scenario.expect(frames(32.0), REG_MEMBER_SQ + 9, 0x000F, 0)
    # the multiframe in flight at the reset may read as filler, so up to the read
    for slot, member, members, _, _ in slot_checks(scenario, groups, bases):
        scenario.checked_until(frames(32.2), slot, member, members, until=frames(32.15))
    reset = frames(32.6)
    scenario.act(reset, OP_RESTART, 0xF, 0xF)
    scenario.act(reset, OP_POH, 0)
    scenario.write(reset, REG_CONTROL, 0x2)
    scenario.expect(reset + 450, REG_CONTROL, 0xFFFF, 0x0002)
    # both bits kept; DELAY_WARN[3] cleared in the reset stays clear, since no delay is
    # computed until members 7 and 8 mark again in bus frame 34
    scenario.expect_alarm(reset + 600)
    scenario.expect(reset + 600, REG_REVISION, 0xFFFF, REVISION)
    scenario.expect(reset + 750, REG_MEMBER_CFG + 4, 0xFFFF, 0x0001 | (1 << 1))
    scenario.write(reset + 920, REG_ALARM, 0x0400)
    scenario.expect(reset + 1050, REG_GROUP_CFG + 1, 0xFFFF, 4)
    scenario.expect_alarm(reset + 1200)
    scenario.write(reset + 1350, REG_CONTROL, 0x0)
    # the first transactions after the reset ends
    scenario.expect_alarm(reset + 1350)
    scenario.expect(reset + 1350, REG_REVISION, 0xFFFF, REVISION)
    scenario.expect(reset + 1350 + ACTION_SPACING, REG_ID, 0xFFFF, 0x7DDC)
    scenario.expect_alarm(frames(33.3))
    scenario.expect_lock(frames(33.5))
    scenario.act(frames(34.95), OP_POH, 1)
    scenario.act(frames(35.3), OP_RESTART, 0)
    scenario.expect_alarm(frames(36.4), 0x0780)
    scenario.finish(frames(36.5), slot_checks(scenario, groups, bases, after=reset + 1350, floor=400), 0x3F, 0x00)
    return scenario


def scenario_chip_reset():
    scenario = Scenario("chip_reset")
    groups, bases = reset_line(scenario)
    warning_groups, warning_bases = reset_warnings(scenario, below=True)
    realign(scenario, range(5), 21)
    # After the reset member 9 joins group 0 with SQ 0, whose slot member 0 owns, so it
    # owns no output slot (design review E5). It marks with the others and leads member 2.
    scenario.delayed(9, 0, 70, 0)
    realign(scenario, [9], 21)
    scenario.start()
    provision_all(scenario, PROVISION_TIME, groups, bases, warning_groups, warning_bases)
    # DELAY_WARN[2] with its cause at the reset; group 3 just below the limit
    scenario.expect_alarm(frames(18.8))
    scenario.expect_delay(frames(18.85), 3)
    scenario.poll(frames(18.95), REG_RUNNING, 0x3, 0x3, frames(1.0))
    reset = frames(19.2)
    scenario.act(reset, OP_RESYNC, 1)
    scenario.act(reset, OP_RESTART, 0xF)
    scenario.act(reset, OP_POH, 0)
    for slot in range(MEMBERS):
        scenario.map_slot(reset, slot, KIND_FREE)
    scenario.act(reset, OP_CHIP_RESET, 12, 0x7DDC, REVISION, 0x0000)
    # no member is enabled after the reset, so the output bus is all zero until provisioning
    scenario.act(reset + 250, OP_LOUT_ZERO, 1)
    scenario.idle_bus = True
    scenario.expect(reset + 300, REG_MEMBER_CFG + 0, 0xFFFF, 0x0000)
    scenario.expect(reset + 560, REG_LOCK, 0xFFFF, 0x0000)
    scenario.expect(reset + 820, REG_ALARM, 0xFFFF, 0x0000)
    scenario.poll(reset + 1100, REG_STATUS, 0x0001, 0x0001, frames(1.2))
    after_reset = {0: groups[0] + [9], 1: groups[1]}
    scenario.provision(frames(20.2), after_reset, bases)
    scenario.act(frames(22), OP_POH, 1)
    scenario.act(frames(22), OP_RESYNC, 0)
    scenario.expect_lock(frames(23.6))
    scenario.act(frames(38.1), OP_RESTART, 0)
    scenario.expect_alarm(frames(39.4))
    scenario.finish(frames(39.5), slot_checks(scenario, after_reset, bases, after=reset, floor=400), 0x7F, 0x00)
    return scenario


def scenario_idle():
    scenario = Scenario("idle")
    # member 4's J1 leads the others' by 45 pointer steps (about 560 bus bytes), so that it
    # stores its first bursts alone and its write requests follow one another
    pointers = [9 * slot + 1 for slot in range(MEMBERS)]
    pointers[0:5] = [55, 64, 73, 82, 1]
    for slot in range(MEMBERS):
        scenario.delayed(slot, 3, pointers[slot], slot % 4)
    groups = {0: [0, 1, 2, 3], 1: [4, 5, 6, 7], 2: [8, 9, 10, 11]}
    bases = {0: 0, 1: 4, 2: 8}
    scenario.start()
    scenario.map_groups(0, {}, {})
    scenario.act(frames(1.0), OP_FIGURE, FIGURES["idle_start_ns"])
    scenario.expect(frames(1.5), REG_STATUS, 0x0026, 0x0000)
    scenario.expect(frames(3.0), REG_STATUS, 0x0026, 0x0000)
    scenario.expect(frames(3.4), REG_LOCK, 0xFFFF, 0x0000)
    scenario.act(frames(3.7), OP_FIGURE, FIGURES["idle_end_ns"])
    time = scenario.provision(frames(3.75), groups, bases)
    scenario.poll(time, REG_STATUS, 0x0006, 0x0002, frames(0.3))
    scenario.expect_lock(frames(8.5))
    scenario.poll(frames(21.2), REG_RUNNING, 0x7, 0x7, frames(1.5))
    # the disables below cut the multiframe that the slots carry here
    scenario.expect(frames(23.4), REG_ALARM, 0x7F, 0x00)
    for slot, member, members, _, floor in slot_checks(scenario, groups, bases):
        scenario.checked_until(frames(23.4) + 200, slot, member, members, until=frames(23.4) + 200, floor=floor)
    enable_after_closed_gate(scenario)
    return scenario


def enable_after_closed_gate(scenario):
    """Every member is disabled, so the line gate closes, and group 1 (members 4 to 7) is
    enabled again 3.2 frames later, a few microseconds after the C1 of the bus frame that
    carries the J1 and H4 of the members' frame 0. The gate stays closed for a number of
    line cycles that is not a multiple of 12 (about 3 frames and 0.2 of a row), and every
    other slot carries its frame 0 in the same bus frame with another MFI2 high nibble. The
    members must lock at their frame 1 with their own MFI2, keep the lock through the next
    frame 0, and their group must start at that mark (specification, Interface:
    Provisioning; Line receiver notes)."""
    group = [4, 5, 6, 7]
    disable = frames(23.6)
    scenario.act(disable, OP_RESYNC, 1)
    scenario.act(disable, OP_RESTART, 0x7)
    for member in range(MEMBERS):
        scenario.write(disable + member * ACTION_SPACING, REG_MEMBER_CFG + member, 0)
    # all zero once no member is enabled, and from the provisioning until the next C1
    scenario.act(disable + MEMBERS * ACTION_SPACING + ACTION_LATENCY, OP_LOUT_ZERO, 1)
    scenario.expect(frames(24.5), REG_STATUS, 0x0026, 0x0000)
    scenario.expect_lock(frames(24.6))
    enable_frame = 27
    for slot in range(MEMBERS):
        multiframe, frame = label_at(scenario, slot, enable_frame - 1)
        shift = 0 if slot in group else 16 * (slot + 1)
        scenario.jumps[(slot, multiframe, frame)] = (multiframe + 1 + shift, 0)
    scenario.idle_bus = True
    time = scenario.provision(frames(enable_frame) + 40, {1: group}, {1: 4})
    scenario.poll(time, REG_STATUS, 0x0006, 0x0002, frames(0.3))
    scenario.act(frames(enable_frame + 1.5), OP_RESYNC, 0)
    scenario.expect_lock(frames(enable_frame + 2.3))
    scenario.expect_lock(frames(enable_frame + 17.3))
    scenario.poll(frames(enable_frame + 17.35), REG_RUNNING, 0x7, 0x2, frames(1.5))
    scenario.finish(frames(enable_frame + 19.4), slot_checks(scenario, {1: group}, {1: 4}, after=frames(enable_frame)), 0x7F, 0x00)


def scenario_mbist():
    scenario = Scenario("mbist")
    scenario.delayed(0, 2, 40, 0, base=200 - 28)
    scenario.delayed(1, 2, 50, 1)
    scenario.delayed(2, 3, 100, 0, base=200 - 24)
    scenario.delayed(3, 3, 91, 1)
    idle_slots(scenario, 4)
    scenario.start()
    scenario.map_groups(0, {}, {})
    time = frames(1.0)
    scenario.write(time, REG_CONTROL, 0x2)
    scenario.write(time + ACTION_SPACING, REG_CONTROL, 0x6)
    scenario.expect(time + 2 * ACTION_SPACING, REG_CONTROL, 0xFFFF, 0x0002)
    scenario.poll(time + 3 * ACTION_SPACING, REG_STATUS, 0x0018, 0x0010, frames(4))
    scenario.expect(time + 4 * ACTION_SPACING, REG_MBIST_RESULT, 0xFFFF, 0x007F)
    scenario.expect(time + 4 * ACTION_SPACING, REG_REVISION, 0xFFFF, REVISION)
    scenario.write(time + 5 * ACTION_SPACING, REG_CONTROL, 0x0, timed=False)
    scenario.expect(time + 6 * ACTION_SPACING, REG_MBIST_RESULT, 0xFFFF, 0x007F)
    # unlisted bits and addresses, and a write to a read-only register
    time += 7 * ACTION_SPACING
    scenario.write(time, REG_GROUP_CFG + 3, 0xFFF5, timed=False)
    scenario.expect(time + ACTION_SPACING, REG_GROUP_CFG + 3, 0xFFFF, 0x0005)
    scenario.write(time + 2 * ACTION_SPACING, REG_MEMBER_CFG + 11, 0xFFF6, timed=False)
    scenario.expect(time + 3 * ACTION_SPACING, REG_MEMBER_CFG + 11, 0xFFFF, 0x0006)
    scenario.write(time + 4 * ACTION_SPACING, REG_ID, 0x1234, timed=False)
    scenario.expect(time + 5 * ACTION_SPACING, REG_ID, 0xFFFF, 0x7DDC)
    scenario.expect(time + 6 * ACTION_SPACING, REG_REVISION, 0xFFFF, REVISION)
    scenario.expect(time + 7 * ACTION_SPACING, 0x7F, 0xFFFF, 0x0000)
    scenario.expect(time + 8 * ACTION_SPACING, REG_GROUP_DELAY + 3, 0xFFFF, 0x0000)
    scenario.expect(time + 9 * ACTION_SPACING, REG_CONTROL, 0xFFFF, 0x0000)
    # REVISION ignores writes, 0x08 is unlisted, and ALARM's unlisted bits read 0
    scenario.write(time + 10 * ACTION_SPACING, REG_REVISION, 0xFFFE, timed=False)
    scenario.expect(time + 11 * ACTION_SPACING, REG_REVISION, 0xFFFF, REVISION)
    scenario.expect(time + 12 * ACTION_SPACING, REG_REVISION + 1, 0xFFFF, 0x0000)
    scenario.write(time + 13 * ACTION_SPACING, REG_ALARM, 0xFFFF, timed=False)
    scenario.expect(time + 14 * ACTION_SPACING, REG_ALARM, 0xFFFF, 0x0000)
    # Once the self-test has ended, groups without output slots (base 12): member 1 leads
    # member 0 by 28 multiframes (21,168 bursts) from their marks in bus frame 20, which
    # gives DELAY_WARN of group 0 alone. Member 3's J1 leads member 2's by 9 bytes more
    # than 24 multiframes from their marks in frame 21, so that group 1's delay alternates
    # between 18,144 and 18,145 bursts, about 100 bus bytes at a time, and sets DELAY_WARN.
    scenario.provision(frames(3.4), {0: [0, 1], 1: [2, 3]}, {0: 12, 1: 12})
    scenario.expect_alarm(frames(20.7))
    scenario.expect_delay(frames(20.75), 0)
    scenario.expect_alarm(frames(21.7))
    scenario.expect_delay(frames(21.75), 1)
    scenario.act(frames(21.8), OP_END)
    scenario.end = frames(21.8)
    scenario.output_check = True
    return scenario


def scenario_stale():
    scenario = Scenario("stale")
    # group 0: member 0 is re-provisioned right after its first mark, and its MFI
    # advances by 256 multiframes less one frame (about 512 ms), so that the MFI values
    # of its table entries come round again
    scenario.delayed(0, 0, 140, 0)
    scenario.delayed(1, 1, 410, 1)
    scenario.jumps[(0, 202, 0)] = (202 + 256, 0)
    # group 1: member 2's H4 jumps from frame 1 of 202 to frame 13 of 205, so that 203
    # to 206 are never stored; it relocks in 206
    scenario.delayed(2, 0, 66, 0)
    scenario.delayed(3, 0, 100, 1)
    scenario.jumps[(2, 202, 1)] = (205, 13)
    idle_slots(scenario, 4)
    # Groups 2 and 3 without output slots stand at DELAY_WARN's limit. Members 4 and 5 are
    # exactly 24 multiframes apart (18,144 bursts) in one column, where member 5's byte
    # follows member 4's, so that the distance falls to 18,143 for a bus byte at a burst
    # boundary and never rises. Member 7's J1 leads member 6's by 20 bytes more (18,145 to
    # 18,146 bursts).
    scenario.delayed(4, 0, 140, 0, base=200 - 24)
    scenario.delayed(5, 0, 140, 1)
    scenario.delayed(6, 0, 300, 0, base=200 - 24)
    scenario.delayed(7, 0, 280, 1)
    groups = {0: [0, 1], 1: [2, 3]}
    bases = {0: 0, 1: 2}
    scenario.start()
    provision_all(scenario, PROVISION_TIME, groups, bases, {2: [4, 5], 3: [6, 7]}, {2: 12, 3: 12})
    scenario.write(frames(18.6), REG_MEMBER_CFG + 0, 0)
    scenario.write(frames(18.85), REG_MEMBER_CFG + 0, 1)
    scenario.poll(frames(19.9), REG_RUNNING, 0x2, 0x2, frames(1.5))
    scenario.expect_delay(frames(25.0), 2)
    scenario.expect_delay(frames(25.1), 3)
    scenario.expect_alarm(frames(25.2))
    scenario.expect_lock(frames(30.5))
    scenario.poll(frames(30.7), REG_RUNNING, 0x3, 0x3, frames(5.5))
    scenario.filler_seen(frames(36.8), 2, 2, groups[1])
    scenario.expect_delay(frames(37.5), 2)
    scenario.expect_delay(frames(37.6), 3)
    scenario.expect_alarm(frames(37.7))
    scenario.finish(frames(37.85), slot_checks(scenario, {0: [0, 1]}, bases, after=frames(18.85))
                    + slot_checks(scenario, {1: [2, 3]}, bases, slots=(3,)), 0x7F, 0x00)
    return scenario


POINTER_END = 66
JUSTIFY_END = 700


def input_drift(scenario, slow, fast, last):
    """Input pointers of the slow members rise, and those of the fast members fall, in every
    fourth frame from frame 4 (319 ppm, the most that a legal input drifts), each member in
    its own phase."""
    for frame_number in range(4, last):
        for member in slow:
            if frame_number % 4 == member % 4:
                scenario.justifications[(frame_number, member)] = 1
        for member in fast:
            if frame_number % 4 == (member + 2) % 4:
                scenario.justifications[(frame_number, member)] = -1


def scenario_justify():
    scenario = Scenario("justify")
    # Group 0 runs slow: each member's input pointer rises in every fourth frame, one VC-3
    # byte in four frames (319 ppm), the most that a legal input can drift. Its slowest
    # member (pointer 610) has its eighth burst 450 bus bytes before the H1 of bus frame
    # 18, so that the group starts there at a fill of 9 or 10 bursts. The model
    # (justification_windows) puts its first positive justification in bus frames 114 to
    # 166 and then about one in every fourth frame. Without justification its slices would
    # run dry by about frame 650, and the run ends at 700 with the egress underflow alarm
    # still clear.
    # Group 1 runs fast: its input pointers fall in every fourth frame. Its slowest member
    # (pointer 660) has its eighth burst 100 bus bytes after the H1 of bus frame 18, so the
    # group waits for the H1 of frame 19 whatever the SDRAM's timing and starts at a fill
    # of 53 or 54 bursts. Its drift brings the fill to the high threshold in bus frames
    # 582 to 634 (model), and negative justifications follow about one in every fourth
    # frame.
    slow = {0: (550, 0), 1: (580, 1), 2: (610, 2)}
    fast = {3: (630, 0), 4: (660, 1)}
    for member, (pointer, sq) in list(slow.items()) + list(fast.items()):
        scenario.delayed(member, 0, pointer, sq)
    idle_slots(scenario, 5)
    input_drift(scenario, slow, fast, JUSTIFY_END)
    groups = {0: sorted(slow), 1: sorted(fast)}
    bases = {0: 0, 1: 4}
    scenario.start()
    provision_in_phase(scenario, groups, bases)
    scenario.poll(frames(19.2), REG_RUNNING, 0x3, 0x3, frames(1.5))
    scenario.expect_lock(frames(400.5))
    scenario.expect(frames(401), REG_ALARM, 0x7F, 0x00)
    scenario.expect_lock(frames(JUSTIFY_END - 2.5))
    # a start leaves the fill inside the dead band: no justification in the first 60
    # frames, then only positive ones in group 0 and only negative ones in group 1
    for member in slow:
        scenario.justified(frames(75), bases[0] + slow[member][1], groups[0], positive=(0, 0), negative=(0, 0))
    for member in fast:
        scenario.justified(frames(75), bases[1] + fast[member][1], groups[1], positive=(0, 0), negative=(0, 0))
    for member in slow:
        scenario.justified(frames(JUSTIFY_END - 1.6), bases[0] + slow[member][1], groups[0], positive=(100, -1),
                           negative=(0, 0))
    for member in fast:
        scenario.justified(frames(JUSTIFY_END - 1.6), bases[1] + fast[member][1], groups[1], positive=(0, 0),
                           negative=(10, -1))
    scenario.finish(frames(JUSTIFY_END - 1.5), slot_checks(scenario, groups, bases, floor=50000), 0x7F, 0x00)
    return scenario


SCENARIOS = [
    scenario_workload, scenario_capacity, scenario_delay, scenario_pointer, scenario_h4,
    scenario_groups, scenario_line_reset, scenario_core_reset, scenario_chip_reset,
    scenario_idle, scenario_mbist, scenario_stale, scenario_delay64, scenario_justify,
]


# OUTPUT FRAME WITHOUT JUSTIFICATION
# Every slot at pointer 0, as before a group's first justification: J1 in row 3 after H3,
# H1 = 0x68, H2 = 0x00, other transport overhead zero. A member slot carries J1 0, B3, C2
# 0x1B, H4 and the aligned payload.


def build_output(groups, slot_members, start_mfi, start_frame, frames_count, data_start, read_multiframe):
    """Output bus bytes (spe, c1j1, data) of frames_count frames.

    slot_members: {slot: (member, sq)}; the group's payload starts at payload column
    data_start (counted over the whole output from bus byte 0) with byte 0 of read_multiframe.
    """
    out = []
    bip = [0] * MEMBERS
    bip_previous = [0] * MEMBERS
    mfi = start_mfi * 16 + start_frame - 1
    payload_count = 0
    for frame_number in range(frames_count):
        for row in range(9):
            if row == 3:
                mfi += 1
            for column in range(ROW_BYTES):
                if column < 36:
                    slot = column % 12
                    c1j1 = 1 if (row == 0 and column == 0) else 0
                    value = 0
                    if row == 3 and column < 12:
                        value = 0x68
                    out.append((0, c1j1, value))
                    continue
                slot = (column - 36) % 12
                spe_column = (column - 36) // 12
                vc3_row = (row - 3) % 9
                first = row == 3 and spe_column == 0
                if first:
                    bip_previous[slot] = bip[slot]
                    bip[slot] = 0
                value = 0
                if slot in slot_members:
                    member, sq = slot_members[slot]
                    frame = mfi & 0xF
                    multiframe = (mfi >> 4) & 0xFF
                    if spe_column == 0:
                        if vc3_row == 1:
                            value = bip_previous[slot]
                        elif vc3_row == 2:
                            value = 0x1B
                        elif vc3_row == 5:
                            value = h4_byte(multiframe, frame, sq)
                    elif spe_column not in (29, 58):
                        index = payload_count - data_start
                        if index >= 0:
                            multiframe_read = read_multiframe + index // PAYLOAD_PER_MULTIFRAME
                            value = payload(member, multiframe_read, index % PAYLOAD_PER_MULTIFRAME)
                if slot == 11 and spe_column not in (0, 29, 58):
                    payload_count += 1
                bip[slot] ^= value
                out.append((1, 1 if first else 0, value))
    return out


def check_output(out, slot_members):
    """B3 and H4 of a built output bus; returns a list of problems."""
    problems = []
    bip = [0] * MEMBERS
    seen = [False] * MEMBERS
    previous = [None] * MEMBERS
    for position, (spe, c1j1, value) in enumerate(out):
        rest = position % FRAME_BYTES
        row, column = divmod(rest, ROW_BYTES)
        if column < 36:
            continue
        slot = (column - 36) % 12
        spe_column = (column - 36) // 12
        vc3_row = (row - 3) % 9
        if row == 3 and spe_column == 0:
            previous[slot] = bip[slot] if seen[slot] else None
            bip[slot] = 0
            seen[slot] = True
        if spe_column == 0 and vc3_row == 1 and previous[slot] is not None and value != previous[slot]:
            problems.append("B3 of slot %d at byte %d" % (slot, position))
        bip[slot] ^= value
    return problems


# OUTPUT POINTERS
# Each group carries one AU-3 pointer on all its member slots. A positive justification
# sends the old value with its I bits inverted and a stuff byte after H3, a negative one
# the old value with its D bits inverted and a VC-3 byte in H3. The value moves by one from
# the next frame, and at most once every fourth frame. A group starts at pointer 0. The
# frame of a justification follows from the group's fill and so from the SDRAM's timing,
# so the builder takes the frames from a plan and the checker accepts any frame that
# keeps the rules (output_fill above gives the windows of a scenario).

JUSTIFY_SPACING = 4               # frames from a pointer change to the next justification
NDF_NORMAL = 0b0110
NDF_NEW = 0b1001
I_BITS = 0x2AA
D_BITS = 0x155
ZERO_POH = {0: "J1", 261: "G1", 348: "F2", 522: "F3", 609: "K3", 696: "N1"}


def pointer_bytes(ndf, word):
    return (ndf << 4) | (0b10 << 2) | (word >> 8), word & 0xFF


def area_offset(frame_number, row, spe_column):
    """Area (frame whose H1 and H2 point into it) and offset of an SPE byte."""
    area = frame_number if row >= 3 else frame_number - 1
    return area, ((row - 3) % 9) * VC3_COLUMNS + spe_column


class OutputGroup:
    """VC-3 stream of one group from its start at pointer 0."""

    def __init__(self, plan):
        self.justifications = plan.get("justifications", {})
        self.mfi = plan["mfi"]
        self.data_start = plan["data_start"]
        self.read_multiframe = plan["read_multiframe"]
        self.start = plan.get("start", 0)
        self.stop = plan.get("stop")
        self.pointer = 0
        self.justification = 0
        self.index = 0
        self.payload_count = 0
        self.started = False

    def frame_boundary(self, frame_number, held=False):
        if self.justification > 0:
            self.pointer = (self.pointer + 1) % VC3_BYTES
        elif self.justification < 0:
            self.pointer = (self.pointer - 1) % VC3_BYTES
        self.justification = 0 if held else self.justifications.get(frame_number, 0)
        self.started = frame_number >= self.start and (self.stop is None or frame_number < self.stop)
        if not self.started:
            self.justification = 0
            self.pointer = 0

    def word(self):
        if self.justification > 0:
            return self.pointer ^ I_BITS
        if self.justification < 0:
            return self.pointer ^ D_BITS
        return self.pointer

    def carries(self, row, column):
        """The group's next VC-3 byte goes in this column of the bus."""
        if not self.started:
            return False
        if column == 2:
            return row == 3 and self.justification < 0
        if column < 2:
            return False
        return not (row == 3 and column == 3 and self.justification > 0)

    def byte(self, member, sq, bip_previous):
        row, column = divmod(self.index, VC3_COLUMNS)
        if column == 0:
            if row == 1:
                return bip_previous
            if row == 2:
                return 0x1B
            if row == 5:
                return h4_byte((self.mfi >> 4) & 0xFF, self.mfi & 0xF, sq)
            return 0
        if column in (29, 58):
            return 0
        index = self.payload_count - self.data_start
        if index < 0:
            return 0
        return payload(member, self.read_multiframe + index // PAYLOAD_PER_MULTIFRAME, index % PAYLOAD_PER_MULTIFRAME)

    def advance(self):
        column = self.index % VC3_COLUMNS
        if column not in (0, 29, 58):
            self.payload_count += 1
        self.index += 1
        if self.index == VC3_BYTES:
            self.index = 0
            self.mfi += 1


def build_output_pointers(slot_plan, group_plans, frames_count, line_reset=None):
    """Output bus bytes (spe, c1j1, data) from a C1.

    slot_plan: {slot: (group, member, sq) or (group, member, sq, join, leave)}, where the
    slot carries its group from the H1 of bus frame join (default 0) up to the H1 of bus
    frame leave (default never). group_plans: {group: {"mfi": count of its first VC-3
    (multiframe * 16 + frame), "data_start": its first payload column that carries byte 0
    of "read_multiframe", "justifications": {bus frame: +1 or -1}, "start": the bus frame
    at whose H1 it starts at pointer 0 (default 0), "stop": the one at whose H1 it stops}}.
    line_reset: {"filler": (first, last) bus frames in which every slot sends filler,
    "hold": (first, last) bus frames in which the core makes no justification}. The bus
    is all zero while the line side is in reset, which is left out here: the bus starts
    at the first C1 after it. Justifications are taken as planned, legal or not.
    """
    groups = {group: OutputGroup(plan) for group, plan in group_plans.items()}
    filler = range(0)
    hold = range(0)
    if line_reset:
        filler = range(line_reset["filler"][0], line_reset["filler"][1] + 1)
        hold = range(line_reset["hold"][0], line_reset["hold"][1] + 1)
    plans = {}
    for slot, plan in slot_plan.items():
        plans[slot] = tuple(plan[:3]) + (tuple(plan[3:]) + (0, None)[len(plan) - 3:])
    active = [None] * 12          # group whose VC-3 the slot carries in this frame
    content = [False] * 12        # the slot has reached its group's J1
    new_data = [False] * 12
    value = [0] * 12              # pointer of the slot for the next frame
    bip = [0] * 12
    bip_previous = [0] * 12
    out = []
    for frame_number in range(frames_count):
        for row in range(9):
            for column in range(ROW_BYTES // 12):
                if row == 3 and column == 0:
                    # frame boundary of every group, then the slots take their group
                    for group in groups.values():
                        group.frame_boundary(frame_number, frame_number in hold)
                    for slot in range(12):
                        plan = plans.get(slot)
                        group = None
                        if (plan is not None and groups[plan[0]].started and plan[3] <= frame_number
                                and (plan[4] is None or frame_number < plan[4]) and frame_number not in filler):
                            group = plan[0]
                        target = groups[group].pointer if group is not None else 0
                        new_data[slot] = target != value[slot] and frame_number not in filler
                        if group != active[slot]:
                            content[slot] = False
                        active[slot] = group
                        value[slot] = target
                        if group is not None and not new_data[slot]:
                            value[slot] = (target + groups[group].justification) % VC3_BYTES
                start = len(out)
                for slot in range(12):
                    group = groups[active[slot]] if active[slot] is not None else None
                    justification = group.justification if group is not None else 0
                    if column < 3:
                        if row == 0 and column == 0 and slot == 0:
                            out.append((0, 1, 0x00))
                        elif row == 3 and column < 2:
                            ndf = NDF_NEW if new_data[slot] else NDF_NORMAL
                            word = value[slot] if new_data[slot] else group.word() if group is not None else 0
                            h1, h2 = pointer_bytes(ndf, word)
                            out.append((0, 0, h1 if column == 0 else h2))
                        elif row == 3 and column == 2 and justification < 0:
                            out.append((1, 0, 0))
                        else:
                            out.append((0, 0, 0x00))
                        continue
                    if row == 3 and column == 3 and justification > 0:
                        out.append((0, 0, 0x00))
                        continue
                    out.append((1, 1 if (group is None and row == 3 and column == 3) else 0, 0x00))
                # VC-3 bytes of the slots that carry a group, from the group's J1 on
                for slot in range(12):
                    if active[slot] is None or not groups[active[slot]].carries(row, column):
                        continue
                    group = groups[active[slot]]
                    first = group.index == 0
                    if first:
                        content[slot] = True
                    if not content[slot]:
                        continue
                    data = group.byte(plans[slot][1], plans[slot][2], bip_previous[slot])
                    out[start + slot] = (1, 1 if first else 0, data)
                for slot in range(12):
                    spe, c1j1, data = out[start + slot]
                    if spe and c1j1:
                        bip_previous[slot] = bip[slot]
                        bip[slot] = 0
                    if spe:
                        bip[slot] ^= data
                for group in groups.values():
                    if group.carries(row, column):
                        group.advance()
    return out


def payload_lock(member, window, multiframes):
    """Multiframe and index of the first of eight bytes that continue one payload stream, or None."""
    if len(window) < 8:
        return None
    found = decode(member, window[:3], *multiframes)
    if found is None:
        return None
    multiframe, index = found
    for value in window:
        if value != payload(member, multiframe + index // PAYLOAD_PER_MULTIFRAME, index % PAYLOAD_PER_MULTIFRAME):
            return None
        index += 1
    return found


def frame_maps(slot_groups, frames_count):
    """Slot-to-group map of every bus frame, from one map for the whole capture or a list
    of maps by frame (the last one holds on)."""
    if isinstance(slot_groups, dict):
        return [dict(slot_groups)] * frames_count
    maps = [dict(item) for item in slot_groups][:frames_count]
    return maps + [maps[-1] if maps else {}] * (frames_count - len(maps))


def check_output_pointers(out, slot_groups, slot_members=None, slot_sq=None, payload_window=(0, 255),
                          allow_gaps=False, limit=12, starts=None, filler=(), hold=()):
    """Rules of a captured output bus that starts at a C1.

    slot_groups: {slot: group} of the member slots, or a list with one such map per bus
    frame, in which a slot that joins, leaves or moves does so at the H1 of that frame
    (slots in no map must be unequipped). starts: {group: bus frames at whose H1 it starts
    at pointer 0}; without it a group starts where it first has slots after frame 0, and
    one that has slots in frame 0 runs from before the capture. filler: bus frames in which
    a slot may send filler after a line reset; hold: bus frames without justification.
    slot_members and slot_sq name the member and SQ of a member slot.

    Returns (problems, events), events as (bus frame, group, kind, slots) with kind "+" or
    "-" (the group justifies), "start", "stop", or "new" (NDF in those slots)."""
    problems = []
    events = []

    def problem(text):
        if len(problems) < limit:
            problems.append(text)

    frames_count = len(out) // FRAME_BYTES
    maps = frame_maps(slot_groups, frames_count)
    slot_members = slot_members or {}
    slot_sq = slot_sq or {}
    filler = set(filler)
    hold = set(hold)
    kinds = [[None] * frames_count for _ in range(12)]
    in_filler = [[False] * frames_count for _ in range(12)]
    start_frames = {}
    if starts is not None:
        for group, numbers in starts.items():
            for frame_number in numbers:
                start_frames.setdefault(frame_number, set()).add(group)
    else:
        for frame_number in range(1, frames_count):
            start_frames[frame_number] = set(maps[frame_number].values()) - set(maps[frame_number - 1].values())

    # POINTER BYTES
    value = [None] * 12                # pointer of each slot for the next frame
    slot_change = [None] * 12          # (frame, cause) of the slot's last pointer change
    group_value = {}                   # pointer of each running group for the next frame
    group_change = {}
    slot_filler = [False] * 12
    for frame_number in range(frames_count):
        base = frame_number * FRAME_BYTES
        for row in range(9):
            for position in range(36):
                spe, c1j1, data = out[base + row * ROW_BYTES + position]
                if row == 3:
                    continue
                expected = (0, 1, 0) if (row == 0 and position == 0) else (0, 0, 0)
                if (spe, c1j1, data) != expected:
                    problem("frame %d row %d byte %d: overhead %s" % (frame_number, row, position, (spe, c1j1, data)))
        row3 = base + 3 * ROW_BYTES
        current = maps[frame_number]
        previous = maps[frame_number - 1] if frame_number > 0 else current
        starting = start_frames.get(frame_number, set())
        for group in set(previous.values()) - set(current.values()):
            events.append((frame_number, group, "stop", ()))
            group_value.pop(group, None)
        for group in sorted(starting):
            events.append((frame_number, group, "start", ()))
            group_value[group] = 0
            group_change[group] = (frame_number, "the start of group %d" % group)

        # each slot's pointer word against the value it carried
        seen = {}
        for slot in range(12):
            h1, h2, h3, stuff = (out[row3 + slot], out[row3 + 12 + slot], out[row3 + 24 + slot], out[row3 + 36 + slot])
            if h1[:2] != (0, 0) or h2[:2] != (0, 0):
                problem("frame %d slot %d: H1 or H2 flagged" % (frame_number, slot))
            ndf, size, word = h1[2] >> 4, (h1[2] >> 2) & 3, ((h1[2] & 3) << 8) | h2[2]
            if size != 0b10:
                problem("frame %d slot %d: SS bits %d" % (frame_number, slot, size))
            kind, old = "normal", word
            if ndf == NDF_NEW:
                kind = "new"
            elif ndf != NDF_NORMAL:
                problem("frame %d slot %d: NDF %x" % (frame_number, slot, ndf))
            elif value[slot] is not None and word != value[slot]:
                if word == value[slot] ^ I_BITS:
                    kind, old = "+", value[slot]
                elif word == value[slot] ^ D_BITS:
                    kind, old = "-", value[slot]
                elif word == 0 and frame_number in filler:
                    kind = "filler"
                else:
                    problem("frame %d slot %d: pointer %d after %d without justification or NDF"
                            % (frame_number, slot, word, value[slot]))
                    kind = "new"
            if old >= VC3_BYTES:
                problem("frame %d slot %d: pointer %d out of range" % (frame_number, slot, old))
                old %= VC3_BYTES
            if (h3[0] == 1) != (kind == "-") or (kind != "-" and h3 != (0, 0, 0)):
                problem("frame %d slot %d: H3 %s in a %s frame" % (frame_number, slot, h3, kind))
            if kind == "+" and stuff != (0, 0, 0):
                problem("frame %d slot %d: stuff byte %s" % (frame_number, slot, stuff))
            seen[slot] = (kind, old)

        # stop, leave and unequipped slots
        for slot in range(12):
            kind, old = seen[slot]
            if slot in current:
                continue
            if slot in previous and frame_number > 0:
                carried = value[slot] if value[slot] is not None else old
                wanted = ("new", 0) if carried != 0 else ("normal", 0)
                if (kind, old) != wanted and not (kind == "filler" and carried != 0):
                    problem("frame %d slot %d: %s %d where it leaves group %d, expected %s %d"
                            % (frame_number, slot, kind, old, previous[slot], wanted[0], wanted[1]))
            elif kind == "new":
                problem("frame %d slot %d: NDF without a stop, join, leave, move or resume" % (frame_number, slot))
            elif (kind, old) != ("normal", 0) and kind != "filler":
                problem("frame %d slot %d: unequipped slot with pointer %s %d" % (frame_number, slot, kind, old))
            if kind == "new":
                events.append((frame_number, previous.get(slot), "new", (slot,)))
            kinds[slot][frame_number] = ("normal", 0) if kind == "filler" else (kind, old)
            in_filler[slot][frame_number] = frame_number in filler and old == 0
            slot_filler[slot] = False
            value[slot] = 0

        # member slots, by group
        for group in sorted(set(current.values())):
            slots = sorted(slot for slot in current if current[slot] == group)
            stayers = [slot for slot in slots if previous.get(slot) == group and group not in starting
                       and not (frame_number > 0 and slot not in previous)]
            if frame_number == 0 and group not in starting:
                stayers = list(slots)
            joiners = [slot for slot in slots if slot not in stayers]

            # the group's own pointer operation, from the slots that stay in it
            operations = set()
            for slot in stayers:
                kind, old = seen[slot]
                if kind == "filler" or ((kind, old) == ("normal", 0) and frame_number in filler):
                    slot_filler[slot] = True
                    continue
                if slot_filler[slot]:
                    joiners.append(slot)
                    continue
                if kind == "new":
                    problem("frame %d slot %d: NDF without a stop, join, leave, move or resume" % (frame_number, slot))
                    continue
                operations.add((kind, old))
            if len(operations) > 1:
                problem("frame %d group %d: slots differ %s" % (frame_number, group, sorted(operations)))
            operation = min(operations) if operations else ("normal", group_value.get(group))
            carried = group_value.get(group)
            if carried is None:
                carried = operation[1]
                if carried is None:
                    for slot in joiners:
                        carried = seen[slot][1]
                        break
            elif operations and operation[1] != carried:
                problem("frame %d group %d: pointer %d, expected %d" % (frame_number, group, operation[1], carried))

            # joins, moves and resumes: NDF exactly where the value changes
            for slot in joiners:
                kind, old = seen[slot]
                resume = slot_filler[slot] and previous.get(slot) == group
                before = 0 if resume or value[slot] is None and frame_number == 0 else value[slot]
                if before is None:
                    before = 0
                wanted = ("new", carried) if carried != before else ("normal", carried)
                if (kind, old) != wanted:
                    cause = "resumes" if resume else "joins"
                    problem("frame %d slot %d: %s %d where it %s group %d at pointer %d, expected %s"
                            % (frame_number, slot, kind, old, cause, group, carried, "NDF" if wanted[0] == "new" else "no NDF"))
                slot_filler[slot] = False
                if kind == "new":
                    events.append((frame_number, group, "new", (slot,)))
                    slot_change[slot] = (frame_number, "the NDF of slot %d" % slot)
                if not resume and group not in starting:
                    group_change[group] = (frame_number, "the join of slot %d" % slot)
            if operation[0] in ("+", "-") and (set(joiners) or group in starting):
                problem("frame %d group %d: justification in a frame in which a slot joins or resumes"
                        % (frame_number, group))

            # spacing of the group's justifications
            if operation[0] in ("+", "-"):
                if frame_number in hold:
                    problem("frame %d group %d: justification in the hold after a line reset" % (frame_number, group))
                causes = [group_change.get(group)] + [slot_change[slot] for slot in slots]
                for cause in causes:
                    if cause is not None and frame_number - cause[0] < JUSTIFY_SPACING:
                        problem("frame %d group %d: justification %d frames after %s"
                                % (frame_number, group, frame_number - cause[0], cause[1]))
                        break
                events.append((frame_number, group, operation[0], tuple(slots)))
                group_change[group] = (frame_number, "its justification in frame %d" % frame_number)
            step = {"+": 1, "-": -1}.get(operation[0], 0)
            group_value[group] = None if carried is None else (carried + step) % VC3_BYTES
            for slot in slots:
                kind, old = seen[slot]
                in_filler[slot][frame_number] = frame_number in filler and (slot_filler[slot] or (kind, old) == ("normal", 0))
                if slot_filler[slot]:
                    kinds[slot][frame_number] = ("normal", 0)
                    value[slot] = 0
                    continue
                kinds[slot][frame_number] = (kind, old)
                value[slot] = (old + 1) % VC3_BYTES if kind == "+" else (old - 1) % VC3_BYTES if kind == "-" else old

    # VC-3 BYTES AND J1
    streams = {slot: [] for slot in range(12)}
    for frame_number in range(frames_count):
        base = frame_number * FRAME_BYTES
        for row in range(9):
            for column in range(2, ROW_BYTES // 12):
                for slot in range(12):
                    spe, c1j1, data = out[base + row * ROW_BYTES + column * 12 + slot]
                    kind = kinds[slot][frame_number][0]
                    if column == 2:
                        if row == 3 and kind == "-":
                            streams[slot].append((data, c1j1, frame_number, -1))
                        continue
                    if row == 3 and column == 3 and kind == "+":
                        continue
                    if spe != 1:
                        problem("frame %d row %d column %d slot %d: SPE byte not flagged" % (frame_number, row, column, slot))
                    area, offset = area_offset(frame_number, row, column - 3)
                    streams[slot].append((data, c1j1, area, offset))
    for slot in range(12):
        found = {}
        for data, c1j1, area, offset in streams[slot]:
            if c1j1:
                found.setdefault(area, []).append(offset)
        for area in range(frames_count - 1):
            kind, old = kinds[slot][area]
            if kind in ("normal", "new"):
                expected = [old]
            elif kind == "+":
                expected = [old + 1] if old < VC3_BYTES - 1 else []
            else:
                expected = [old - 1] if old > 0 else [-1, VC3_BYTES - 1]
            if sorted(found.get(area, [])) != expected:
                problem("slot %d area %d (%s %d): J1 at %s, expected %s" % (slot, area, kind, old, found.get(area, []), expected))

    # VC-3 CONTENT
    mfi_by_j1 = {}
    payload_at = {}
    for slot in range(12):
        stream = streams[slot]
        starts_at = [index for index, item in enumerate(stream) if item[1]]
        previous_bip = None
        mfi1 = None
        count = None
        high = None
        expected_payload = None
        for number, start in enumerate(starts_at):
            end = starts_at[number + 1] if number + 1 < len(starts_at) else len(stream)
            area, offset = stream[start][2], stream[start][3]
            map_area = maps[min(max(area, 0), frames_count - 1)]
            if number + 1 < len(starts_at) and end - start != VC3_BYTES:
                next_area = stream[end][2]
                if not (0 <= next_area < frames_count
                        and (kinds[slot][next_area][0] == "new" or in_filler[slot][next_area])):
                    problem("slot %d area %d: next J1 %d VC-3 bytes later" % (slot, area, end - start))
            bip = 0
            for item in stream[start:end]:
                bip ^= item[0]
            if end - start < VC3_BYTES:
                previous_bip = bip
                continue
            data = [item[0] for item in stream[start:start + VC3_BYTES]]
            member_slot = slot in map_area
            may_fill = 0 <= area < frames_count and in_filler[slot][area]
            if not member_slot or data[174] == 0x00:
                if any(data):
                    problem("slot %d area %d: unequipped VC-3 not all zero" % (slot, area))
                elif member_slot and not may_fill:
                    problem("slot %d area %d: unequipped VC-3 while group %d runs" % (slot, area, map_area[slot]))
                mfi1 = count = high = expected_payload = None
                previous_bip = bip
                continue
            group = map_area[slot]
            for position, name in ZERO_POH.items():
                if data[position] != 0:
                    problem("slot %d area %d: %s %02x" % (slot, area, name, data[position]))
            if data[174] != 0x1B:
                problem("slot %d area %d: C2 %02x" % (slot, area, data[174]))
            for row in range(9):
                if data[row * VC3_COLUMNS + 29] or data[row * VC3_COLUMNS + 58]:
                    problem("slot %d area %d: fixed stuff not zero in row %d" % (slot, area, row))
            if previous_bip is not None and data[87] != previous_bip:
                problem("slot %d area %d: B3 %02x, expected %02x" % (slot, area, data[87], previous_bip))
            previous_bip = bip

            # H4: MFI1 rises by one; once frames 0 and 1 gave MFI2, the whole byte is known
            h4 = data[435]
            shared = h4 if h4 & 0xF in (0, 1) else h4 & 0xF
            mfi_by_j1.setdefault((group, area, offset), set()).add(shared)
            if mfi1 is not None and h4 & 0xF != (mfi1 + 1) & 0xF:
                problem("slot %d area %d: MFI1 %d after %d" % (slot, area, h4 & 0xF, mfi1))
            mfi1 = h4 & 0xF
            if count is not None:
                count += 1
                expected = h4_byte((count >> 4) & 0xFF, count & 0xF, slot_sq.get(slot, 0))
                if h4 != expected:
                    problem("slot %d area %d: H4 %02x, expected %02x" % (slot, area, h4, expected))
            elif mfi1 == 0:
                high = h4 >> 4
            elif mfi1 == 1 and high is not None:
                count = ((high << 4) | (h4 >> 4)) * 16 + 1

            # payload of the member in order, and its place in the member's stream at every
            # 36th payload byte of the VC-3, for the comparison across the group below
            member = slot_members.get(slot)
            if member is None:
                continue
            payload_bytes = [data[index] for index in range(VC3_BYTES) if index % VC3_COLUMNS not in (0, 29, 58)]
            for position, byte in enumerate(payload_bytes):
                if expected_payload is None:
                    expected_payload = payload_lock(member, payload_bytes[position:position + 8], payload_window)
                    if expected_payload is None:
                        continue
                multiframe_read, index = expected_payload
                if byte == payload(member, multiframe_read, index):
                    if position % 36 == 0:
                        payload_at.setdefault((group, area, offset, position), {})[slot] = \
                            multiframe_read * PAYLOAD_PER_MULTIFRAME + index
                    index += 1
                    if index == PAYLOAD_PER_MULTIFRAME:
                        multiframe_read, index = multiframe_read + 1, 0
                    expected_payload = (multiframe_read, index)
                elif not (allow_gaps and byte == 0):
                    problem("slot %d area %d: payload byte %02x out of order" % (slot, area, byte))
                    expected_payload = None
    for (group, area, offset), values in sorted(mfi_by_j1.items()):
        if len(values) > 1:
            problem("group %d: members leave the VC-3 at area %d offset %d with H4 %s" % (group, area, offset, sorted(values)))
    reported = set()
    for (group, area, offset, position), places in sorted(payload_at.items()):
        if len(set(places.values())) > 1 and (group, area) not in reported:
            reported.add((group, area))
            first = min(places)
            for slot in sorted(places):
                if places[slot] != places[first]:
                    problem("group %d area %d: slot %d sends payload byte %d of its stream where slot %d sends byte %d"
                            % (group, area, slot, places[slot], first, places[first]))
                    break
    return problems, events


def justification_counts(events, group):
    """Positive and negative justifications of one group in the events of a checked bus."""
    kinds = [kind for _, event_group, kind, _ in events if event_group == group]
    return kinds.count("+"), kinds.count("-")


def pointer_check_bus():
    """Known-good bus with every kind of justification: group 0 (slots 0 to 2) makes two
    positive ones, group 1 (slots 5 and 6) a negative one at pointer 0 (J1 into H3) and a
    positive one at 782 (a frame without J1)."""
    slot_plan = {0: (0, 0, 0), 1: (0, 1, 1), 2: (0, 2, 2), 5: (1, 7, 0), 6: (1, 4, 1)}
    plans = {0: dict(mfi=50 * 16 + 14, data_start=200, read_multiframe=120, justifications={4: 1, 8: 1}),
             1: dict(mfi=9 * 16 + 15, data_start=10, read_multiframe=33, justifications={4: -1, 8: 1})}
    return slot_plan, plans



# VECTORS


def write_hex(path, words, digits, note):
    with open(path, "w") as handle:
        handle.write("// Generated by model/reference.py (make vectors): %s\n" % note)
        for word in words:
            if digits is None:
                handle.write(word + "\n")
            else:
                handle.write("%0*x\n" % (digits, word))


def scenario_words(scenario, run):
    words = [0x70DD_CA5E, scenario.line_period_ps, scenario.end,
             1 if scenario.golden is not None else 0, 1 if scenario.output_check else 0]
    members = []
    for slot in range(MEMBERS):
        member = scenario.members[slot]
        members.append([member["pointer"], member["multiframe"], member["frame"], member["sq"]])
    events = []
    for (frame_number, slot), sign in sorted(scenario.justifications.items()):
        events.append([1, slot, frame_number, 1 if sign > 0 else 2, 0, 0])
    for (slot, multiframe, frame), cut in sorted(scenario.moves.items()):
        events.append([2, slot, multiframe, frame, cut, 0])
    for (slot, multiframe, frame), value in sorted(scenario.h4_errors.items()):
        events.append([3, slot, multiframe, frame, value, 0])
    for (slot, multiframe, frame), (new_multiframe, new_frame) in sorted(scenario.jumps.items()):
        events.append([4, slot, multiframe, frame, new_multiframe, new_frame])
    for (slot, multiframe), sq in sorted(scenario.sq_changes.items()):
        events.append([5, slot, multiframe, sq, 0, 0])
    for (slot, multiframe, frame), count in sorted(scenario.silences.items()):
        events.append([6, slot, multiframe, frame, count, 0])
    expectations = sorted(run.expectations().items())
    words += [len(events), len(scenario.actions), len(expectations)]
    for member in members:
        words += member
    for event in events:
        words += event
    # the bench carries the actions out in time order (sorted stably)
    for action in sorted(scenario.actions, key=lambda item: item[1]):
        words += [word & 0xFFFFFFFF for word in action]
    tails = run.tails()
    for (member, multiframe), limit in expectations:
        stored, shift = tails.get((member, multiframe), (0, -1)) if limit & SHORT else (0, -1)
        words += [member, multiframe, limit, stored, shift & 0xFFFFFFFF]
    return words


def generate(directory, only=None):
    os.makedirs(directory, exist_ok=True)
    write_hex(os.path.join(directory, "payload_table.hex"), TABLE, 2,
              "payload byte table, PRBS15 x^15 + x^14 + 1, one multiframe")
    report = []
    for builder in SCENARIOS:
        scenario = builder()
        if only and scenario.name not in only:
            continue
        run = ModelRun(scenario, scenario.golden)
        problems = run.check_guards()
        if problems:
            raise ValueError("%s: %s" % (scenario.name, "; ".join(problems[:4])))
        run.resolve()
        write_hex(os.path.join(directory, "scenario_%s.hex" % scenario.name), scenario_words(scenario, run), 8,
                  "scenario %s: line set-up, events, bench actions and expected multiframes" % scenario.name)
        if scenario.golden is not None:
            words = ["%08x" % scenario.golden[0], "%08x" % scenario.golden[1]] + ["%03x" % word for word in run.golden_bytes]
            write_hex(os.path.join(directory, "line_%s.hex" % scenario.name), words, None,
                      "line bus of scenario %s from byte %d, {spe, c1j1, data}" % (scenario.name, scenario.golden[0]))
        partial = [(key, value) for key, value in run.expectations().items() if value != PAYLOAD_PER_MULTIFRAME]
        report.append("%-10s records %4d, short or disturbed %s" % (
            scenario.name, len(run.expectations()), ", ".join("m%d/%d@%d%s%s" % (key[0], key[1], value & LIMIT_MASK, "f" if value & FILLER_ACCEPTED else "", "s" if value & SHORT else "") for key, value in sorted(partial))))
    slot_members = {0: (0, 0), 1: (1, 1), 2: (2, 2), 5: (7, 0)}
    out = build_output(None, slot_members, 50, 14, 3, 1000, 120)
    words = ["%08x" % len(out)] + ["%03x" % ((spe << 9) | (c1j1 << 8) | value) for spe, c1j1, value in out]
    write_hex(os.path.join(directory, "output_check.hex"), words, None,
              "output bus built by the model for the bench's own checker: slots 0-2 members 0-2 (SQ 0-2), slot 5 member 7, MFI 50/14, data from payload byte 1000")
    slot_plan, plans = pointer_check_bus()
    out = build_output_pointers(slot_plan, plans, 10)
    words = ["%08x" % len(out)] + ["%03x" % ((spe << 9) | (c1j1 << 8) | value) for spe, c1j1, value in out]
    write_hex(os.path.join(directory, "output_pointer_check.hex"), words, None,
              "output bus with justifications for the bench's own pointer checker: group 0 slots 0-2 members 0-2 "
              "(SQ 0-2), + in frames 4 and 8; group 1 slots 5-6 members 7 and 4 (SQ 0-1), - in frame 4 (J1 in H3), "
              "+ in frame 8 at 782")
    return report


# SELF-TEST


def pointer_join_bus():
    """Group 0 (slots 0 to 2) justifies up in frames 4 and 10, and slot 3 joins it with NDF
    at pointer 1 in frame 6. Group 1 (slots 5 and 6) justifies down at pointer 0 in frame 4,
    and slot 6 leaves it with NDF (782 to 0) in frame 7."""
    slot_plan = {0: (0, 0, 0), 1: (0, 1, 1), 2: (0, 2, 2), 3: (0, 3, 3, 6), 5: (1, 7, 0), 6: (1, 4, 1, 0, 7)}
    plans = {0: dict(mfi=50 * 16 + 14, data_start=200, read_multiframe=120, justifications={4: 1, 10: 1}),
             1: dict(mfi=9 * 16 + 15, data_start=10, read_multiframe=33, justifications={4: -1})}
    maps = [{0: 0, 1: 0, 2: 0, 5: 1, 6: 1}] * 6 + [{0: 0, 1: 0, 2: 0, 3: 0, 5: 1, 6: 1}] + [{0: 0, 1: 0, 2: 0, 3: 0, 5: 1}] * 7
    return slot_plan, plans, maps


def pointer_reset_bus():
    """Every slot sends filler in frames 5 and 6 after a line reset, and no group justifies
    in frames 5 to 12. Group 0 (slots 0 and 1, pointer 1 from frame 5) resumes with NDF in
    frame 7 and justifies up again in frame 15; group 1 (slot 5) stays at pointer 0 and
    resumes without NDF."""
    slot_plan = {0: (0, 0, 0), 1: (0, 1, 1), 5: (1, 7, 0)}
    plans = {0: dict(mfi=50 * 16 + 14, data_start=200, read_multiframe=120, justifications={4: 1, 11: 1, 15: 1}),
             1: dict(mfi=9 * 16 + 15, data_start=10, read_multiframe=33)}
    return slot_plan, plans, dict(filler=(5, 6), hold=(5, 12))


def pointer_faults(slot_plan, plans, good):
    """Wrong versions of the known-good pointer buses, each of which the checker must refuse
    for the reason given: (name, text of the expected problem, bus, checker arguments)."""
    row3 = 3 * ROW_BYTES
    groups = {slot: plan[0] for slot, plan in slot_plan.items()}
    starts = {group: [0] for group in plans}
    faults = []

    def changed(bus, changes):
        bad = list(bus)
        for position, item in changes:
            bad[position] = item
        return bad

    def fault(name, reason, bus, **check):
        check.setdefault("slot_groups", groups)
        check.setdefault("starts", starts)
        faults.append((name, reason, bus, check))

    # POINTER BYTES
    fault("a pointer step without justification", "without justification or NDF", changed(good, [
        (6 * FRAME_BYTES + row3 + 12 + slot, (0, 0, good[6 * FRAME_BYTES + row3 + 12 + slot][2] + 1)) for slot in (0, 1, 2)]))
    wrong = []
    for slot in (0, 1, 2):
        h1, h2 = pointer_bytes(NDF_NORMAL, 0 ^ D_BITS)
        wrong += [(4 * FRAME_BYTES + row3 + slot, (0, 0, h1)), (4 * FRAME_BYTES + row3 + 12 + slot, (0, 0, h2))]
    fault("D bits inverted at a positive justification", "H3", changed(good, wrong))
    fault("an unflagged H3 at a negative justification", "H3", changed(good, [
        (4 * FRAME_BYTES + row3 + 24 + slot, (0, 0, 0)) for slot in (5, 6)]))
    wrong = []
    for slot in (0, 1, 2):
        position = 6 * FRAME_BYTES + row3 + slot
        wrong.append((position, (0, 0, (NDF_NEW << 4) | (good[position][2] & 0x0F))))
    fault("NDF at an unchanged pointer", "NDF without a stop, join, leave, move or resume", changed(good, wrong))

    # J1 AND POH
    position = 6 * FRAME_BYTES + row3 + 36 + 12 * 1
    fault("J1 away from its pointer", "J1 at", changed(good, [
        (position, (1, 0, good[position][2])), (position + 12, (1, 1, good[position + 12][2]))]))
    position = 6 * FRAME_BYTES + 8 * ROW_BYTES + 36 + 12 * 1 + 1
    fault("a wrong MFI1", "MFI1", changed(good, [(position, (1, 0, good[position][2] ^ 0x01))]))

    # JUSTIFICATION SPACING
    closer = dict(plans)
    closer[0] = dict(plans[0], justifications={4: 1, 6: 1})
    fault("justifications two frames apart", "justification 2 frames after its justification",
          build_output_pointers(slot_plan, closer, 10))
    early = dict(plans)
    early[1] = dict(plans[1], justifications={1: -1, 8: 1})
    fault("a justification one frame after the start", "justification 1 frames after the start",
          build_output_pointers(slot_plan, early, 10))
    alone = dict(plans)
    alone[2] = dict(plans[0], justifications={4: 1})
    alone_slots = dict(slot_plan)
    alone_slots[2] = (2,) + slot_plan[2][1:]
    fault("a member that justifies without its group", "slots differ", build_output_pointers(alone_slots, alone, 10))

    # MEMBER CONTENT
    behind = dict(plans)
    behind[2] = dict(plans[0], data_start=plans[0]["data_start"] + 1)
    behind_slots = dict(slot_plan)
    behind_slots[1] = (2,) + slot_plan[1][1:]
    fault("a member one byte behind its group", "sends payload byte", build_output_pointers(behind_slots, behind, 10))
    behind[2] = dict(plans[0], read_multiframe=plans[0]["read_multiframe"] - 1)
    fault("a member one multiframe behind its group", "sends payload byte",
          build_output_pointers(behind_slots, behind, 10))
    # slot 2's VC-3 of area 5 all zero, with B3 of every later VC-3 made to match
    bad = list(good)
    j1 = [index for index in range(5 * FRAME_BYTES, len(bad)) if index % 12 == 2 and bad[index][0] and bad[index][1]]
    positions = [index for index in range(j1[0], j1[1], 12) if bad[index][0]]
    for index in positions:
        bad[index] = (1, bad[index][1], 0)
    change = None
    for first in j1[1:]:
        spe_bytes = [index for index in range(first, min(first + 2 * ROW_BYTES, len(bad)), 12) if bad[index][0]]
        if len(spe_bytes) > 87:
            change = bad[spe_bytes[87]][2] if change is None else change
            bad[spe_bytes[87]] = (1, 0, bad[spe_bytes[87]][2] ^ change)
    fault("a member slot with an unequipped VC-3 while its group runs", "unequipped VC-3 while group 0 runs", bad)

    # JOIN, LEAVE AND LINE RESET
    join_plan, join_plans, maps = pointer_join_bus()
    late = dict(join_plans)
    late[0] = dict(join_plans[0], justifications={4: 1, 8: 1})
    fault("a justification two frames after a join", "justification 2 frames after the join of slot 3",
          build_output_pointers(join_plan, late, 14), slot_groups=maps)
    joined = build_output_pointers(join_plan, join_plans, 14)
    position = 6 * FRAME_BYTES + row3 + 3
    fault("a join at pointer 1 without NDF", "without justification or NDF",
          changed(joined, [(position, (0, 0, (NDF_NORMAL << 4) | (joined[position][2] & 0x0F)))]), slot_groups=maps)
    reset_plan, reset_plans, line_reset = pointer_reset_bus()
    reset_groups = {slot: plan[0] for slot, plan in reset_plan.items()}
    window = dict(filler=range(5, 7), hold=range(5, 13))
    resumed = build_output_pointers(reset_plan, reset_plans, 17, line_reset)
    position = 7 * FRAME_BYTES + row3 + 5
    fault("NDF at a resume at pointer 0", "where it resumes group 1 at pointer 0, expected no NDF",
          changed(resumed, [(position, (0, 0, (NDF_NEW << 4) | (resumed[position][2] & 0x0F)))]),
          slot_groups=reset_groups, **window)
    unheld = build_output_pointers(reset_plan, reset_plans, 17, dict(line_reset, hold=(0, -1)))
    fault("a justification in the hold after a line reset", "hold after a line reset", unheld,
          slot_groups=reset_groups, **window)
    return faults


def delay_selftest():
    """The delay and ALARM rules on four groups of two members: exactly 24 multiframes in one
    column (group 0), 20 bytes more (group 1), exactly 24 with the faster member's byte first
    (group 2, which the model must refuse), and 33 multiframes (group 3). Then a clearing
    write of every bit, after which group 3's bits must come back and group 1's must not,
    once member 3 has left."""
    failures = []
    scenario = Scenario("delay selftest")
    idle_slots(scenario, 0)
    for slot, pointer, base in ((0, 200, 176), (1, 200, 200), (2, 300, 176), (3, 280, 200), (4, 90, 200),
                                (5, 90, 176), (6, 50, 167), (7, 50, 200)):
        scenario.delayed(slot, 0, pointer, slot % 2, base=base)
    groups = {group: [2 * group, 2 * group + 1] for group in range(4)}
    scenario.provision(frames(1.0), groups, {group: 12 for group in groups}, check_map=False)
    scenario.write(frames(19.0), REG_MEMBER_CFG + 3, 0)
    scenario.write(frames(19.5), REG_ALARM, ALARM_BITS)
    scenario.end = frames(20.5)
    run = ModelRun(scenario)
    try:
        for group, wanted in {0: (18143, 18144), 3: (24947, 24948)}.items():
            found = run.delay_range(group, frames(18.8))
            if found != wanted:
                failures.append("delay of group %d is %s, expected %s" % (group, found, wanted))
        if run.delay_range(1, frames(18.8))[0] <= WARN_BURSTS:
            failures.append("group 1 not above the warning limit: %s" % (run.delay_range(1, frames(18.8)),))
        for time, wanted in ((18.9, 0x0508), (20.2, 0x0408)):
            value = run.alarm_value(0x058B, frames(time))
            if value != wanted:
                failures.append("ALARM reads %04x at bus frame %.1f, expected %04x" % (value, time, wanted))
    except ValueError as error:
        failures.append(str(error))
    try:
        run.alarm_bit(9, frames(18.9))
        failures.append("a distance over the limit for one bus byte at a time is taken as decided")
    except ValueError:
        pass
    return failures


def selftest(corrupt):
    failures = []

    def check(condition, text):
        if not condition:
            failures.append(text)

    check(len(WINDOWS) == PAYLOAD_PER_MULTIFRAME - 2, "difference windows not unique")
    check(decode(5, [payload(5, 300, index) for index in (7, 8, 9)], 290, 310) == (300, 7), "decode of member 5")
    check(decode(5, [payload(5, 44, index) for index in (7, 8, 9)], 290, 310) is None, "decode outside window")
    check(member_code(3, 10) != member_code(3, 10 + 256), "codes of two MFI cycles equal")

    # twelve members enabled in bus frame 1, first marks for multiframe 202; member 4 with
    # justifications, member 6 with a new pointer two rows early in frame 9 of 202, member 8
    # with three wrong MFI1 values (loss, relock in 203), member 9 with one (no loss),
    # member 10 with no J1 in three whole frames (loss, relock in 203), member 11 in two
    scenario = Scenario("selftest")
    for slot in range(MEMBERS):
        scenario.delayed(slot, slot % 4, 37 * slot + 5, slot)
    for frame_number, sign in ((3, 1), (7, -1), (11, 1), (15, -1), (23, 1), (27, -1)):
        scenario.justifications[(frame_number, 4)] = sign
    scenario.moves[(6, 202, 9)] = VC3_BYTES - 2 * VC3_COLUMNS
    for frame in (5, 6, 7):
        scenario.h4_errors[(8, 202, frame)] = 0x0C
    scenario.h4_errors[(9, 202, 6)] = 0x0C
    scenario.silences[(10, 202, 4)] = 3
    scenario.silences[(11, 202, 4)] = 2
    for member in range(MEMBERS):
        scenario.write(frames(1.2) + ACTION_SPACING * member, REG_MEMBER_CFG + member, 1)
    scenario.end = frames(56)
    if corrupt:
        # wrong input: member 7's MFI skips two frames, and an output B3 byte is changed below
        scenario.jumps[(7, 202, 3)] = (202, 5)
    run = ModelRun(scenario)
    expected = run.expectations()
    for member in range(MEMBERS):
        for multiframe in (202, 203):
            limit = expected.get((member, multiframe))
            if member in (8, 10) and multiframe == 202:
                check(limit & LIMIT_MASK < PAYLOAD_PER_MULTIFRAME and limit & FILLER_ACCEPTED,
                      "member %d multiframe 202 cut by the loss (got %s)" % (member, limit))
            elif member in (8, 10) and multiframe == 203:
                check(limit is None, "member %d relocked too early" % member)
            elif member == 6 and multiframe == 202:
                check(limit == SHORT | (9 * PAYLOAD_PER_FRAME + 7 * 84), "pointer move: member 6 exact up to %s" % limit)
                check(run.tails().get((6, 202)) == (PAYLOAD_PER_MULTIFRAME - 2 * 84, 2 * 84),
                      "pointer move: member 6 stores %s (bytes, distance)" % (run.tails().get((6, 202)),))
            else:
                check(limit == PAYLOAD_PER_MULTIFRAME, "member %d multiframe %d exact (got %s)" % (member, multiframe, limit))
    check(expected.get((8, 204)) == PAYLOAD_PER_MULTIFRAME, "member 8 back in 204")
    check(run.lock_at(9, frames(30)), "one wrong MFI1 lost lock")
    check(not run.lock_at(8, frames(30)), "three wrong MFI1 kept lock")
    check(run.lock_at(8, frames(40)), "member 8 did not relock")
    # member 10's last J1 in bus frame 23, loss at the C1 that ends frame 26
    check(run.lock_at(10, frames(26.9)) and not run.lock_at(10, frames(27.1)), "member 10 lost lock away from bus frame 27")
    check(run.lock_at(10, frames(42)), "member 10 did not relock")
    check(run.lock_at(11, frames(30)), "two frames without J1 lost lock")
    check(not run.check_guards(), "enables meet a frame 0: %s" % run.check_guards()[:1])
    slot_members = {0: (0, 0), 1: (1, 1), 4: (3, 0)}
    out = build_output(None, slot_members, 7, 14, 3, 100, 9)
    if corrupt:
        out[2 * FRAME_BYTES + 4 * ROW_BYTES + 36] = (1, 0, 0x55)
    check(not check_output(out, slot_members), "output B3: %s" % check_output(out, slot_members)[:2])

    # output pointers: good buses pass, and every kind of bad pointer sequence is refused
    slot_plan, plans = pointer_check_bus()
    groups = {slot: plan[0] for slot, plan in slot_plan.items()}
    members = {slot: plan[1] for slot, plan in slot_plan.items()}
    sqs = {slot: plan[2] for slot, plan in slot_plan.items()}
    starts = {group: [0] for group in plans}
    good = build_output_pointers(slot_plan, plans, 10)
    if corrupt:
        # wrong input: group 0's pointer steps up in frame 6 without a justification
        for slot in (0, 1, 2):
            spe, c1j1, value = good[6 * FRAME_BYTES + 3 * ROW_BYTES + 12 + slot]
            good[6 * FRAME_BYTES + 3 * ROW_BYTES + 12 + slot] = (spe, c1j1, value + 1)
    problems, events = check_output_pointers(good, groups, members, sqs, starts=starts)
    check(not problems, "output pointers: %s" % problems[:3])
    justified = sorted((frame, group, kind) for frame, group, kind, _ in events if kind in "+-")
    check(justified == [(4, 0, "+"), (4, 1, "-"), (8, 0, "+"), (8, 1, "+")], "output pointer events %s" % justified)
    stopped = dict(plans)
    stopped[1] = dict(plans[1], justifications={4: -1}, stop=7)
    stop_bus = build_output_pointers(slot_plan, stopped, 10)
    stop_maps = [groups] * 7 + [{slot: group for slot, group in groups.items() if group == 0}] * 3
    problems, events = check_output_pointers(stop_bus, stop_maps, members, sqs, starts=starts)
    check(not problems and (7, 1, "new", (5,)) in events and (7, 1, "stop", ()) in events,
          "group stop with NDF: %s %s" % (problems[:3], events))
    for slot in (5, 6):
        position = 7 * FRAME_BYTES + 3 * ROW_BYTES + slot
        stop_bus[position] = (0, 0, (NDF_NORMAL << 4) | (stop_bus[position][2] & 0x0F))
    check(check_output_pointers(stop_bus, stop_maps, members, sqs, starts=starts)[0],
          "output pointer checker accepts a stop without NDF")
    join_plan, join_plans, maps = pointer_join_bus()
    join_members = {slot: plan[1] for slot, plan in join_plan.items()}
    join_sqs = {slot: plan[2] for slot, plan in join_plan.items()}
    problems, events = check_output_pointers(build_output_pointers(join_plan, join_plans, 14), maps, join_members,
                                             join_sqs, starts=starts)
    check(not problems and justification_counts(events, 0) == (2, 0) and (6, 0, "new", (3,)) in events
          and (7, 1, "new", (6,)) in events, "join and leave: %s %s" % (problems[:3], events))
    reset_plan, reset_plans, line_reset = pointer_reset_bus()
    problems, events = check_output_pointers(build_output_pointers(reset_plan, reset_plans, 17, line_reset),
                                             {slot: plan[0] for slot, plan in reset_plan.items()},
                                             {slot: plan[1] for slot, plan in reset_plan.items()},
                                             {slot: plan[2] for slot, plan in reset_plan.items()},
                                             starts=starts, filler=range(5, 7), hold=range(5, 13))
    check(not problems and sorted(frame for frame, group, kind, _ in events if kind == "+") == [4, 15]
          and sorted(slots for frame, group, kind, slots in events if kind == "new") == [(0,), (1,)],
          "line reset: %s %s" % (problems[:3], events))
    for text, reason, bad, arguments in pointer_faults(slot_plan, plans, good):
        fault_members = join_members if arguments["slot_groups"] is maps else members
        fault_sqs = join_sqs if arguments["slot_groups"] is maps else sqs
        problems, _ = check_output_pointers(bad, slot_members=fault_members, slot_sq=fault_sqs, **arguments)
        check(any(reason in line for line in problems),
              "output pointer checker accepts %s, or refuses it for another reason: %s" % (text, problems[:2]))
    for text in delay_selftest():
        check(False, text)
    for text in failures:
        print("SELFTEST FAIL: %s" % text)
    if failures:
        return 1
    print("SELFTEST PASS")
    return 0


def frame_list(text):
    """Bus frames from "first-last" ranges separated by commas."""
    numbers = []
    for item in filter(None, text.split(",")):
        first, _, last = item.partition("-")
        numbers += range(int(first), int(last or first) + 1)
    return numbers


def check_capture(arguments):
    words = []
    with open(arguments.check_output) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    if words and len(words) - 1 == words[0]:
        words = words[1:]
    out = [((word >> 9) & 1, (word >> 8) & 1, word & 0xFF) for word in words]
    if len(out) < 2 * FRAME_BYTES or not out[0] == (0, 1, 0):
        print("OUTPUT CHECK FAIL: the capture must start at a C1 and hold two frames at least")
        return 1
    frames_count = len(out) // FRAME_BYTES

    # slot:group:member:sq, with the bus frames from which and up to which the slot is in the group
    maps = [{} for _ in range(frames_count)]
    members, sqs = {}, {}
    for item in filter(None, arguments.slots.split(",")):
        fields = [int(field) for field in item.split(":")]
        slot, group, member, sq = fields[:4]
        first = fields[4] if len(fields) > 4 else 0
        last = fields[5] if len(fields) > 5 else frames_count
        members[slot], sqs[slot] = member, sq
        for frame_number in range(first, min(last, frames_count)):
            maps[frame_number][slot] = group
    starts = None
    if arguments.starts:
        starts = {}
        for item in arguments.starts.split(","):
            group, frame_number = (int(field) for field in item.split(":"))
            starts.setdefault(group, []).append(frame_number)
    problems, events = check_output_pointers(out, maps, members, sqs, allow_gaps=arguments.gaps, limit=50,
                                             starts=starts, filler=frame_list(arguments.filler),
                                             hold=frame_list(arguments.hold))
    groups = sorted(set(group for frame_map in maps for group in frame_map.values()))
    for group in groups:
        positive, negative = justification_counts(events, group)
        new_data = sum(len(slots) for _, event_group, kind, slots in events if event_group == group and kind == "new")
        print("group %d: %d positive, %d negative, %d slot frames with NDF in %d frames"
              % (group, positive, negative, new_data, frames_count))
    for item in arguments.justified:
        group, positive_low, positive_high, negative_low, negative_high = (int(field) for field in item.split(":"))
        positive, negative = justification_counts(events, group)
        if not (positive_low <= positive and (positive_high < 0 or positive <= positive_high)
                and negative_low <= negative and (negative_high < 0 or negative <= negative_high)):
            problems.append("group %d: %d positive and %d negative justifications, expected %s" % (group, positive, negative, item))
    for text in problems:
        print("OUTPUT CHECK FAIL: %s" % text)
    if problems:
        return 1
    print("OUTPUT CHECK PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Toubkal-DDC reference model")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--corrupt", action="store_true", help="self-test on a deliberately wrong input")
    parser.add_argument("--vectors", metavar="DIR")
    parser.add_argument("--windows", metavar="SCENARIO",
                        help="start, fill and first justifications of every group of a scenario")
    parser.add_argument("--only", nargs="*", help="scenarios to write (default all)")
    parser.add_argument("--check-output", metavar="FILE",
                        help="check a captured output bus from a C1, one {spe, c1j1, data} word a line in hex")
    parser.add_argument("--slots", default="",
                        help="member slots of the capture as slot:group:member:sq[:first[:last]], separated by "
                             "commas, in the group from the H1 of bus frame first up to that of frame last")
    parser.add_argument("--starts", default="", help="group starts as group:frame, separated by commas")
    parser.add_argument("--filler", default="", help="bus frames in which a slot may send filler, as first-last")
    parser.add_argument("--hold", default="", help="bus frames without justification, as first-last")
    parser.add_argument("--justified", action="append", default=[], metavar="GROUP:PMIN:PMAX:NMIN:NMAX",
                        help="required counts of positive and negative justifications (maximum -1: any)")
    parser.add_argument("--gaps", action="store_true", help="accept zero bytes where a group underflows")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(arguments.corrupt)
    if arguments.windows:
        return print_windows(arguments.windows)
    if arguments.check_output:
        return check_capture(arguments)
    if arguments.vectors:
        for line in generate(arguments.vectors, arguments.only):
            print(line)
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
