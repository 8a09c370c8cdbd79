import argparse
import json
import os
import re
import sys

import odb

# RELEASE 1.2 LOGIC
# The specification's Release 1.2 metal change, gate by gate. A source is a register's output ("q:REG"), the
# net at a register's D pin before the change ("d:REG") or a new net named by its gate. Functions map onto
# spare kinds: AND2 and OR2 are a mux2 with one input on two pins.
TOTAL = "u_core.u_alignment.delay_3_total"
SHIFT = "u_core.u_registers.shift"

COMPARE = [
    # delay_3_total > 18144 (bits 14, 10, 9, 7, 6, 5), with the sign bit taken in the enable
    ("low_a", "NOR2", [f"q:{TOTAL}[4]", f"q:{TOTAL}[3]"]),
    ("low_b", "NOR2", [f"q:{TOTAL}[2]", f"q:{TOTAL}[1]"]),
    ("low_c", "NAND2", ["low_a", "low_b"]),
    ("low_n", "NOR2", ["low_c", f"q:{TOTAL}[0]"]),
    ("bit5_n", "INV", [f"q:{TOTAL}[5]"]),
    ("above_5", "NOR2", ["bit5_n", "low_n"]),
    ("bits76_n", "NAND2", [f"q:{TOTAL}[7]", f"q:{TOTAL}[6]"]),
    ("above_5_n", "INV", ["above_5"]),
    ("above_7", "NOR2", ["bits76_n", "above_5_n"]),
    ("above_8_n", "NOR2", [f"q:{TOTAL}[8]", "above_7"]),
    ("bits109_n", "NAND2", [f"q:{TOTAL}[10]", f"q:{TOTAL}[9]"]),
    ("above_10", "NOR2", ["bits109_n", "above_8_n"]),
    ("high_a", "NOR2", [f"q:{TOTAL}[13]", f"q:{TOTAL}[12]"]),
    ("high_b", "NOR2", [f"q:{TOTAL}[11]", "above_10"]),
    ("above_13", "NAND2", ["high_a", "high_b"]),
    ("above_15_n", "A21OI", [f"q:{TOTAL}[14]", "above_13", f"q:{TOTAL}[15]"]),
    ("top_a", "NOR2", [f"q:{TOTAL}[17]", f"q:{TOTAL}[16]"]),
    ("above", "NAND2", ["top_a", "above_15_n"]),
    # valid & any & not negative & above
    ("result_n", "NAND2", ["q:u_core.u_alignment.delay_3_valid", "q:u_core.u_alignment.delay_3_any"]),
    ("result", "NOR2", [f"q:{TOTAL}[18]", "result_n"]),
    ("warn_n", "NAND2", ["result", "above"]),
    # group decode
    ("group1_n", "INV", ["q:u_core.u_alignment.delay_3_group[1]"]),
    ("group0_n", "INV", ["q:u_core.u_alignment.delay_3_group[0]"]),
    ("other_0", "NAND2", ["group1_n", "group0_n"]),
    ("other_1", "NAND2", ["group1_n", "q:u_core.u_alignment.delay_3_group[0]"]),
    ("other_2", "NAND2", ["q:u_core.u_alignment.delay_3_group[1]", "group0_n"]),
    ("other_3", "NAND2", ["q:u_core.u_alignment.delay_3_group[1]", "q:u_core.u_alignment.delay_3_group[0]"]),
] + [(f"warn_d_{g}", "NOR2", ["warn_n", f"other_{g}"]) for g in range(4)]

REGISTERS = [
    # write_strobe & shift[22:16] == 0x04
    ("write_a", "NOR2", [f"q:{SHIFT}[22]", f"q:{SHIFT}[21]"]),
    ("write_b", "NOR2", [f"q:{SHIFT}[20]", f"q:{SHIFT}[19]"]),
    ("write_c", "NOR2", [f"q:{SHIFT}[17]", f"q:{SHIFT}[16]"]),
    ("write_d", "NAND2", ["write_a", "write_b"]),
    ("write_e", "NAND2", ["write_c", f"q:{SHIFT}[18]"]),
    ("write_alarm_address", "NOR2", ["write_d", "write_e"]),
    ("write_alarm_n", "NAND2", ["write_alarm_address", "q:u_core.u_registers.write_strobe"]),
    ("write_alarm", "INV", ["write_alarm_n"]),
]
# DELAY_WARN's clock comes behind ALARM's gate, 0.4 to 0.5 ns after the warning registers' and the shift
# register's clocks at the fast corner, so the paths from those into it take spare cells as hold delay.
REGISTERS += [
    ("write_delay_a", "DELAY", ["write_alarm"]),
    ("write_delay", "DELAY", ["write_delay_a"]),
]
# With two stages the path from a warning register into DELAY_WARN still missed hold by 0.131 ns at the fast
# corner on the placement estimate of the second build of the change, so the set path has four.
for g in range(4):
    REGISTERS += [
        (f"bit_delay_a_{g}", "DELAY", [f"q:{SHIFT}[{7 + g}]"]),
        (f"bit_delay_b_{g}", "DELAY", [f"bit_delay_a_{g}"]),
        (f"bit_delay_{g}", "DELAY", [f"bit_delay_b_{g}"]),
        (f"clear_n_{g}", "NAND2", ["write_delay", f"bit_delay_{g}"]),
        (f"set_delay_a_{g}", "DELAY", [f"delay_warn_{g}_n"]),
        (f"set_delay_b_{g}", "DELAY", [f"set_delay_a_{g}"]),
        (f"set_delay_c_{g}", "DELAY", [f"set_delay_b_{g}"]),
        (f"set_delay_{g}", "DELAY", [f"set_delay_c_{g}"]),
        (f"sticky_n_{g}", "NAND2", [f"warn_{g}", f"clear_n_{g}"]),
        (f"sticky_d_{g}", "NAND2", [f"sticky_n_{g}", f"set_delay_{g}"]),
    ]
REGISTERS += [
    # address_complete & shift[7] (a read) & shift[6:0] == 0x04 or 0x07
    ("read_a", "NOR2", [f"q:{SHIFT}[6]", f"q:{SHIFT}[5]"]),
    ("read_b", "NOR2", [f"q:{SHIFT}[4]", f"q:{SHIFT}[3]"]),
    ("read_c", "NAND2", ["read_a", "read_b"]),
    ("read_d", "NAND2", [f"q:{SHIFT}[7]", f"q:{SHIFT}[2]"]),
    ("read_e", "NOR2", ["read_c", "read_d"]),
    ("read_page_n", "NAND2", ["read_e", "q:u_core.u_registers.address_complete"]),
    ("read_low", "OR2", [f"q:{SHIFT}[1]", f"q:{SHIFT}[0]"]),
    ("read_alarm", "NOR2", ["read_page_n", "read_low"]),
    ("read_page", "INV", ["read_page_n"]),
    ("read_high", "AND2", [f"q:{SHIFT}[1]", f"q:{SHIFT}[0]"]),
    ("read_revision_n", "NAND2", ["read_page", "read_high"]),
    ("shift_0_n", "INV", ["d:u_core.u_registers.read_shift[0]"]),
    ("shift_0_d", "NAND2", ["shift_0_n", "read_revision_n"]),
]
for g in range(4):
    REGISTERS += [
        (f"load_n_{g}", "A21OI", ["read_alarm", f"warn_{g}", f"d:u_core.u_registers.read_shift[{7 + g}]"]),
        (f"load_{g}", "INV", [f"load_n_{g}"]),
    ]

