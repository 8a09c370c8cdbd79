#!/usr/bin/env python3
import argparse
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
        self.closed = False
        self.cut = False

    def store(self, value, time, position):
        """position: the line's multiframe count and byte index of the byte, as one number."""
        if self.closed:
            return
        if self.count == START_BYTES - 1:
            self.ready = time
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

    def close(self, member, cut):
        slot = self.slots[member]
        if slot.record is not None:
            slot.record.closed = True
            slot.record.cut = cut
            slot.record = None

    def cut(self, member, time):
        self.close(member, True)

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
        self.close(slot.member, False)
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

FIGURES = {"workload_start_ns": 1, "workload_end_ns": 2, "idle_start_ns": 3, "idle_end_ns": 4}

FILLER_ACCEPTED = 0x8000
# A short multiframe closed by its next mark with no loss: its stored bytes and the zero
# padding of its last burst are known (see ModelRun.tails).
SHORT = 0x4000
LIMIT_MASK = 0x3FFF

KIND_UNEQUIPPED = 0
KIND_MEMBER = 1
KIND_FREE = 2

REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_MBIST_RESULT = 0x03
REG_ALARM = 0x04
REG_LOCK = 0x05
REG_RUNNING = 0x06
REG_MEMBER_CFG = 0x10
REG_GROUP_CFG = 0x20
REG_GROUP_DELAY = 0x30
REG_MEMBER_SQ = 0x40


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
        self.quiet = []
        self.golden = None
        self.output_check = False
        self.output_minimums = []
        self.write_windows = []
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

    def map_slot(self, time, slot, kind, member=0, group=0, sq=0):
        self.act(time, OP_MAP, slot, kind, member, group, sq)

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

    def map_groups(self, time, groups, bases):
        used = {}
        for group in sorted(groups):
            for member in groups[group]:
                used[bases[group] + self.members[member]["sq"]] = (member, group)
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

    def expect_lock(self, time):
        self.lock_checks.append(len(self.actions))
        self.expect(time, REG_LOCK, 0x0FFF, 0)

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
        the group leaves one multiframe every 16 frames from its start, and a multiframe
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
        return count - BURST_BYTES, start

    def loss_before(self, member, time):
        """Time of the member's last loss of lock before time, or None."""
        loss = None
        for change, state in self.receiver.slots[member].lock_history[1:]:
            if change <= time and not state:
                loss = change
        return loss

    def resolve(self):
        for entry in self.scenario.output_minimums:
            index, member, members, after, floor, filler = entry[:6]
            until = entry[6] if len(entry) > 6 else None
            action = self.scenario.actions[index]
            if until is not None:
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
        for index in self.scenario.sq_checks:
            action = self.scenario.actions[index]
            member = action[2] - REG_MEMBER_SQ
            sq = self.sq_at(member, action[1])
            if sq is None:
                raise ValueError("%s: member %d has no mark before %d" % (self.scenario.name, member, action[1]))
            action[4] = sq & 0xF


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


def slot_checks(scenario, groups, bases, after=0, floor=500, slots=None):
    """Output checks of every member slot: (slot, member, members of its group, after, floor)."""
    checks = []
    for group in sorted(groups):
        for member in groups[group]:
            slot = bases[group] + scenario.members[member]["sq"]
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
    scenario.act(frames(19.7), OP_FIGURE, FIGURES["workload_start_ns"])
    scenario.act(frames(19.7), OP_CAPACITY, 0)
    for member in (0, 2, 6, 9, 11):
        scenario.expect_sq(frames(21) + member * ACTION_SPACING, member)
    scenario.expect_lock(frames(21.8))
    scenario.act(frames(22.7), OP_FIGURE, FIGURES["workload_end_ns"])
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
    # group 3: one member
    scenario.delayed(8, 3, 222, 0)
    idle_slots(scenario, 9)
    groups = {0: [0, 1, 2, 3], 1: [4, 5], 2: [6, 7], 3: [8]}
    bases = {0: 0, 1: 4, 2: 6, 3: 8}
    scenario.start()
    time = scenario.provision(PROVISION_TIME, groups, bases)
    # groups 1 and 2 cannot be read within the run, and what their slots carry is not specified
    for slot in (4, 5, 6, 7):
        scenario.map_slot(time, slot, KIND_FREE)
    scenario.poll(frames(22.2), REG_RUNNING, 0x9, 0x9, frames(1.5))
    scenario.act(frames(23.0), OP_DELAY, 0, 0x00F, 12)
    scenario.act(frames(23.2), OP_DELAY, 1, 0x030, 12)
    scenario.act(frames(23.4), OP_DELAY, 2, 0x0C0, 12)
    scenario.act(frames(23.6), OP_DELAY, 3, 0x100, 12)
    scenario.expect(frames(23.8), REG_ALARM, 0x0F, 0x04)
    scenario.expect(frames(23.85), REG_RUNNING, 0x0F, 0x09)
    # a clearing write to group 0's clear bit changes nothing; group 2 stays over the limit
    scenario.write(frames(23.9), REG_ALARM, 0x01)
    scenario.expect(frames(23.95), REG_ALARM, 0x0F, 0x04)
    scenario.expect_lock(frames(24.2))
    scenario.finish(frames(24.8), slot_checks(scenario, {0: groups[0], 3: groups[3]}, bases), 0x7B, 0x00)
    return scenario


