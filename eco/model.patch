--- a/model/reference.py
+++ b/model/reference.py
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
 import argparse
+import bisect
 import os
 import sys
 
@@ -256,6 +257,7 @@
         self.bursts = []
         self.closed = False
         self.cut = False
+        self.end = None
 
     def store(self, value, time, position):
         """position: the line's multiframe count and byte index of the byte, as one number."""
@@ -328,15 +330,16 @@
         self.line_reset = False
         self.core_reset = False
 
-    def close(self, member, cut):
+    def close(self, member, cut, time):
         slot = self.slots[member]
         if slot.record is not None:
             slot.record.closed = True
             slot.record.cut = cut
+            slot.record.end = time
             slot.record = None
 
     def cut(self, member, time):
-        self.close(member, True)
+        self.close(member, True, time)
 
     def event(self, time, kind, member=None, value=None):
         if kind == "enable":
@@ -409,7 +412,7 @@
             slot.record.store(value, time, self.source.slots[slot_number].position)
 
     def mark(self, slot, time):
-        self.close(slot.member, False)
+        self.close(slot.member, False, time)
         slot.sq_mark = slot.sq_received
         if self.core_reset:
             return
@@ -474,6 +477,8 @@
 OP_NO_WRITES = 18
 OP_JUSTIFIED = 19
 OP_RESUME_CHECK = 20
+OP_RANGE = 21
+OP_CLEAR_SWEEP = 22
 FULL_RATE = -2                    # minimum of justifications at the full rate from the latest start
 WINDOW_COUNT = -3                 # minimum of justifications: the fewest that output_fill gives at any lags
 
@@ -497,11 +502,33 @@
 REG_ALARM = 0x04
 REG_LOCK = 0x05
 REG_RUNNING = 0x06
+REG_REVISION = 0x07
 REG_MEMBER_CFG = 0x10
 REG_GROUP_CFG = 0x20
 REG_GROUP_DELAY = 0x30
 REG_MEMBER_SQ = 0x40
 
+REVISION = 0x0001
+ALARM_BITS = 0x07FF               # delay alarm 3:0, overflows and underflow 6:4, DELAY_WARN 10:7
+
+# DELAY PASS
+# The alignment monitor's status scan computes each group's delay once per pass of 48 core
+# cycles (specification, Output pointer design). A read of ALARM captures at least 64 core
+# cycles after the write before it, since a transaction at 12.5 MHz takes eight SPI bits
+# to complete its address, so a bit that a group over the limit sets at every pass always
+# reads 1 after a clearing write.
+DELAY_PASS = 48
+WARN_BURSTS = 18144               # 48 ms, 24 multiframes of 756 bursts
+ALARM_BURSTS = 24192              # 64 ms
+BURSTS_PER_MULTIFRAME = PAYLOAD_PER_MULTIFRAME // BURST_BYTES
+DELAY_SETTLE = 400                # bus bytes from the line to a result in the registers, at most
+DELAY_HOLD = 80                   # bus bytes over a limit that certainly hold a result: two passes
+READ_SLACK = 600                  # bus bytes that a read may start after its time
+
+
+def sweep_bytes(scenario, count, spacing):
+    return int(count * spacing * CORE_PERIOD_PS / scenario.line_period_ps) + ACTION_SPACING
+
 
 def frames(count):
     return int(round(count * FRAME_BYTES))
@@ -522,6 +549,9 @@
         self.end = end
         self.lock_checks = []
         self.sq_checks = []
+        self.alarm_checks = []
+        self.delay_checks = []
+        self.sweeps = []
         self.quiet = []
         self.golden = None
         self.output_check = False
@@ -598,11 +628,32 @@
         self.expect(0, REG_ALARM, 0xFFFF, 0x0000)
         self.expect(0, REG_LOCK, 0xFFFF, 0x0000)
         self.expect(0, REG_RUNNING, 0xFFFF, 0x0000)
+        self.expect(0, REG_REVISION, 0xFFFF, REVISION)
 
     def expect_lock(self, time):
         self.lock_checks.append(len(self.actions))
         self.expect(time, REG_LOCK, 0x0FFF, 0)
 