# CLOCKING
# The warning registers take the alignment monitor's gated clock, as the delay alarm does. DELAY_WARN's leaves
# of the ungated clk come about 1.8 ns ahead of the register file's gated leaves, which no spare can make up
# as hold delay into read_shift, so DELAY_WARN is clocked behind the ALARM register's own clock gate, whose
# enable gains the four warnings. The gate is closed only where ALARM holds, and so does DELAY_WARN there.
ALARM = "u_core.u_registers.alarm[0]"
CLOCKING = [
    ("warn_any_a", "NOR2", ["delay_warn_0", "delay_warn_1"]),
    ("warn_any_b", "NOR2", ["delay_warn_2", "delay_warn_3"]),
    ("warn_any", "NAND2", ["warn_any_a", "warn_any_b"]),
    ("alarm_enable", "OR2", [f"enable:{ALARM}", "warn_any"]),
    # One buffer beside the gate takes the new branch, so that the gate's own leaf keeps its slew and delay
    ("alarm_clock", "BUF", [f"gated:{ALARM}"]),
] + [(f"alarm_clock_{g}", "BUF", ["alarm_clock"]) for g in range(4)] + \
    [(f"warn_clock_{g}", "BUF", [f"leaf:u_core.delay_alarm[{g}]"]) for g in range(4)]

# Registers: name, D, the register whose reset tree it joins, and its clock: the leaf of the reference
# register's tree with that name prefix, or a new net
# A spare buf_2 at each new flop drives its clock pin, so that a leaf's longer wire does not pass the 150 ps
# clock pin slew at the typical corner (0.17 to 0.19 ns on three warning registers joined to leaves directly).
FLOPS = [(f"delay_warn_{g}", f"warn_d_{g}", f"u_core.delay_alarm[{g}]", ("net", f"warn_clock_{g}"))
         for g in range(4)] + \
        [(f"warn_{g}", f"sticky_d_{g}", ("net", f"reset_delay_{g}"), ("net", f"alarm_clock_{g}"))
         for g in range(4)]

# DELAY_WARN's late clock misses removal from the chip reset tree's nets beside it (-0.133 ns at the slow
# corner in the first sign-off of the change), so its reset takes hold delays: two were 26 ps short at the
# slow corner in the fourth build, where a warning register's clock buffer stood 185 um from it, so three.
CLOCKING += [(f"reset_delay_a_{g}", "DELAY", ["reset:u_core.u_registers.address_complete"]) for g in range(4)]
CLOCKING += [(f"reset_delay_b_{g}", "DELAY", [f"reset_delay_a_{g}"]) for g in range(4)]
CLOCKING += [(f"reset_delay_{g}", "DELAY", [f"reset_delay_b_{g}"]) for g in range(4)]

# The ALARM register's clock comes later with the change's branch on its gate's output. The delay alarm paths
# into it, an inverter and a nand2 behind delay_alarm, missed hold by 16 and 13 ps at the fast corner in the
# third build of the change (alarm[2] and alarm[3]), and with a longer wire to the branch's buffer in the
# fourth, the path into alarm[4] kept only +23 ps against the goal of +31. Each of the seven ALARM bits' D
# takes a hold delay.
CLOCKING += [(f"alarm_hold_{g}", "DELAY", [f"d:u_core.u_registers.alarm[{g}]"]) for g in range(7)]

# Registers whose inputs are not placed when the flop is chosen go near these
ANCHORS = {f"warn_{g}": f"u_core.u_registers.read_shift[{7 + g}]" for g in range(4)}

# New inputs of base cells: a register's D pin, or the GATE pin of a register's clock gate
REWIRED = [("u_core.u_registers.read_shift[0]", "D", "shift_0_d")] + \
          [(f"u_core.u_registers.read_shift[{7 + g}]", "D", f"load_{g}") for g in range(4)] + \
          [(ALARM, "GATE", "alarm_enable")] + \
          [(f"u_core.u_registers.alarm[{g}]", "D", f"alarm_hold_{g}") for g in range(7)]

# Spare kinds that can serve a function, with the pins that its inputs take (by input index) and a cost in
# um that keeps the scarcer kinds for their own functions: an a21oi_1 with B1 left on its tie is a NAND2, and
# with A1 and A2 joined a NOR2; a NAND2 or NOR2 with its inputs joined is an inverter. A hold delay is an
# xor2_1 with B left on its tie or a mux2_1 with S left on its tie. buf_2 spares are kept for the clock
# buffers: in the second build of the change, six of them spent as hold delays left the ALARM gate's buffer
# 300 um from the gate (hold -0.018 ns into ALARM at the fast corner) and a warning register's clock buffer
# 570 um from its flop (clock pin slew 174.66 ps at typical).
KINDS = {
    "NAND2": [("nand2", {"A": 0, "B": 1}, 0), ("a21oi", {"A1": 0, "A2": 1}, 60)],
    "NOR2": [("nor2", {"A": 0, "B": 1}, 0), ("a21oi", {"A1": 0, "A2": 0, "B1": 1}, 60)],
    "INV": [("inv", {"A": 0}, 0), ("nand2", {"A": 0, "B": 0}, 40), ("nor2", {"A": 0, "B": 0}, 40)],
    "A21OI": [("a21oi", {"A1": 0, "A2": 1, "B1": 2}, 0)],
    "AND2": [("mux2", {"A0": 0, "A1": 1, "S": 0}, 0)],
    "OR2": [("mux2", {"A0": 0, "A1": 1, "S": 1}, 0)],
    "BUF": [("buf", {"A": 0}, 0)],
    "DELAY": [("xor2", {"A": 0}, 0), ("mux2", {"A0": 0, "A1": 0}, 0)],
    "DFF": [("dfrbp", {}, 0)],
}
OUTPUT_PIN = {"nand2": "Y", "nor2": "Y", "inv": "Y", "a21oi": "Y", "mux2": "X", "buf": "X", "dfrbp": "Q",
              "xor2": "X"}