def scenario_delay64():
    scenario = Scenario("delay64")
    # member 1 trails member 0 by 504 frames (63 ms), member 2 by 200 frames
    scenario.delayed(0, 0, 111, 0)
    scenario.delayed(1, 504 % 16, 444, 1, base=200 - 504 // 16)
    scenario.delayed(2, 200 % 16, 20, 2, base=200 - 200 // 16)
    idle_slots(scenario, 3)
    groups = {0: [0, 1, 2]}
    bases = {0: 3}
    scenario.start()
    scenario.provision(PROVISION_TIME, groups, bases)
    scenario.poll(frames(500), REG_RUNNING, 0x1, 0x1, frames(30))
    scenario.act(frames(532), OP_DELAY, 0, 0x007, 12)
    scenario.expect(frames(532.2), REG_ALARM, 0x0F, 0x00)
    scenario.finish(frames(534), slot_checks(scenario, groups, bases, floor=6000), 0x7F, 0x00)
    return scenario


def scenario_pointer():
    scenario = Scenario("pointer")
    groups = {0: [0, 1, 2, 9], 1: [3]}
    bases = {0: 0, 1: 5}
    scenario.delayed(0, 0, 300, 0)
    scenario.delayed(1, 0, 90, 1)
    scenario.delayed(2, 0, 450, 2)
    scenario.delayed(3, 0, 200, 0)
    idle_slots(scenario, 4)
    scenario.delayed(9, 0, 250, 3)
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
    scenario.start()
    scenario.provision(PROVISION_TIME, groups, bases)
    scenario.poll(frames(19.2), REG_RUNNING, 0x3, 0x3, frames(1.5))
    scenario.expect_lock(frames(33.5))
    scenario.expect(frames(33.7), REG_RUNNING, 0x3, 0x3)
    # member 1's short multiframe is exact up to the move (9,660 bytes), member 9's up to
    # 8,903 bytes, and their next multiframes must then be exact from byte 0
    checks = slot_checks(scenario, groups, bases)
    checks[1] = (1, 1, groups[0], 0, 9660 + 300)
    checks[3] = (3, 9, groups[0], 0, 8903 + 300)
    scenario.finish(frames(36.75), checks, 0x7F, 0x00)
    scenario.golden = (frames(29), frames(3))
    return scenario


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
    scenario.finish(frames(57.5), slot_checks(scenario, groups, bases), 0x7F, 0x00)
    # line source compared with the model from before the silences to member 7's next J1
    scenario.golden = (frames(25.2), frames(3.35))
    return scenario


def scenario_groups():
    scenario = Scenario("groups")
    plan = {0: (0, 0), 1: (1, 1), 2: (1, 2), 3: (0, 3), 4: (2, 0), 5: (3, 1), 6: (17, 0), 7: (17, 1)}
    for member, (delay, sq) in plan.items():
        scenario.delayed(member, delay, 35 * member + 4, sq)
    idle_slots(scenario, 8)
    first = {0: [0, 1, 2, 3], 1: [4, 5]}
    bases = {0: 0, 1: 6, 2: 10}
    scenario.start()
    scenario.provision(PROVISION_TIME, first, bases)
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
    scenario.poll(frames(21.2), REG_RUNNING, 0x3, 0x3, frames(1.5))
    # group 1 loses member 5: its slot goes unequipped
    scenario.write(frames(36.3), REG_MEMBER_CFG + 5, 0)
    scenario.map_slot(frames(36.3), 7, KIND_FREE)
    scenario.map_slot(frames(37.3), 7, KIND_UNEQUIPPED)
    scenario.expect_lock(frames(37.5))
    scenario.expect(frames(37.6), REG_RUNNING, 0x7, 0x7)
    scenario.expect_sq(frames(37.7), 3)
    scenario.finish(frames(37.8), [(0, 0, [0, 1, 2, 3]), (6, 4, [4, 5])] + slot_checks(scenario, {2: [6, 7]}, bases), 0x7F, 0x00)
    return scenario


def reset_line(scenario):
    groups = {0: [0, 1, 2], 1: [3, 4]}
    bases = {0: 0, 1: 4}
    for slot, (pointer, sq) in enumerate([(10, 0), (60, 1), (120, 2), (95, 0), (30, 1)]):
        scenario.delayed(slot, 0, pointer, sq)
    idle_slots(scenario, 5)
    return groups, bases


def scenario_line_reset():
    scenario = Scenario("line_reset")
    groups, bases = reset_line(scenario)
    # the line's MFI restarts at frame 0 right after the reset, to relock without waiting
    realign(scenario, range(5), 20)
    scenario.start()
    scenario.provision(PROVISION_TIME, groups, bases)
    scenario.poll(frames(18.95), REG_RUNNING, 0x3, 0x3, frames(1.0))
    reset = frames(19.2)
    scenario.act(reset, OP_RESYNC, 1)
    scenario.act(reset, OP_RESTART, 0xF)
    scenario.act(reset, OP_POH, 0)
    scenario.write(reset, REG_CONTROL, 0x1)
    scenario.act(reset + 400, OP_LOUT_ZERO, 1)
    scenario.expect(reset + 450, REG_CONTROL, 0xFFFF, 0x0001)
    scenario.expect(reset + 750, REG_MEMBER_CFG + 0, 0xFFFF, 0x0001)
    scenario.act(reset + 1050, OP_LOUT_ZERO, 0)
    scenario.write(reset + 1050, REG_CONTROL, 0x0)
    scenario.expect(reset + 1050 + ACTION_SPACING, REG_ID, 0xFFFF, 0x7DDC)
    scenario.act(frames(21.0), OP_POH, 1)
    scenario.act(frames(21.0), OP_RESYNC, 0)
    scenario.expect_lock(frames(22.6))
    scenario.act(frames(37.0), OP_RESTART, 0)
    scenario.finish(frames(38.6), slot_checks(scenario, groups, bases, after=reset, floor=400), 0x3F, 0x00)
    return scenario


def scenario_core_reset():
    scenario = Scenario("core_reset")
    groups, bases = reset_line(scenario)
    scenario.start()
    scenario.provision(PROVISION_TIME, groups, bases)
    scenario.poll(frames(18.95), REG_RUNNING, 0x3, 0x3, frames(1.0))
    reset = frames(32.6)
    scenario.act(reset, OP_RESTART, 0xF, 0xF)
    scenario.act(reset, OP_POH, 0)
    scenario.write(reset, REG_CONTROL, 0x2)
    scenario.expect(reset + 450, REG_CONTROL, 0xFFFF, 0x0002)
    scenario.expect(reset + 750, REG_MEMBER_CFG + 4, 0xFFFF, 0x0001 | (1 << 1))
    scenario.expect(reset + 1050, REG_GROUP_CFG + 1, 0xFFFF, 4)
    scenario.write(reset + 1350, REG_CONTROL, 0x0)
    scenario.expect(reset + 1350 + ACTION_SPACING, REG_ID, 0xFFFF, 0x7DDC)
    scenario.expect_lock(frames(33.5))
    scenario.act(frames(34.95), OP_POH, 1)
    scenario.act(frames(35.3), OP_RESTART, 0)
    scenario.finish(frames(36.5), slot_checks(scenario, groups, bases, after=reset + 1350, floor=400), 0x3F, 0x00)
    return scenario


def scenario_chip_reset():
    scenario = Scenario("chip_reset")
    groups, bases = reset_line(scenario)
    realign(scenario, range(5), 21)
    scenario.start()
    scenario.provision(PROVISION_TIME, groups, bases)
    scenario.poll(frames(18.95), REG_RUNNING, 0x3, 0x3, frames(1.0))
    reset = frames(19.2)
    scenario.act(reset, OP_RESYNC, 1)
    scenario.act(reset, OP_RESTART, 0xF)
    scenario.act(reset, OP_POH, 0)
    for slot in range(MEMBERS):
        scenario.map_slot(reset, slot, KIND_FREE)
    scenario.act(reset, OP_CHIP_RESET, 12, 0x7DDC)
    # no member is enabled after the reset, so the output bus is all zero until provisioning
    scenario.act(reset + 250, OP_LOUT_ZERO, 1)
    scenario.idle_bus = True
    scenario.expect(reset + 300, REG_MEMBER_CFG + 0, 0xFFFF, 0x0000)
    scenario.expect(reset + 560, REG_LOCK, 0xFFFF, 0x0000)
    scenario.expect(reset + 820, REG_ALARM, 0xFFFF, 0x0000)
    scenario.poll(reset + 1100, REG_STATUS, 0x0001, 0x0001, frames(1.2))
    scenario.provision(frames(20.2), groups, bases)
    scenario.act(frames(22), OP_POH, 1)
    scenario.act(frames(22), OP_RESYNC, 0)
    scenario.expect_lock(frames(23.6))
    scenario.act(frames(38.1), OP_RESTART, 0)
    scenario.finish(frames(39.5), slot_checks(scenario, groups, bases, after=reset, floor=400), 0x7F, 0x00)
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
    scenario.finish(frames(23.4), slot_checks(scenario, groups, bases), 0x7F, 0x00)
    return scenario


def scenario_mbist():
    scenario = Scenario("mbist")
    scenario.start()
    scenario.map_groups(0, {}, {})
    time = frames(1.0)
    scenario.write(time, REG_CONTROL, 0x2)
    scenario.write(time + ACTION_SPACING, REG_CONTROL, 0x6)
    scenario.expect(time + 2 * ACTION_SPACING, REG_CONTROL, 0xFFFF, 0x0002)
    scenario.poll(time + 3 * ACTION_SPACING, REG_STATUS, 0x0018, 0x0010, frames(4))
    scenario.expect(time + 4 * ACTION_SPACING, REG_MBIST_RESULT, 0xFFFF, 0x007F)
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
    scenario.expect(time + 6 * ACTION_SPACING, 0x07, 0xFFFF, 0x0000)
    scenario.expect(time + 7 * ACTION_SPACING, 0x7F, 0xFFFF, 0x0000)
    scenario.expect(time + 8 * ACTION_SPACING, REG_GROUP_DELAY + 3, 0xFFFF, 0x0000)
    scenario.expect(time + 9 * ACTION_SPACING, REG_CONTROL, 0xFFFF, 0x0000)
    scenario.finish(time + 10 * ACTION_SPACING, [], 0x7F, 0x00)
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
    groups = {0: [0, 1], 1: [2, 3]}
    bases = {0: 0, 1: 2}
    scenario.start()
    scenario.provision(PROVISION_TIME, groups, bases)
    scenario.write(frames(18.6), REG_MEMBER_CFG + 0, 0)
    scenario.write(frames(18.85), REG_MEMBER_CFG + 0, 1)
    scenario.poll(frames(19.9), REG_RUNNING, 0x2, 0x2, frames(1.5))
    scenario.expect_lock(frames(30.5))
    scenario.poll(frames(30.7), REG_RUNNING, 0x3, 0x3, frames(5.5))
    scenario.filler_seen(frames(36.8), 2, 2, groups[1])
    scenario.finish(frames(37.85), slot_checks(scenario, {0: [0, 1]}, bases, after=frames(18.85))
                    + slot_checks(scenario, {1: [2, 3]}, bases, slots=(3,)), 0x7F, 0x00)
    return scenario


SCENARIOS = [
    scenario_workload, scenario_capacity, scenario_delay, scenario_pointer, scenario_h4,
    scenario_groups, scenario_line_reset, scenario_core_reset, scenario_chip_reset,
    scenario_idle, scenario_mbist, scenario_stale, scenario_delay64,
]


# OUTPUT FRAME
# Pointer 0 in every slot: J1 in row 3 after H3. H1 = 0x68, H2 = 0x00, other transport
# overhead zero. A member slot carries J1 0, B3, C2 0x1B, H4 and the aligned payload.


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
        words += action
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
    return report


# SELF-TEST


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
    for text in failures:
        print("SELFTEST FAIL: %s" % text)
    if failures:
        return 1
    print("SELFTEST PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Toubkal-DDC reference model")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--corrupt", action="store_true", help="self-test on a deliberately wrong input")
    parser.add_argument("--vectors", metavar="DIR")
    parser.add_argument("--only", nargs="*", help="scenarios to write (default all)")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(arguments.corrupt)
    if arguments.vectors:
        for line in generate(arguments.vectors, arguments.only):
            print(line)
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