+    def expect_alarm(self, time, mask=ALARM_BITS):
+        """ALARM under mask: the delay alarm and DELAY_WARN bits as the members' write
+        positions give them (the model fills them in), bits 6:4 clear."""
+        self.alarm_checks.append(len(self.actions))
+        self.expect(time, REG_ALARM, mask, 0)
+
+    def expect_delay(self, time, group):
+        """GROUP_DELAY[group] within the distances that the write positions take near the read."""
+        self.delay_checks.append((len(self.actions), group))
+        self.act(time, OP_RANGE, REG_GROUP_DELAY + group, 0xFFFF, 0, 0)
+
+    def clear_sweep(self, time, data, count=48, spacing=DELAY_PASS * 9 + 1, mask=ALARM_BITS):
+        """count clearing writes of data to ALARM, each followed by a read of ALARM under mask
+        (the model fills in the value). Write n starts n * spacing core cycles after the first
+        at the same phase of clk, so that with a spacing of one more than a multiple of the
+        delay pass the writes meet every cycle of the pass. Returns the time after it."""
+        self.sweeps.append(len(self.actions))
+        self.act(time, OP_CLEAR_SWEEP, REG_ALARM, data, count, spacing, mask, 0)
+        return time + sweep_bytes(self, count, spacing)
+
     def expect_sq(self, time, member):
         self.sq_checks.append(len(self.actions))
         self.expect(time, REG_MEMBER_SQ + member, 0x000F, 0)
@@ -840,7 +891,173 @@
                 loss = change
         return loss
 