FANOUT_LIMIT = 8
# Layers on which the new wires keep the clock nets' non-default spacing (the clock trunks run there; on
# Metal2 the bands would cover the pins beside the clock wires)
BAND_LAYERS = ("Metal3", "Metal4", "Metal5")
# Width in um of the bands beside the wires of the base's slowest setup paths' nets: the new wires keep at
# least this much beyond the layer's spacing from them
CRITICAL_BAND = 0.84


FORMS = {"INV": "1 - {0}", "NAND2": "1 - ({0} & {1})", "NOR2": "1 - ({0} | {1})",
         "A21OI": "1 - (({0} & {1}) | {2})", "AND2": "{0} & {1}", "OR2": "{0} | {1}", "DELAY": "{0}"}
EVALUATE = compile("\n".join(
    f"out[{name!r}] = " + FORMS[function].format(*(f"out[{i!r}]" for i in inputs))
    for name, function, inputs in COMPARE + REGISTERS), "release_1_2_logic", "exec")


def evaluate(values):
    """The new logic on one set of source values, gate by gate, for the self-test"""
    out = dict(values)
    exec(EVALUATE, {"out": out})
    return out


def selftest():
    """Every delay_3_total value and group against the specification's next states"""
    import itertools
    import random
    random.seed(1)
    checked = 0
    for total in range(1 << 19):
        signed = total - (1 << 19) if total >> 18 else total
        valid, any_locked, group = random.getrandbits(1), random.getrandbits(1), random.getrandbits(2)
        if total % 7 == 0:
            valid = any_locked = 1
        values = {f"q:{TOTAL}[{k}]": (total >> k) & 1 for k in range(19)}
        values.update({"q:u_core.u_alignment.delay_3_valid": valid, "q:u_core.u_alignment.delay_3_any": any_locked,
                       "q:u_core.u_alignment.delay_3_group[0]": group & 1,
                       "q:u_core.u_alignment.delay_3_group[1]": group >> 1})
        for k in range(23):
            values[f"q:{SHIFT}[{k}]"] = 0
        values.update({"q:u_core.u_registers.write_strobe": 0, "q:u_core.u_registers.address_complete": 0})
        for k in [0, 7, 8, 9, 10]:
            values[f"d:u_core.u_registers.read_shift[{k}]"] = 0
        for g in range(4):
            values[f"warn_{g}"] = 0
            values[f"delay_warn_{g}"] = 0
            values[f"delay_warn_{g}_n"] = 1
        out = evaluate(values)
        for g in range(4):
            want = int(valid and any_locked and group == g and signed > 18144)
            if out[f"warn_d_{g}"] != want:
                sys.exit(f"metal_eco: selftest: delay {signed} group {group} warn_d_{g} {out[f'warn_d_{g}']}")
        checked += 1
    for bits in itertools.product([0, 1], repeat=12):
        strobe, complete, address = bits[0], bits[1], bits[2:9]
        warn, delay_warn, old = bits[9], bits[10], bits[11]
        for extra in range(16):
            shift = [0] * 23
            value = sum(b << i for i, b in enumerate(address))
            for k in range(7):
                shift[16 + k] = (value >> k) & 1
                shift[k] = (value >> k) & 1
            shift[7] = extra & 1
            for k in range(8, 11):
                shift[k] = (extra >> (k - 7)) & 1 if k < 10 else bits[3]
            values = {f"q:{SHIFT}[{k}]": shift[k] for k in range(23)}
            values.update({"q:u_core.u_registers.write_strobe": strobe,
                           "q:u_core.u_registers.address_complete": complete})
            values.update({f"q:{TOTAL}[{k}]": 0 for k in range(19)})
            values.update({"q:u_core.u_alignment.delay_3_valid": 0, "q:u_core.u_alignment.delay_3_any": 0,
                           "q:u_core.u_alignment.delay_3_group[0]": 0, "q:u_core.u_alignment.delay_3_group[1]": 0})
            for k in [0, 7, 8, 9, 10]:
                values[f"d:u_core.u_registers.read_shift[{k}]"] = old
            for g in range(4):
                values[f"warn_{g}"] = warn
                values[f"delay_warn_{g}"] = delay_warn
                values[f"delay_warn_{g}_n"] = 1 - delay_warn
            out = evaluate(values)
            write_address = sum(shift[16 + k] << k for k in range(7))
            read_address = sum(shift[k] << k for k in range(7))
            for g in range(4):
                clear = strobe and write_address == 0x04 and shift[7 + g]
                want = int((warn and not clear) or delay_warn)
                if out[f"sticky_d_{g}"] != want:
                    sys.exit(f"metal_eco: selftest: sticky {g} {bits} {extra}")
                load = complete and shift[7] and read_address == 0x04 and warn
                if out[f"load_{g}"] != int(old or load):
                    sys.exit(f"metal_eco: selftest: load {g} {bits} {extra}")
            revision = complete and shift[7] and read_address == 0x07
            if out["shift_0_d"] != int(old or revision):
                sys.exit(f"metal_eco: selftest: revision {bits} {extra}")
            checked += 1
    for bits in range(32):
        values = {f"enable:{ALARM}": bits & 1}
        values.update({f"delay_warn_{g}": (bits >> (g + 1)) & 1 for g in range(4)})
        out = dict(values)
        exec(compile("\n".join(f"out[{name!r}] = " + FORMS[function].format(*(f"out[{i!r}]" for i in inputs))
                                for name, function, inputs in CLOCKING if function not in ("BUF", "DELAY")),
                        "clocking", "exec"),
             {"out": out})
        if out["alarm_enable"] != int(bits != 0):
            sys.exit(f"metal_eco: selftest: alarm gate enable {bits:05b}")
        checked += 1
    print(f"metal_eco: selftest: {checked} cases, every next state as specified")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


class Design:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.registers = {}
        for inst in self.block.getInsts():
            match = re.fullmatch(r"(.*)\$_DFF_[A-Z0-9]+_", inst.getName().replace("\\", ""))
            if match and inst.getMaster().isSequential():
                self.registers[match.group(1)] = inst
        self.spares = {}
        for inst in self.block.getInsts():
            match = re.fullmatch(r"spare_r(\d+)_c(\d+)_([a-z0-9]+)_(\d+)", inst.getName())
            if match and match.group(3) != "tielo":
                self.spares.setdefault(match.group(3), []).append(inst)
        self.used = {}

    def register(self, name):
        inst = self.registers.get(name)
        if inst is None:
            sys.exit(f"metal_eco: no register {name} in the base")
        return inst

    def clock_gate(self, name):
        """The clock gate at the root of a register's leaf"""
        net = self.register(name).findITerm("CLK").getNet()
        for _ in range(64):
            driver = next(i for i in net.getITerms() if i.isOutputSignal())
            if driver.getInst().getMaster().getName() in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
                return driver.getInst()
            net = next(i for i in driver.getInst().getITerms() if i.isInputSignal()).getNet()
        sys.exit(f"metal_eco: no clock gate above {name}")

    def cell_pin(self, name, pin):
        if pin == "GATE":
            return self.clock_gate(name).findITerm("GATE")
        return self.register(name).findITerm(pin)

    def source_net(self, source):
        kind, name = source.split(":", 1)
        if kind in ("enable", "gated"):
            gate = self.clock_gate(name)
            return gate.findITerm("GATE" if kind == "enable" else "GCLK").getNet()
        iterm = self.register(name).findITerm({"q": "Q", "qn": "Q_N", "d": "D"}[kind])
        if iterm.getNet() is None and kind == "qn":
            iterm.connect(odb.dbNet_create(self.block, "eco_" + re.sub(r"\W", "_", name) + "_n"))
        if iterm.getNet() is None:
            sys.exit(f"metal_eco: {source} has no net")
        net = iterm.getNet()
        # An output that feeds only a hold buffer is taken after the hold chain, which the base's own
        # loads needed against the later clock of their registers
        while kind == "q":
            users = loads(net)
            if len(users) != 1 or not users[0].getInst().getName().startswith("hold"):
                break
            net = next(i for i in users[0].getInst().getITerms() if i.isOutputSignal()).getNet()
        return net

    def driver_point(self, net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return centre(iterm.getInst().getBBox())
        for bterm in net.getBTerms():
            return centre(bterm.getBBox())
        return None

    def candidates(self, function):
        """(spare, penalty in database units) of every spare that can serve the function"""
        dbu = self.block.getDbUnitsPerMicron()
        return [(inst, penalty * dbu) for kind, _, penalty in KINDS[function] for inst in self.spares[kind]]

    def pick(self, function, point):
        free = [(inst, penalty) for inst, penalty in self.candidates(function) if inst.getName() not in self.used]
        if not free:
            sys.exit(f"metal_eco: no free spare for {function}")
        return min(free, key=lambda item: abs(centre(item[0].getBBox())[0] - point[0])
                   + abs(centre(item[0].getBBox())[1] - point[1]) + item[1])[0]


def tree_root(net):
    """The first driver up the tree that is not a buffer or inverter"""
    seen = 0
    while True:
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None:
            return net.getName()
        master = driver.getInst().getMaster().getName()
        if not re.match(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", master):
            return driver.getInst().getName()
        inputs = [i for i in driver.getInst().getITerms() if i.isInputSignal() and i.getNet() is not None]
        net = inputs[0].getNet()
        seen += 1
        if seen > 64:
            sys.exit("metal_eco: tree deeper than 64 levels")


def loads(net):
    return [i for i in net.getITerms() if i.isInputSignal()]


def clock_leaf(design, flop, reference, prefix):
    """The nearest leaf net of the reference register's clock tree with room under the fanout limit"""
    root = tree_root(design.register(reference).findITerm("CLK").getNet())
    point = centre(flop.getBBox())
    candidates = {}
    for name, inst in design.registers.items():
        if not name.startswith(prefix):
            continue
        net = inst.findITerm("CLK").getNet()
        if net is None or net.getName() in candidates:
            continue
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None or re.match(r"(sdram|line_output)_clock", net.getName()):
            continue
        candidates[net.getName()] = (net, driver)
    # The nets one level above the leaves count too: a branch on a net driven by buf_4 or more moves
    # the slew of its other sinks less than one on a leaf's buf_2, which a spare far from the leaf's driver
    # took to 0.245 ns at typical on a base register in the first sign-off of the change.
    for name, (net, driver) in sorted(candidates.items()):
        # One level up, so that the spare buffer's own delay makes up the leaf buffer's
        for _ in range(1):
            inputs = [i for i in driver.getInst().getITerms() if i.isInputSignal() and i.getNet() is not None]
            if not inputs or not re.match(r"sg13g2_buf_", driver.getInst().getMaster().getName()):
                break
            net = inputs[0].getNet()
            driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
            if driver is None or net.getName() in candidates:
                break
            candidates[net.getName()] = (net, driver)
    best = None
    dbu = design.block.getDbUnitsPerMicron()
    for name, (net, driver) in sorted(candidates.items()):
        if len(loads(net)) >= FANOUT_LIMIT or tree_root(net) != root:
            continue
        master = driver.getInst().getMaster().getName()
        if not re.match(r"sg13g2_buf_", master):
            continue
        weak = 0 if re.match(r"sg13g2_buf_(4|8|16)$", master) else 150 * dbu
        where = centre(driver.getInst().getBBox())
        distance = abs(where[0] - point[0]) + abs(where[1] - point[1]) + weak
        if best is None or distance < best[0]:
            best = (distance, net)
    if best is None:
        sys.exit(f"metal_eco: no leaf of {reference}'s clock with room for {flop.getName()}")
    return best[1]


def reset_net(design, flop, reference):
    """The nearest net of the reference register's reset tree with room under the fanout limit"""
    start = design.register(reference).findITerm("RESET_B").getNet()
    net = start
    while True:
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None or not re.match(r"sg13g2_buf", driver.getInst().getMaster().getName()):
            break
        net = next(i for i in driver.getInst().getITerms() if i.isInputSignal()).getNet()
    tree = []
    front = [net]
    while front:
        net = front.pop()
        tree.append(net)
        for iterm in loads(net):
            if re.match(r"sg13g2_buf", iterm.getInst().getMaster().getName()):
                output = next(i for i in iterm.getInst().getITerms() if i.isOutputSignal())
                if output.getNet() is not None:
                    front.append(output.getNet())
    point = centre(flop.getBBox())
    best = None
    for net in sorted(tree, key=lambda n: n.getName()):
        if len(loads(net)) >= FANOUT_LIMIT - 1:  # room for a mux2 hold delay, which takes two pins
            continue
        sinks = [centre(i.getInst().getBBox()) for i in loads(net)]
        distance = min(abs(x - point[0]) + abs(y - point[1]) for x, y in sinks)
        if best is None or distance < best[0]:
            best = (distance, net)
    if best is None:
        sys.exit(f"metal_eco: no net of {reference}'s reset tree with room for {flop.getName()}")
    return best[1]


def edit(options):
    design = Design(options.base)
    block = design.block
    dbu = block.getDbUnitsPerMicron()
    # Spares whose pins an earlier routing round could not reach
    if options.blocked:
        for name in open(options.blocked).read().split():
            design.used[name] = "blocked"
    # A register output is taken from its unused Q_N through a spare inverter, so that the base's Q net keeps
    # its wires: rerouted with its new pin round the held metal, the router found no legal access to some of
    # its old pins. An output that feeds only a hold chain is taken after the chain instead.
    uses = {}
    for _, _, inputs in COMPARE + REGISTERS + CLOCKING:
        for item in inputs:
            if item.startswith("q:"):
                uses[item] = uses.get(item, 0) + 1
    copies = {}
    for item, count in sorted(uses.items()):
        register = design.register(item[2:])
        after_hold = design.source_net(item).getName() != register.findITerm("Q").getNet().getName()
        inverted = register.findITerm("Q_N").getNet()
        full = len(loads(design.source_net(item))) + count > FANOUT_LIMIT
        if after_hold and not full:
            continue
        unused = inverted is None or not loads(inverted)
        if (unused and not after_hold) or (full and inverted is not None and len(loads(inverted)) < FANOUT_LIMIT):
            copies[item] = "copy_" + re.sub(r"\W", "_", item[2:].split(".")[-1]).strip("_")
        elif full:
            sys.exit(f"metal_eco: {item[2:]} and its Q_N are at the fanout limit")
    compare = [(name, function, [copies.get(i, i) for i in inputs]) for name, function, inputs in COMPARE]
    registers = [(name, function, [copies.get(i, i) for i in inputs]) for name, function, inputs in REGISTERS]
    copy_gates = [(copy, "INV", ["qn:" + item[2:]]) for item, copy in sorted(copies.items())]
    gates = copy_gates + compare + registers + CLOCKING
    print(f"metal_eco: {len(uses)} register outputs joined, {len(copies)} of them from Q_N")
    flop_d = {name: d for name, d, _, _ in FLOPS}
    rewired = dict((gate, (register, pin)) for register, pin, gate in REWIRED)
    clock_of = {name: clock[1] for name, _, _, clock in FLOPS if clock[0] == "net"}
    reset_of = {name: reset[1] for name, _, reset, _ in FLOPS if isinstance(reset, tuple)}
    touched = {}

    flop_names = {name for name, _, _, _ in FLOPS}

    def alias(item):
        """The gate or register that drives a new net: a register's Q_N net is NAME_n"""
        return item[:-2] if item.endswith("_n") and item[:-2] in flop_names else item

    # SPARE CHOICE
    # The first pass places each gate at its inputs, the later ones at its inputs and loads.
    places = {}
    blocked = dict(design.used)
    for round in range(3):
        design.used = dict(blocked)
        chosen = {}

        def point_of(source):
            if source.startswith(("leaf:", "reset:")):
                return None
            if ":" in source:
                return design.driver_point(design.source_net(source))
            return places.get(alias(source))

        order = [(name, function, inputs) for name, function, inputs in copy_gates + compare] + \
                [(name, "DFF", [d, clock_of[name]]) for name, d, _, _ in FLOPS[:4]] + \
                [(name, function, inputs) for name, function, inputs in registers[:8]] + \
                [(name, function, inputs) for name, function, inputs in CLOCKING] + \
                [(name, "DFF", [d, clock_of[name], reset_of[name]]) for name, d, _, _ in FLOPS[4:]] + \
                [(name, function, inputs) for name, function, inputs in registers[8:]]
        for name, function, inputs in order:
            points = [point_of(i) for i in inputs]
            if round > 0:
                points += [places[other] for other, _, ins in gates if name in ins]
                points += [places[other] for other, d in flop_d.items() if d == name]
                points += [places[other] for other, clock in clock_of.items() if clock == name]
                points += [places[other] for other, reset in reset_of.items() if reset == name]
                # A gate into a base cell's pin goes next to it, to keep that wire short
                if name in rewired:
                    points += [centre(design.cell_pin(*rewired[name]).getInst().getBBox())] * (len(points) + 1)
            points = [p for p in points if p is not None]
            if not points:
                points = [places[other] for other, clock in list(clock_of.items()) + list(reset_of.items())
                          if clock == name and other in places]
            if not points:
                points = [centre(design.register(ANCHORS.get(name, ALARM)).getBBox())]
            target = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
            inst = design.pick(function, target)
            design.used[inst.getName()] = name
            chosen[name] = inst
            places[name] = centre(inst.getBBox())

    # ANNEALING
    # The greedy choice leaves late gates far from their pins, since each group has few cells of a kind. The
    # choice is then annealed: a gate moves to a free spare that can serve it, or trades spares with a gate
    # that can take its own, against the half-perimeter of every new net and base source net. Nets into the
    # small gates of flops, a21oi_1 and buf_2 and into base cells weigh three times, since a long wire there
    # breaks the antenna ratio first. The seed is fixed, so that a rebuild chooses the same spares.
    import random
    functions = {name: function for name, function, _ in order}
    inputs_of = {name: inputs for name, _, inputs in order}
    nets = {}
    for name, inputs in inputs_of.items():
        for item in inputs:
            key = item if ":" in item else alias(item)
            nets.setdefault(key, {"fixed": [], "gates": set(), "weight": 1})
            nets[key]["gates"].add(name)
            if functions[name] in ("DFF", "A21OI", "BUF"):
                nets[key]["weight"] = 3
    for key, net in nets.items():
        if key.startswith("gated:"):
            net["weight"] = 10
        if ":" in key:
            if point_of(key) is not None:
                net["fixed"].append(point_of(key))
        else:
            net["gates"].add(key)
    for name in rewired:
        nets.setdefault(name, {"fixed": [], "gates": {name}, "weight": 1})
        nets[name]["fixed"].append(centre(design.cell_pin(*rewired[name]).getInst().getBBox()))
        nets[name]["weight"] = 3
    nets_of = {name: [key for key, net in nets.items() if name in net["gates"]] for name in functions}
    penalties = {function: {kind: penalty * dbu for kind, _, penalty in KINDS[function]} for function in KINDS}

    def kind_of(inst):
        return re.fullmatch(r"spare_r\d+_c\d+_([a-z0-9]+)_\d+", inst.getName()).group(1)

    def net_cost(key):
        net = nets[key]
        xs = [places[g][0] for g in net["gates"]] + [p[0] for p in net["fixed"]]
        ys = [places[g][1] for g in net["gates"]] + [p[1] for p in net["fixed"]]
        return net["weight"] * (max(xs) - min(xs) + max(ys) - min(ys))

    def local_cost(names):
        keys = {key for name in names for key in nets_of[name]}
        return sum(net_cost(key) for key in keys) + sum(penalties[functions[n]][kind_of(chosen[n])] for n in names)

    owners = {inst.getName(): name for name, inst in chosen.items()}
    owners.update(blocked)
    candidates = {name: [inst for inst, _ in design.candidates(functions[name])] for name in functions}
    names = sorted(functions)
    generator = random.Random(1)
    steps = 200000
    temperature = 100.0 * dbu
    # A later routing round keeps the choice of the round before and moves only the gates whose spares
    # it left out, each to the nearest free spare that can serve it, so that routing converges.
    earlier = json.load(open(options.choice)) if options.choice and os.path.exists(options.choice) else None
    if earlier:
        steps = 0
        by_name = {inst.getName(): inst for insts in design.spares.values() for inst in insts}
        for owner in list(owners):
            if owners[owner] != "blocked":
                owners.pop(owner)
        kept = [name for name in sorted(functions) if earlier[name] not in owners]
        moved = [name for name in sorted(functions) if earlier[name] in owners]
        for name in kept + moved:
            inst = by_name[earlier[name]]
            if inst.getName() in owners:
                free = [c for c, _ in design.candidates(functions[name]) if c.getName() not in owners]
                point = centre(inst.getBBox())
                inst = min(free, key=lambda c: abs(centre(c.getBBox())[0] - point[0])
                           + abs(centre(c.getBBox())[1] - point[1]))
            chosen[name] = inst
            places[name] = centre(inst.getBBox())
            owners[inst.getName()] = name
    for step in range(steps):
        heat = temperature * (1 - step / steps) + dbu * 0.5
        name = generator.choice(names)
        inst = generator.choice(candidates[name])
        owner = owners.get(inst.getName())
        if owner == name or owner == "blocked":
            continue
        old = chosen[name]
        if owner and kind_of(old) not in penalties[functions[owner]]:
            continue
        moved = [name, owner] if owner else [name]
        before = local_cost(moved)
        here, there = places[name], centre(inst.getBBox())
        places[name], chosen[name] = there, inst
        if owner:
            places[owner], chosen[owner] = here, old
        change = local_cost(moved) - before
        if change <= 0 or generator.random() < pow(2.718281828, -change / heat):
            owners.pop(old.getName())
            if owner:
                owners[old.getName()] = owner
            owners[inst.getName()] = name
        else:
            places[name], chosen[name] = here, old
            if owner:
                places[owner], chosen[owner] = there, inst
    design.used = dict(owners)
    if options.choice:
        json.dump({name: inst.getName() for name, inst in chosen.items()}, open(options.choice, "w"), indent=0)

    length = sum(net_cost(key) / nets[key]["weight"] for key in nets) / dbu
    print(f"metal_eco: {len(chosen)} spares chosen, annealed in {steps} steps, {length:.0f} um of half-perimeter "
          f"over the new nets and the base nets that they join")

    # NETS
    def new_net(name):
        net = odb.dbNet_create(block, f"eco_{name}")
        touched[net.getName()] = "new"
        return net

    def touch(net, why):
        touched.setdefault(net.getName(), why)

    outputs = {}
    for name, function, _ in gates:
        outputs[name] = new_net(name)
    inverted_used = {i for _, _, inputs in gates for i in inputs if alias(i) != i}
    for name, _, _, _ in FLOPS:
        outputs[name] = new_net(name)
        if f"{name}_n" in inverted_used:
            outputs[f"{name}_n"] = new_net(f"{name}_n")

    # The spares and their tie nets are dont_touch, which ODB enforces on every connection: lifted for the
    # edit and set again after it.
    held_back = []

    def join(iterm, net):
        for item in (iterm.getInst(), iterm.getNet(), net):
            if item is not None and item.isDoNotTouch():
                item.setDoNotTouch(False)
                held_back.append(item)
        old = iterm.getNet()
        if old is not None:
            touch(old, "lost a pin")
            iterm.disconnect()
        iterm.connect(net)

    def source(name, inst):
        if name.startswith("reset:"):
            net = reset_net(design, inst, name.split(":", 1)[1])
            touch(net, "gained a pin")
            return net
        if name.startswith("leaf:"):
            # A clock buffer joins the nearest leaf of the reference register's own gated clock
            reference = name.split(":", 1)[1]
            net = clock_leaf(design, inst, reference, "u_core.u_alignment.")
            touch(net, "gained a pin")
            return net
        if ":" in name:
            net = design.source_net(name)
            touch(net, "gained a pin")
            return net
        return outputs[name]

    report = []
    for name, function, inputs in gates:
        inst = chosen[name]
        kind = kind_of(inst)
        pins = next(pins for spare_kind, pins, _ in KINDS[function] if spare_kind == kind)
        nets = [source(i, inst) for i in inputs]
        for pin, index in pins.items():
            join(inst.findITerm(pin), nets[index])
        join(inst.findITerm(OUTPUT_PIN[kind]), outputs[name])
        report.append((name, function, inst))

    # REGISTERS
    for name, d, reference, clock in FLOPS:
        inst = chosen[name]
        join(inst.findITerm("D"), outputs[d])
        if clock[0] == "leaf":
            leaf = clock_leaf(design, inst, clock[1], clock[2])
            touch(leaf, "gained a pin")
        else:
            leaf = outputs[clock[1]]
        join(inst.findITerm("CLK"), leaf)
        if isinstance(reference, tuple):
            reset = outputs[reference[1]]
        else:
            reset = reset_net(design, inst, reference)
            touch(reset, "gained a pin")
        join(inst.findITerm("RESET_B"), reset)
        join(inst.findITerm("Q"), outputs[name])
        if f"{name}_n" in outputs:
            join(inst.findITerm("Q_N"), outputs[f"{name}_n"])
        report.append((name, f"DFF clock {leaf.getName()} reset {reset.getName()}", inst))
    for register, pin, gate in REWIRED:
        join(design.cell_pin(register, pin), outputs[gate])

    # Ends of the new register paths, for the timing check
    with open(options.paths, "w") as channel:
        for name, _, _, _ in FLOPS:
            channel.write(f"from {chosen[name].getName()}/CLK\nto {chosen[name].getName()}/D\n")
        for register, pin, _ in REWIRED:
            iterm = design.cell_pin(register, pin)
            channel.write(f"to {iterm.getInst().getName()}/{pin}\n")

    for item in held_back:
        item.setDoNotTouch(True)

    # Every output of a spare drives a load, and no net passes the fanout limit
    for name, net in outputs.items():
        if not loads(net):
            sys.exit(f"metal_eco: {name} drives nothing")
    for name in touched:
        net = block.findNet(name)
        if len(loads(net)) > FANOUT_LIMIT and not name.startswith("spare_"):
            sys.exit(f"metal_eco: {name} drives {len(loads(net))} loads")

    # TOUCHED NETS
    for name in touched:
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    odb.write_db(design.db, options.edited)
    with open(options.touched, "w") as channel:
        for name in sorted(touched):
            channel.write(f"{name} {touched[name]}\n")
    with open(options.report, "w") as channel:
        channel.write("function     spare                       x_um     y_um  gate\n")
        for name, function, inst in report:
            x, y = centre(inst.getBBox())
            channel.write(f"{function.split()[0]:12s} {inst.getName():26s} {x / dbu:8.1f} {y / dbu:8.1f}  {name}"
                          f"{'  ' + ' '.join(function.split()[1:]) if ' ' in function else ''}\n")
    print(f"metal_eco: {len(touched)} nets touched, "
          f"{sum(1 for why in touched.values() if why == 'new')} of them new")

    # FREED NETS
    # Nets that an earlier routing round found in the way of a touched net's only legal route
    freed = [line.split()[0] for line in open(options.free)] if options.free else []
    for name in freed:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"metal_eco: no net {name} to free")
        touched.setdefault(name, "in the way")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    with open(options.touched, "w") as channel:
        for name in sorted(touched):
            channel.write(f"{name} {touched[name]}\n")

    # HELD NETS
    # Every other routed net becomes special, its wiring special wires, so that the router keeps it as metal.
    odb.write_def(block, options.held)
    patches = def_patches(options.held, design.db.getTech(), block)
    held = 0
    for net in block.getNets():
        wire = net.getWire()
        if net.getName() in touched or wire is None or net.isSpecial():
            continue
        special(net, wire, patches)
        held += 1
    # The base's clock nets were routed with a non-default rule of twice the spacing, which the router does
    # not keep for special wiring. Obstructions along the sides of their wires on the upper signal layers, as
    # wide as the rule's spacing beyond the layer's, keep the new wires that far away. In the third build of
    # the change, two new nets ran 174 and 168 um beside the clock root's trunk on Metal3 at the layer's own
    # spacing, which added 26 fF to it and took 60 ps from the worst setup path.
    # The nets of the base's slowest setup paths get wider bands: in the fifth build of the change, a new net
    # 212 um beside a nor3_1's output on the worst path, 0.64 um away on Metal5, added 3.4 fF to it and took
    # 50 ps from that path.
    critical = {line.split()[0] for line in open(options.critical)} if options.critical else set()
    bands = 0
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if (rule is None and net.getName() not in critical) or not net.isSpecial() or net.getName() in touched:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() not in BAND_LAYERS:
                    continue
                layer = box.getTechLayer()
                layer_rule = rule.getLayerRule(layer) if rule is not None else None
                extra = layer_rule.getSpacing() - layer.getSpacing() if layer_rule is not None else 0
                if net.getName() in critical:
                    extra = max(extra, int(CRITICAL_BAND * block.getDbUnitsPerMicron()))
                if extra <= 0:
                    continue
                x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
                if x2 - x1 >= y2 - y1:
                    sides = [(x1, y2, x2, y2 + extra), (x1, y1 - extra, x2, y1)]
                else:
                    sides = [(x2, y1, x2 + extra, y2), (x1 - extra, y1, x1, y2)]
                for side in sides:
                    odb.dbObstruction_create(block, layer, *side)
                    bands += 1
    odb.write_def(block, options.held)
    print(f"metal_eco: {held} nets held as special wiring, {bands} obstructions beside clock wires and "
          f"{len(critical)} nets of the base's slowest paths")


def def_patches(path, tech, block):
    """{net: [(layer, x1, y1, x2, y2)]}: the RECT patches of the NETS section of a DEF, whose offsets the
    wire decoder gives no access to from Python. A patch counts from the point before it, on the path's
    layer at that point."""
    patches = {}
    net = None
    with open(path) as channel:
        inside = False
        for line in channel:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            tokens = line.split()
            if tokens and tokens[0] == "-":
                net = tokens[1]
                layer = None
                point = None
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                    layer = tech.findLayer(tokens[index + 1])
                    index += 2
                    continue
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if len(values) >= 2 and all(re.fullmatch(r"-?\d+|\*", v) for v in values[:2]):
                        x = point[0] if values[0] == "*" else int(values[0])
                        y = point[1] if values[1] == "*" else int(values[1])
                        point = (x, y)
                    index = close + 1
                    continue
                if token == "RECT":
                    close = tokens.index(")", index)
                    dx1, dy1, dx2, dy2 = (int(v) for v in tokens[index + 2:close])
                    patches.setdefault(net, []).append(
                        (layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                    index = close + 1
                    continue
                via = tech.findVia(token) if layer is not None else None
                if via is None and layer is not None:
                    via = block.findVia(token)
                if via is not None:
                    bottom, top = via.getBottomLayer(), via.getTopLayer()
                    layer = top if layer == bottom else bottom
                index += 1
    return patches


def special(net, wire, patches):
    """Moves a net's wiring into special wires: segments and vias from the path walk, patches from the DEF"""
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                x, y = item.getViaXY()
                via = item.getTechVia() or item.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(), item.yMax(),
                                  "NONE")
    for layer, x1, y1, x2, y2 in patches.get(net.getName(), []):
        odb.dbSBox_create(swire, layer, x1, y1, x2, y2, "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()


def merge(options):
    """The touched nets' wiring from the routing session into the edited database, by decoding and encoding
    each wire with layers, vias and pins found by name. Every other net keeps its wires of the base."""
    edited = odb.dbDatabase.create()
    odb.read_db(edited, options.edited)
    routed = odb.dbDatabase.create()
    odb.read_db(routed, options.routed)
    block = edited.getChip().getBlock()
    source_block = routed.getChip().getBlock()
    tech = edited.getTech()
    odb.write_def(source_block, options.routed_def)
    patches = def_patches(options.routed_def, routed.getTech(), source_block)
    names = [line.split()[0] for line in open(options.touched)]
    copied = 0
    for name in names:
        net = block.findNet(name)
        source = source_block.findNet(name)
        if net is None or source is None:
            sys.exit(f"metal_eco: net {name} missing after routing")
        if source.getWire() is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                sys.exit(f"metal_eco: net {name} was not routed")
            continue
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        copy_wire(source, net, tech, block, patches.get(name, []))
        copied += 1
    odb.write_db(edited, options.out)
    print(f"metal_eco: wiring of {copied} nets copied from the routing session")


def copy_wire(source, net, tech, block, patches):
    decoder = odb.dbWireDecoder()
    decoder.begin(source.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    junctions = {}
    point = None
    patch = 0
    ops = odb.dbWireDecoder
    while True:
        opcode = decoder.next()
        if opcode == ops.END_DECODE:
            break
        if opcode == ops.PATH:
            encoder.newPath(tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == ops.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == ops.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()],
                                 tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == ops.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()],
                                       tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == ops.POINT:
            x, y = decoder.getPoint()[:2]
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
            point = (x, y)
        elif opcode == ops.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()[:3]
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
            point = (x, y)
        elif opcode == ops.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == ops.VIA:
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                sys.exit(f"metal_eco: via {decoder.getVia().getName()} of {net.getName()} is not in the base")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == ops.RECT:
            layer, x1, y1, x2, y2 = patches[patch]
            patch += 1
            junctions[decoder.getJunctionId()] = encoder.addRect(x1 - point[0], y1 - point[1], x2 - point[0],
                                                                 y2 - point[1])
        elif opcode == ops.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == ops.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == ops.RULE:
            sys.exit(f"metal_eco: {net.getName()} has a non-default rule, which the copy does not carry")
    encoder.end()
    if patch != len(patches):
        sys.exit(f"metal_eco: {net.getName()}: {len(patches)} patches in the DEF, {patch} in the wire")


def drc_markers(path):
    """The router's DRC markers: the nets each names and the centre of its box in um"""
    markers = []
    nets = None
    for line in open(path):
        if line.strip().startswith("srcs:"):
            nets = [word[4:] for word in line.split()[1:] if word.startswith("net:")]
        elif line.strip().startswith("bbox") and nets is not None:
            x1, y1, x2, y2 = (float(v) for v in re.findall(r"-?\d+\.\d+", line)[:4])
            markers.append((nets, ((x1 + x2) / 2, (y1 + y2) / 2)))
            nets = None
    return markers


def antenna_pins(report):
    """Pins whose antenna ratio breaks a rule, from check_antennas' report"""
    pins = set()
    pin = None
    for line in open(report):
        words = line.split()
        if words[:1] == ["Pin:"]:
            pin = words[1]
        elif "VIOLATED" in line:
            if pin is None:
                sys.exit(f"metal_eco: a broken antenna rule before any pin in {report}")
            pins.add(pin)
    return pins


def run(options):
    """Edit, route and merge, with routing rounds that free the held nets in the router's way"""
    import os
    import subprocess
    work = options.work
    os.makedirs(work, exist_ok=True)
    free = f"{work}/free.txt"
    blocked = f"{work}/blocked.txt"
    open(free, "w").close()
    open(blocked, "w").close()
    if os.path.exists(f"{work}/choice.json"):
        os.remove(f"{work}/choice.json")
    critical = f"{work}/critical.txt"
    with open(f"{work}/critical.log", "w") as channel:
        result = subprocess.run(["openroad", "-exit", "flow/metal_eco_critical.tcl"], stdout=channel,
                                stderr=subprocess.STDOUT,
                                env=dict(os.environ, BASE_ODB=options.base, BASE_SPEF=options.base_spef, OUT=critical))
    if result.returncode != 0:
        sys.exit(f"metal_eco: the base's slow paths were not read, see {work}/critical.log")
    print(open(f"{work}/critical.log").read().splitlines()[-1], flush=True)
    for round in range(options.rounds):
        edit_options = argparse.Namespace(base=options.base, edited=f"{work}/edited.odb", held=f"{work}/held.def",
                                          touched=f"{work}/touched.txt", report=f"{work}/spares.txt", free=free,
                                          blocked=blocked, paths=f"{work}/paths.txt", critical=critical,
                                          choice=f"{work}/choice.json")
        edit(edit_options)
        log = f"{work}/route_{round}.log"
        sys.stdout.flush()
        with open(log, "w") as channel:
            result = subprocess.run(["openroad", "-exit", "flow/metal_eco_route.tcl"], stdout=channel,
                                    stderr=subprocess.STDOUT, env=dict(os.environ, ECO_DIR=work))
        if result.returncode != 0:
            sys.exit(f"metal_eco: routing round {round} failed, see {log}")
        touched = {line.split()[0] for line in open(f"{work}/touched.txt")}
        spares = {}
        for line in open(f"{work}/spares.txt").read().splitlines()[1:]:
            words = line.split()
            spares[f"eco_{words[4]}"] = (words[1], float(words[2]), float(words[3]))
        markers = drc_markers(f"{work}/route_drc.rpt")
        # A marker at the pin of a spare that drives a new net leaves that spare out of the next round; any
        # other marker with a held net frees the held net
        in_way = set()
        unreachable = set()
        for nets, (x, y) in markers:
            held = [net for net in nets if net not in touched]
            at_spare = [spares[net][0] for net in nets if net in spares
                        and abs(spares[net][1] - x) < 3.0 and abs(spares[net][2] - y) < 3.0]
            if held and at_spare:
                unreachable.update(at_spare)
            else:
                in_way.update(held)
        print(f"metal_eco: routing round {round}: {len(markers)} DRC markers, {len(unreachable)} spares with a "
              f"blocked pin{': ' + ' '.join(sorted(unreachable)) if unreachable else ''}, {len(in_way)} held nets in "
              f"the way{': ' + ' '.join(sorted(in_way)) if in_way else ''}", flush=True)
        if not markers:
            # The router's wires can break an antenna rule that the jumpers of global routing had mended (the
            # third build of the change: 200.30 against 200 on an a21oi_1 input). A spare whose input breaks
            # it is left out of the next round, so that its gate goes to another spare, a larger one if any.
            antennas = antenna_pins(f"{work}/antennas.rpt")
            if not antennas:
                break
            print(f"metal_eco: routing round {round}: antenna rule broken at {' '.join(sorted(antennas))}",
                  flush=True)
            base = sorted(pin for pin in antennas if not pin.startswith("spare_"))
            if base:
                sys.exit(f"metal_eco: antenna rule broken at base cells {' '.join(base)}, see {work}/antennas.rpt")
            with open(blocked, "a") as channel:
                for name in sorted({pin.split("/")[0] for pin in antennas}):
                    channel.write(f"{name}\n")
            continue
        if not in_way and not unreachable:
            sys.exit(f"metal_eco: {len(markers)} DRC markers among touched nets alone, see {work}/route_drc.rpt")
        with open(free, "a") as channel:
            for net in sorted(in_way):
                channel.write(f"{net}\n")
        with open(blocked, "a") as channel:
            for name in sorted(unreachable):
                channel.write(f"{name}\n")
    else:
        sys.exit(f"metal_eco: DRC markers or broken antenna rules left after {options.rounds} routing rounds")
    violations = [line for line in open(f"{work}/antennas.rpt") if "VIOLATED" in line]
    if violations:
        sys.exit(f"metal_eco: {len(violations)} antenna violations after routing, see {work}/antennas.rpt")
    merge(argparse.Namespace(edited=f"{work}/edited.odb", routed=f"{work}/routed.odb",
                             routed_def=f"{work}/routed.def", touched=f"{work}/touched.txt", out=options.out))


parser = argparse.ArgumentParser()
parser.add_argument("step", choices=["selftest", "edit", "merge", "run"])
parser.add_argument("--work")
parser.add_argument("--rounds", type=int, default=8)
parser.add_argument("--routed")
parser.add_argument("--routed-def")
parser.add_argument("--out")
parser.add_argument("--base")
parser.add_argument("--edited")
parser.add_argument("--held")
parser.add_argument("--touched")
parser.add_argument("--report")
parser.add_argument("--free")
parser.add_argument("--critical")
parser.add_argument("--base-spef")
parser.add_argument("--paths")
parser.add_argument("--blocked")
parser.add_argument("--choice")
options = parser.parse_args()
if options.step == "selftest":
    selftest()
elif options.step == "edit":
    edit(options)
elif options.step == "merge":
    merge(options)
else:
    selftest()
    run(options)