+    # DELAY WARNING AND ALARM
+    # A member counts in its group's delay from the mark that opens a record up to the loss,
+    # disable or reset that cuts the record. Its write position is its MFI2 times 756 plus
+    # the bursts of that multiframe stored so far, and MFI2 compares modulo 256 within half
+    # its range. The delay of a group is the distance between its fastest and slowest
+    # counted members (0 with one), and none without one.
+
+    def membership(self):
+        """Per member, [(time, group or None)] from the MEMBER_CFG writes and chip resets."""
+        history = {member: [(0, None)] for member in range(MEMBERS)}
+        for action in sorted(self.scenario.actions, key=lambda item: item[1]):
+            op, time, address, data = action[:4]
+            if op == OP_WRITE and REG_MEMBER_CFG <= address < REG_MEMBER_CFG + MEMBERS:
+                group = (data >> 1) & 3 if data & 1 else None
+                history[address - REG_MEMBER_CFG].append((time + ACTION_LATENCY, group))
+            elif op == OP_CHIP_RESET:
+                for member in range(MEMBERS):
+                    history[member].append((time, None))
+        return history
+
+    def write_position(self, member, time):
+        """Write position in bursts at time, or None where the member has no open record."""
+        for record in reversed(self.receiver.records[member]):
+            if record.start <= time:
+                if record.end is not None and record.end <= time:
+                    return None
+                return record.multiframe * BURSTS_PER_MULTIFRAME + bisect.bisect_right(record.bursts, time)
+        return None
+
+    def delay_segments(self, group, start, end):
+        """[(from, to, delay or None)] of a group over bus bytes start to end."""
+        history = self.membership()
+        times = {start}
+        for member in range(MEMBERS):
+            changes = [time for time, value in history[member] if start < time < end]
+            if not changes and all(value != group for _, value in history[member]):
+                continue
+            times.update(changes)
+            for record in self.receiver.records[member]:
+                for time in [record.start, record.end] + record.bursts:
+                    if time is not None and start < time < end:
+                        times.add(time)
+        times = sorted(times)
+        segments = []
+        for number, time in enumerate(times):
+            positions = []
+            for member in range(MEMBERS):
+                member_group = None
+                for change, value in history[member]:
+                    if change <= time:
+                        member_group = value
+                if member_group != group:
+                    continue
+                position = self.write_position(member, time)
+                if position is not None:
+                    positions.append(position)
+            delay = None
+            if positions:
+                cycle = 256 * BURSTS_PER_MULTIFRAME
+                offsets = [(position - positions[0] + cycle // 2) % cycle - cycle // 2 for position in positions]
+                delay = max(offsets) - min(offsets)
+            following = times[number + 1] if number + 1 < len(times) else end
+            if segments and segments[-1][2] == delay:
+                segments[-1] = (segments[-1][0], following, delay)
+            else:
+                segments.append((time, following, delay))
+        return segments
+
+    def over_limit(self, group, limit, start, end):
+        """Stretches of bus bytes in which a group's delay is above limit."""
+        stretches = []
+        for first, last, delay in self.delay_segments(group, start, end):
+            if delay is None or delay <= limit:
+                continue
+            if stretches and stretches[-1][1] == first:
+                stretches[-1] = (stretches[-1][0], last)
+            else:
+                stretches.append((first, last))
+        return stretches
+
+    def alarm_clears(self, bit):
+        """Clearing events of an ALARM bit as (earliest, latest) effect in bus bytes and the
+        delay in flight that it leaves: a chip reset drops every result on its way."""
+        clears = [(0, 0, 0)]
+        for action in self.scenario.actions:
+            op, time = action[0], action[1]
+            if op == OP_WRITE and action[2] == REG_ALARM and action[3] >> bit & 1:
+                clears.append((time, time + ACTION_LATENCY, DELAY_SETTLE))
+            elif op == OP_CLEAR_SWEEP and action[3] >> bit & 1:
+                clears.append((time, time + sweep_bytes(self.scenario, action[4], action[5]), DELAY_SETTLE))
+            elif op == OP_CHIP_RESET:
+                clears.append((time, time, 0))
+        return clears
+
+    def alarm_bit(self, bit, time, late=None):
+        """ALARM bit (3:0 the delay alarm, 10:7 DELAY_WARN) read at time; refuses a read
+        whose value the uncertain delays and latencies leave open."""
+        if not (bit < 4 or 7 <= bit < 11):
+            return 0
+        group, limit = (bit, ALARM_BURSTS) if bit < 4 else (bit - 7, WARN_BURSTS)
+        late = time + READ_SLACK if late is None else late
+        clears = [clear for clear in self.alarm_clears(bit) if clear[0] <= time]
+        earliest, latest, flight = max(clears)
+        over = self.over_limit(group, limit, max(0, earliest - DELAY_SETTLE - 1), late)
+        # over the limit long enough inside the window at either end of the settling time
+        for first, last in over:
+            if (min(last, time) - max(first, latest) >= DELAY_HOLD
+                    and min(last + DELAY_SETTLE, time) - max(first + DELAY_SETTLE, latest) >= DELAY_HOLD):
+                return 1
+        if all(last + flight <= earliest or first >= late for first, last in over):
+            return 0
+        raise ValueError("%s: ALARM bit %d read at %d is not decided by the line (group %d over %d bursts at %s)"
+                         % (self.scenario.name, bit, time, group, limit, over[:3]))
+
+    def alarm_value(self, mask, time, late=None):
+        value = 0
+        for bit in range(16):
+            if mask >> bit & 1:
+                value |= self.alarm_bit(bit, time, late) << bit
+        return value
+
+    def delay_range(self, group, time):
+        segments = self.delay_segments(group, max(0, time - DELAY_SETTLE - 100), time + READ_SLACK)
+        delays = [delay for first, last, delay in segments if last > time - DELAY_SETTLE - 100]
+        if not delays or None in delays:
+            raise ValueError("%s: group %d has no delay near %d" % (self.scenario.name, group, time))
+        return min(min(delays), 0xFFFF), min(max(delays), 0xFFFF)
+
+    def resolve_alarms(self):
+        for index in self.scenario.alarm_checks:
+            action = self.scenario.actions[index]
+            action[4] = self.alarm_value(action[3], action[1])
+        for index, group in self.scenario.delay_checks:
+            action = self.scenario.actions[index]
+            action[4], action[5] = self.delay_range(group, action[1])
+        for index in self.scenario.sweeps:
+            action = self.scenario.actions[index]
+            time, data, count, spacing, mask = action[1], action[3], action[4], action[5], action[6]
+            end = time + sweep_bytes(self.scenario, count, spacing)
+            value = 0
+            for bit in range(16):
+                if not mask >> bit & 1:
+                    continue
+                if data >> bit & 1:
+                    # cleared at every write: set again before each read only by a delay over
+                    # the limit all through the sweep
+                    outcome = self.sweep_bit(bit, time, end)
+                else:
+                    outcome = self.alarm_bit(bit, time, end + READ_SLACK)
+                    if self.alarm_bit(bit, end) != outcome:
+                        raise ValueError("%s: ALARM bit %d changes during the sweep at %d" % (self.scenario.name, bit, time))
+                value |= outcome << bit
+            action[7] = value
+
+    def sweep_bit(self, bit, start, end):
+        if not (bit < 4 or 7 <= bit < 11):
+            return 0
+        group, limit = (bit, ALARM_BURSTS) if bit < 4 else (bit - 7, WARN_BURSTS)
+        over = self.over_limit(group, limit, max(0, start - DELAY_SETTLE - 1), end + READ_SLACK)
+        if any(first + DELAY_SETTLE <= start and last >= end + READ_SLACK for first, last in over):
+            return 1
+        if all(last + DELAY_SETTLE <= start or first >= end + READ_SLACK for first, last in over):
+            return 0
+        raise ValueError("%s: ALARM bit %d is not decided all through the sweep at %d" % (self.scenario.name, bit, start))
+
     def resolve(self):
+        self.resolve_alarms()
         for entry in self.scenario.output_minimums:
             index, member, members, after, floor, filler = entry[:6]
             until = entry[6] if len(entry) > 6 else None
@@ -1132,13 +1349,23 @@
     scenario.act(frames(23.2), OP_DELAY, 1, 0x030, 12)
     scenario.act(frames(23.4), OP_DELAY, 2, 0x0C0, 12)
     scenario.act(frames(23.6), OP_DELAY, 3, 0x100, 12)
+    # DELAY_WARN of group 1 (23,436 bursts) alone, and of group 2 with its alarm
+    scenario.expect_alarm(frames(23.7))
     scenario.expect(frames(23.8), REG_ALARM, 0x0F, 0x04)
     scenario.expect(frames(23.85), REG_RUNNING, 0x0F, 0x09)
     # a clearing write to group 0's clear bit changes nothing; group 2 stays over the limit
     scenario.write(frames(23.9), REG_ALARM, 0x01)
     scenario.expect(frames(23.95), REG_ALARM, 0x0F, 0x04)
     scenario.expect_lock(frames(24.2))
-    scenario.finish(frames(24.8), slot_checks(scenario, {0: groups[0], 3: groups[3]}, bases), 0x7B, 0x00)
+    # Member 6 leaves group 2, whose two bits then stay set without a cause. Clearing writes
+    # of them and of DELAY_WARN[1] follow at every cycle of the delay pass, so that one meets
+    # a set of DELAY_WARN[1], which must read 1 after each while the other two read 0.
+    scenario.write(frames(24.4), REG_MEMBER_CFG + 6, 0)
+    # a write elsewhere with bits 10:7 set clears nothing
+    scenario.write(frames(24.55), REG_GROUP_CFG + 2, 0x0780 | bases[2])
+    scenario.expect_alarm(frames(24.65))
+    end = scenario.clear_sweep(frames(24.7), 0x0304)
+    scenario.finish(end, slot_checks(scenario, {0: groups[0], 3: groups[3]}, bases), 0x7B, 0x00)
     return scenario
 
 
@@ -1342,10 +1569,18 @@
     for member, (delay, sq) in plan.items():
         scenario.delayed(member, delay, 35 * member + 4, sq)
     idle_slots(scenario, 8)
+    # Group 3 grows through both limits without an output slot (base 12): member 8 alone,
+    # then member 9 with its mark in bus frame 19 at 21,121 bursts ahead (28 multiframes less
+    # a frame), then member 10 in frame 20 at 25,610 (34 multiframes less two frames).
+    scenario.delayed(8, 0, 150, 0)
+    scenario.delayed(9, 1, 220, 1, base=228)
+    scenario.delayed(10, 2, 290, 2, base=234)
     first = {0: [0, 1, 2, 3], 1: [4, 5]}
-    bases = {0: 0, 1: 6, 2: 10}
+    bases = {0: 0, 1: 6, 2: 10, 3: 12}
     scenario.start()
-    scenario.provision(PROVISION_TIME, first, bases)
+    provision_all(scenario, PROVISION_TIME, first, bases, {3: [8, 9, 10]}, {})
+    scenario.expect_alarm(frames(18.6))
+    scenario.expect_delay(frames(18.62), 3)
     # member 3 leaves group 0 and is enabled in group 1; its line repeats frame 0 of 202
     # from then on, so it stays out of lock and keeps the SQ of its last mark (3): it owns
     # slot 9 (base 6 + 3) and carries filler there
@@ -1362,11 +1597,23 @@
     scenario.write(frames(18.9) + 2 * ACTION_SPACING, REG_MEMBER_CFG + 7, 1 | (2 << 1))
     scenario.map_slot(frames(18.9), 10, KIND_MEMBER, 6, 2, 0)
     scenario.map_slot(frames(18.9), 11, KIND_MEMBER, 7, 2, 1)
+    # group 3: DELAY_WARN alone, then with the alarm; both stay set when members 9 and 10
+    # leave, until a clearing write
+    scenario.expect_alarm(frames(19.8))
+    scenario.expect_delay(frames(19.82), 3)
+    scenario.expect_alarm(frames(20.85))
+    scenario.expect_delay(frames(20.87), 3)
+    scenario.write(frames(20.9), REG_MEMBER_CFG + 9, 0)
+    scenario.write(frames(20.9) + ACTION_SPACING, REG_MEMBER_CFG + 10, 0)
+    scenario.expect_alarm(frames(21.0))
+    scenario.write(frames(21.05), REG_ALARM, 0x0408)
+    scenario.expect_alarm(frames(21.12))
     scenario.poll(frames(21.2), REG_RUNNING, 0x3, 0x3, frames(1.5))
     # group 1 loses member 5: its slot goes unequipped
     scenario.write(frames(36.3), REG_MEMBER_CFG + 5, 0)
     scenario.map_slot(frames(36.3), 7, KIND_FREE)
     scenario.map_slot(frames(37.3), 7, KIND_UNEQUIPPED)
+    scenario.expect_alarm(frames(37.4))
     scenario.expect_lock(frames(37.5))
     scenario.expect(frames(37.6), REG_RUNNING, 0x7, 0x7)
     scenario.expect_sq(frames(37.7), 3)
@@ -1383,13 +1630,41 @@
     return groups, bases
 
 
+def reset_warnings(scenario, below=False):
+    """Groups 2 and 3 without output slots (base 12), with their marks in row 3 of bus
+    frame 18: members 6 and 8 lead members 5 and 7 by 28 multiframes less a few bytes
+    (21,167 to 21,168 bursts). With below, member 8 leads member 7 by 24 multiframes less
+    20 bytes instead (18,142 to 18,143 bursts)."""
+    scenario.delayed(5, 0, 5, 0, base=200 - 28)
+    scenario.delayed(6, 0, 15, 1)
+    if below:
+        scenario.delayed(7, 0, 25, 0, base=200 - 24)
+        scenario.delayed(8, 0, 45, 1)
+    else:
+        scenario.delayed(7, 0, 25, 0, base=200 - 28)
+        scenario.delayed(8, 0, 35, 1)
+    return {2: [5, 6], 3: [7, 8]}, {2: 12, 3: 12}
+
+
+def provision_all(scenario, time, groups, bases, more_groups, more_bases):
+    every_group = dict(groups)
+    every_group.update(more_groups)
+    every_base = dict(bases)
+    every_base.update(more_bases)
+    return scenario.provision(time, every_group, every_base)
+
+
 def scenario_line_reset():
     scenario = Scenario("line_reset")
     groups, bases = reset_line(scenario)
+    warning_groups, warning_bases = reset_warnings(scenario)
     # the line's MFI restarts at frame 0 right after the reset, to relock without waiting
     realign(scenario, range(5), 20)
     scenario.start()
-    scenario.provision(PROVISION_TIME, groups, bases)
+    provision_all(scenario, PROVISION_TIME, groups, bases, warning_groups, warning_bases)
+    # DELAY_WARN[2] stays set once member 6 has left, and DELAY_WARN[3] keeps its cause
+    scenario.write(frames(18.5), REG_MEMBER_CFG + 6, 0)
+    scenario.expect_alarm(frames(18.8))
     scenario.poll(frames(18.95), REG_RUNNING, 0x3, 0x3, frames(1.0))
     reset = frames(19.2)
     scenario.act(reset, OP_RESYNC, 1)
@@ -1399,15 +1674,21 @@
     scenario.write(reset, REG_CONTROL, 0x1)
     scenario.act(reset + 400, OP_LOUT_ZERO, 1)
     scenario.expect(reset + 450, REG_CONTROL, 0xFFFF, 0x0001)
+    scenario.expect_alarm(reset + 600)
     scenario.expect(reset + 750, REG_MEMBER_CFG + 0, 0xFFFF, 0x0001)
+    scenario.expect(reset + 900, REG_REVISION, 0xFFFF, REVISION)
     scenario.act(reset + 1050, OP_LOUT_ZERO, 0)
     scenario.write(reset + 1050, REG_CONTROL, 0x0)
+    # the first transactions after the reset ends
+    scenario.expect_alarm(reset + 1050)
+    scenario.expect(reset + 1050, REG_REVISION, 0xFFFF, REVISION)
     scenario.expect(reset + 1050 + ACTION_SPACING, REG_ID, 0xFFFF, 0x7DDC)
     scenario.act(frames(21.0), OP_POH, 1)
     scenario.act(frames(21.0), OP_RESYNC, 0)
     scenario.act(frames(21.0), OP_RESUME_CHECK, 0)
     scenario.expect_lock(frames(22.6))
     scenario.act(frames(37.0), OP_RESTART, 0)
+    scenario.expect_alarm(frames(38.5), 0x0780)
     scenario.finish(frames(38.6), slot_checks(scenario, groups, bases, after=reset, floor=400), 0x3F, 0x00)
     return scenario
 
@@ -1415,21 +1696,36 @@
 def scenario_core_reset():
     scenario = Scenario("core_reset")
     groups, bases = reset_line(scenario)
+    warning_groups, warning_bases = reset_warnings(scenario)
     scenario.start()
-    scenario.provision(PROVISION_TIME, groups, bases)
+    provision_all(scenario, PROVISION_TIME, groups, bases, warning_groups, warning_bases)
     scenario.poll(frames(18.95), REG_RUNNING, 0x3, 0x3, frames(1.0))
+    # DELAY_WARN[2] stays set once member 6 has left, and DELAY_WARN[3] keeps its cause
+    scenario.write(frames(25.0), REG_MEMBER_CFG + 6, 0)
+    scenario.expect_alarm(frames(25.3))
     reset = frames(32.6)
     scenario.act(reset, OP_RESTART, 0xF, 0xF)
     scenario.act(reset, OP_POH, 0)
     scenario.write(reset, REG_CONTROL, 0x2)
     scenario.expect(reset + 450, REG_CONTROL, 0xFFFF, 0x0002)
+    # both bits kept; DELAY_WARN[3] cleared in the reset stays clear, since no delay is
+    # computed until members 7 and 8 mark again in bus frame 34
+    scenario.expect_alarm(reset + 600)
+    scenario.expect(reset + 600, REG_REVISION, 0xFFFF, REVISION)
     scenario.expect(reset + 750, REG_MEMBER_CFG + 4, 0xFFFF, 0x0001 | (1 << 1))
+    scenario.write(reset + 920, REG_ALARM, 0x0400)
     scenario.expect(reset + 1050, REG_GROUP_CFG + 1, 0xFFFF, 4)
+    scenario.expect_alarm(reset + 1200)
     scenario.write(reset + 1350, REG_CONTROL, 0x0)
+    # the first transactions after the reset ends
+    scenario.expect_alarm(reset + 1350)
+    scenario.expect(reset + 1350, REG_REVISION, 0xFFFF, REVISION)
     scenario.expect(reset + 1350 + ACTION_SPACING, REG_ID, 0xFFFF, 0x7DDC)
+    scenario.expect_alarm(frames(33.3))
     scenario.expect_lock(frames(33.5))
     scenario.act(frames(34.95), OP_POH, 1)
     scenario.act(frames(35.3), OP_RESTART, 0)
+    scenario.expect_alarm(frames(36.4), 0x0780)
     scenario.finish(frames(36.5), slot_checks(scenario, groups, bases, after=reset + 1350, floor=400), 0x3F, 0x00)
     return scenario
 
@@ -1437,9 +1733,13 @@
 def scenario_chip_reset():
     scenario = Scenario("chip_reset")
     groups, bases = reset_line(scenario)
+    warning_groups, warning_bases = reset_warnings(scenario, below=True)
     realign(scenario, range(5), 21)
     scenario.start()
-    scenario.provision(PROVISION_TIME, groups, bases)
+    provision_all(scenario, PROVISION_TIME, groups, bases, warning_groups, warning_bases)
+    # DELAY_WARN[2] with its cause at the reset; group 3 just below the limit
+    scenario.expect_alarm(frames(18.8))
+    scenario.expect_delay(frames(18.85), 3)
     scenario.poll(frames(18.95), REG_RUNNING, 0x3, 0x3, frames(1.0))
     reset = frames(19.2)
     scenario.act(reset, OP_RESYNC, 1)
@@ -1447,7 +1747,7 @@
     scenario.act(reset, OP_POH, 0)
     for slot in range(MEMBERS):
         scenario.map_slot(reset, slot, KIND_FREE)
-    scenario.act(reset, OP_CHIP_RESET, 12, 0x7DDC)
+    scenario.act(reset, OP_CHIP_RESET, 12, 0x7DDC, REVISION, 0x0000)
     # no member is enabled after the reset, so the output bus is all zero until provisioning
     scenario.act(reset + 250, OP_LOUT_ZERO, 1)
     scenario.idle_bus = True
@@ -1460,6 +1760,7 @@
     scenario.act(frames(22), OP_RESYNC, 0)
     scenario.expect_lock(frames(23.6))
     scenario.act(frames(38.1), OP_RESTART, 0)
+    scenario.expect_alarm(frames(39.4))
     scenario.finish(frames(39.5), slot_checks(scenario, groups, bases, after=reset, floor=400), 0x7F, 0x00)
     return scenario
 
@@ -1491,6 +1792,11 @@
 
 def scenario_mbist():
     scenario = Scenario("mbist")
+    scenario.delayed(0, 2, 40, 0, base=200 - 28)
+    scenario.delayed(1, 2, 50, 1)
+    scenario.delayed(2, 3, 100, 0, base=200 - 24)
+    scenario.delayed(3, 3, 91, 1)
+    idle_slots(scenario, 4)
     scenario.start()
     scenario.map_groups(0, {}, {})
     time = frames(1.0)
@@ -1499,6 +1805,7 @@
     scenario.expect(time + 2 * ACTION_SPACING, REG_CONTROL, 0xFFFF, 0x0002)
     scenario.poll(time + 3 * ACTION_SPACING, REG_STATUS, 0x0018, 0x0010, frames(4))
     scenario.expect(time + 4 * ACTION_SPACING, REG_MBIST_RESULT, 0xFFFF, 0x007F)
+    scenario.expect(time + 4 * ACTION_SPACING, REG_REVISION, 0xFFFF, REVISION)
     scenario.write(time + 5 * ACTION_SPACING, REG_CONTROL, 0x0, timed=False)
     scenario.expect(time + 6 * ACTION_SPACING, REG_MBIST_RESULT, 0xFFFF, 0x007F)
     # unlisted bits and addresses, and a write to a read-only register
@@ -1509,11 +1816,28 @@
     scenario.expect(time + 3 * ACTION_SPACING, REG_MEMBER_CFG + 11, 0xFFFF, 0x0006)
     scenario.write(time + 4 * ACTION_SPACING, REG_ID, 0x1234, timed=False)
     scenario.expect(time + 5 * ACTION_SPACING, REG_ID, 0xFFFF, 0x7DDC)
-    scenario.expect(time + 6 * ACTION_SPACING, 0x07, 0xFFFF, 0x0000)
+    scenario.expect(time + 6 * ACTION_SPACING, REG_REVISION, 0xFFFF, REVISION)
     scenario.expect(time + 7 * ACTION_SPACING, 0x7F, 0xFFFF, 0x0000)
     scenario.expect(time + 8 * ACTION_SPACING, REG_GROUP_DELAY + 3, 0xFFFF, 0x0000)
     scenario.expect(time + 9 * ACTION_SPACING, REG_CONTROL, 0xFFFF, 0x0000)
-    scenario.finish(time + 10 * ACTION_SPACING, [], 0x7F, 0x00)
+    # REVISION ignores writes, 0x08 is unlisted, and ALARM's unlisted bits read 0
+    scenario.write(time + 10 * ACTION_SPACING, REG_REVISION, 0xFFFE, timed=False)
+    scenario.expect(time + 11 * ACTION_SPACING, REG_REVISION, 0xFFFF, REVISION)
+    scenario.expect(time + 12 * ACTION_SPACING, REG_REVISION + 1, 0xFFFF, 0x0000)
+    scenario.write(time + 13 * ACTION_SPACING, REG_ALARM, 0xFFFF, timed=False)
+    scenario.expect(time + 14 * ACTION_SPACING, REG_ALARM, 0xFFFF, 0x0000)
+    # Once the self-test has ended, groups without output slots (base 12): member 1 leads
+    # member 0 by 28 multiframes (21,168 bursts) from their marks in bus frame 20, which
+    # gives DELAY_WARN of group 0 alone. Member 3's J1 leads member 2's by 9 bytes more
+    # than 24 multiframes from their marks in frame 21, so that group 1's delay alternates
+    # between 18,144 and 18,145 bursts, about 100 bus bytes at a time, and sets DELAY_WARN.
+    scenario.provision(frames(3.4), {0: [0, 1], 1: [2, 3]}, {0: 12, 1: 12})
+    scenario.expect_alarm(frames(20.7))
+    scenario.expect_delay(frames(20.75), 0)
+    scenario.expect_alarm(frames(21.7))
+    scenario.expect_delay(frames(21.75), 1)
+    scenario.act(frames(21.8), OP_END)
+    scenario.end = frames(21.8)
     scenario.output_check = True
     return scenario
 
@@ -1532,16 +1856,31 @@
     scenario.delayed(3, 0, 100, 1)
     scenario.jumps[(2, 202, 1)] = (205, 13)
     idle_slots(scenario, 4)
+    # Groups 2 and 3 without output slots stand at DELAY_WARN's limit. Members 4 and 5 are
+    # exactly 24 multiframes apart (18,144 bursts) in one column, where member 5's byte
+    # follows member 4's, so that the distance falls to 18,143 for a bus byte at a burst
+    # boundary and never rises. Member 7's J1 leads member 6's by 20 bytes more (18,145 to
+    # 18,146 bursts).
+    scenario.delayed(4, 0, 140, 0, base=200 - 24)
+    scenario.delayed(5, 0, 140, 1)
+    scenario.delayed(6, 0, 300, 0, base=200 - 24)
+    scenario.delayed(7, 0, 280, 1)
     groups = {0: [0, 1], 1: [2, 3]}
     bases = {0: 0, 1: 2}
     scenario.start()
-    scenario.provision(PROVISION_TIME, groups, bases)
+    provision_all(scenario, PROVISION_TIME, groups, bases, {2: [4, 5], 3: [6, 7]}, {2: 12, 3: 12})
     scenario.write(frames(18.6), REG_MEMBER_CFG + 0, 0)
     scenario.write(frames(18.85), REG_MEMBER_CFG + 0, 1)
     scenario.poll(frames(19.9), REG_RUNNING, 0x2, 0x2, frames(1.5))
+    scenario.expect_delay(frames(25.0), 2)
+    scenario.expect_delay(frames(25.1), 3)
+    scenario.expect_alarm(frames(25.2))
     scenario.expect_lock(frames(30.5))
     scenario.poll(frames(30.7), REG_RUNNING, 0x3, 0x3, frames(5.5))
     scenario.filler_seen(frames(36.8), 2, 2, groups[1])
+    scenario.expect_delay(frames(37.5), 2)
+    scenario.expect_delay(frames(37.6), 3)
+    scenario.expect_alarm(frames(37.7))
     scenario.finish(frames(37.85), slot_checks(scenario, {0: [0, 1]}, bases, after=frames(18.85))
                     + slot_checks(scenario, {1: [2, 3]}, bases, slots=(3,)), 0x7F, 0x00)
     return scenario
@@ -2499,6 +2838,45 @@
     return faults
 
 
+def delay_selftest():
+    """The delay and ALARM rules on four groups of two members: exactly 24 multiframes in one
+    column (group 0), 20 bytes more (group 1), exactly 24 with the faster member's byte first
+    (group 2, which the model must refuse), and 33 multiframes (group 3). Then a clearing
+    write of every bit, after which group 3's bits must come back and group 1's must not,
+    once member 3 has left."""
+    failures = []
+    scenario = Scenario("delay selftest")
+    idle_slots(scenario, 0)
+    for slot, pointer, base in ((0, 200, 176), (1, 200, 200), (2, 300, 176), (3, 280, 200), (4, 90, 200),
+                                (5, 90, 176), (6, 50, 167), (7, 50, 200)):
+        scenario.delayed(slot, 0, pointer, slot % 2, base=base)
+    groups = {group: [2 * group, 2 * group + 1] for group in range(4)}
+    scenario.provision(frames(1.0), groups, {group: 12 for group in groups}, check_map=False)
+    scenario.write(frames(19.0), REG_MEMBER_CFG + 3, 0)
+    scenario.write(frames(19.5), REG_ALARM, ALARM_BITS)
+    scenario.end = frames(20.5)
+    run = ModelRun(scenario)
+    try:
+        for group, wanted in {0: (18143, 18144), 3: (24947, 24948)}.items():
+            found = run.delay_range(group, frames(18.8))
+            if found != wanted:
+                failures.append("delay of group %d is %s, expected %s" % (group, found, wanted))
+        if run.delay_range(1, frames(18.8))[0] <= WARN_BURSTS:
+            failures.append("group 1 not above the warning limit: %s" % (run.delay_range(1, frames(18.8)),))
+        for time, wanted in ((18.9, 0x0508), (20.2, 0x0408)):
+            value = run.alarm_value(0x058B, frames(time))
+            if value != wanted:
+                failures.append("ALARM reads %04x at bus frame %.1f, expected %04x" % (value, time, wanted))
+    except ValueError as error:
+        failures.append(str(error))
+    try:
+        run.alarm_bit(9, frames(18.9))
+        failures.append("a distance over the limit for one bus byte at a time is taken as decided")
+    except ValueError:
+        pass
+    return failures
+
+
 def selftest(corrupt):
     failures = []
 
@@ -2613,6 +2991,8 @@
         problems, _ = check_output_pointers(bad, slot_members=fault_members, slot_sq=fault_sqs, **arguments)
         check(any(reason in line for line in problems),
               "output pointer checker accepts %s, or refuses it for another reason: %s" % (text, problems[:2]))
+    for text in delay_selftest():
+        check(False, text)
     for text in failures:
         print("SELFTEST FAIL: %s" % text)
     if failures:
