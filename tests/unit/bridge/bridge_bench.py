"""Testbench of ahb_bridge on its gate netlist, with an AHB-Lite master, a core that answers accesses and a
fabric reset asserted inside the setup window of one fabric_clk edge."""

import pickle
import random

from pathlib import Path

from gate_sim import ICG_MODEL, Netlist, NetlistError, Simulator, storage_bits, synthesize

# time in steps of 0.05 ps
STEPS_PER_PS = 20
CORE_PERIOD = 18084
FABRIC_PERIOD = 40690
FABRIC_START = 3 * CORE_PERIOD

STARTUP_FABRIC_RESET = 12
STARTUP_CORE_RESET = 24
# 24 core cycles are longer than 10 fabric cycles, so the fabric reset after a fault lasts 11
RESET_HOLD = -(-max(10 * FABRIC_PERIOD, 24 * CORE_PERIOD) // FABRIC_PERIOD)
RECOVERY_LIMIT = 60
TAIL_EDGES = 6

EXHAUSTIVE_LANES = 1 << 12
RANDOM_LANES = 1 << 9

WORD = 0xFFFFFFFF


def initial_word(addr):
    return ((addr >> 2) * 0x9E3779B1 ^ 0x5BD1E995) & WORD


class BenchFailure(Exception):
    pass


class Transfer:
    def __init__(self, key, addr, write, data=0, size=2, select=True):
        self.key = key
        self.addr = addr
        self.write = write
        self.data = data if write else 0
        self.size = size
        self.select = select
        self.bus_data = self.data

    @property
    def legal(self):
        return self.select and self.size == 2 and self.addr % 4 == 0

    def __repr__(self):
        text = f"write 0x{self.addr:03x} = 0x{self.data:08x}" if self.write else f"read 0x{self.addr:03x}"
        if not self.select:
            text += " (not selected)"
        elif not self.legal:
            text += f" (illegal, size {self.size})"
        return text


def popcount(value):
    return value.bit_count()


def lane_value(bits, lane):
    return sum(((bit >> lane) & 1) << position for position, bit in enumerate(bits))


def equal_lanes(bits, value, mask):
    lanes = mask
    for position, bit in enumerate(bits):
        lanes &= bit if (value >> position) & 1 else bit ^ mask
        if not lanes:
            break
    return lanes


def lane_pattern(index, lanes):
    """Lanes whose number has bit index set."""
    width = 1 << index
    pattern = ((1 << width) - 1) << width
    length = 2 * width
    while length < lanes:
        pattern |= pattern << length
        length *= 2
    return pattern & ((1 << lanes) - 1)


class Master:
    """AHB-Lite master. Before the fault it runs one lane and pipelines address phases. After the fault the
    bus is the same in every lane, and an address phase is only driven while no lane is in a data phase."""

    def __init__(self, program, quiet_data):
        self.program = list(program)
        self.position = 0
        self.idle_left = 0
        self.address = None
        self.data = None
        self.data_lanes = 0
        self.pipelined = True
        self.in_reset = True
        self.quiet_data = quiet_data
        self.hwdata = quiet_data
        self.haddr = 0
        self.issued = []
        self.reference = {}
        self.expected = {}

    def widen(self, mask):
        self.data_lanes = mask if self.data_lanes else 0

    @property
    def idle(self):
        return self.address is None and self.data is None and self.position >= len(self.program) and \
            self.idle_left == 0

    def drive(self, sim):
        transfer = self.address
        if transfer is None or self.in_reset:
            sim.set_port("ahb_hsel", 0)
            sim.set_port("ahb_htrans", 0)
            sim.set_port("ahb_hwrite", 0)
            sim.set_port("ahb_hsize", 2)
            sim.set_port("ahb_haddr", self.haddr)
        else:
            sim.set_port("ahb_hsel", int(transfer.select))
            sim.set_port("ahb_htrans", 2)
            sim.set_port("ahb_hwrite", int(transfer.write))
            sim.set_port("ahb_hsize", transfer.size)
            sim.set_port("ahb_haddr", transfer.addr)
        sim.set_port("ahb_hwdata", self.hwdata)

    def fetch(self):
        if self.idle_left:
            self.idle_left -= 1
            return
        if self.position < len(self.program):
            item = self.program[self.position]
            self.position += 1
            if isinstance(item, int):
                self.idle_left = item - 1
            else:
                self.address = item
                self.haddr = item.addr

    def on_edge(self, edge, ready, live, mask):
        """Returns the data phases that ended at this edge and the lanes that refused an address phase."""
        ended_phases = []
        refused = 0
        if self.data is not None:
            ended = self.data_lanes & ready
            if ended:
                ended_phases.append((self.data, ended))
                self.data_lanes &= ended ^ mask
            if not self.data_lanes:
                self.data = None

        if self.address is not None and not self.in_reset:
            if self.pipelined:
                taken = ready & 1
            else:
                refused = live & (ready ^ mask)
                taken = ready
            if taken:
                transfer = self.address
                self.issued.append((edge, transfer))
                if not transfer.write:
                    transfer.bus_data = self.quiet_data
                if transfer.legal and transfer.write:
                    self.reference[transfer.addr] = transfer.data
                elif transfer.legal:
                    self.expected[transfer.key] = self.reference.get(transfer.addr, initial_word(transfer.addr))
                self.data = transfer
                self.data_lanes = taken
                self.address = None

        if self.in_reset:
            self.hwdata = ~self.hwdata & WORD
            self.haddr = ~self.haddr & 0xFFF
            return ended_phases, refused
        if self.address is None and (self.pipelined or self.data is None):
            self.fetch()
        if self.data is not None and self.data.write:
            self.hwdata = self.data.data
        else:
            self.hwdata = self.quiet_data
        return ended_phases, refused

    def reset(self, program):
        self.in_reset = True
        self.pipelined = False
        self.address = None
        self.data = None
        self.data_lanes = 0
        self.program = list(program)
        self.position = 0
        self.idle_left = 0


class Core:
    """Takes an access when access_start is seen at a core_clk edge and answers access_done 2 to 6 cycles
    later. Every access is compared with the legal transfers issued so far."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.due = [0] * 8
        self.rdata = [0] * 32
        self.memory = {}
        self.started = {}

    def widen(self, mask):
        self.due = [mask if lanes else 0 for lanes in self.due]
        self.rdata = [mask if bit else 0 for bit in self.rdata]
        self.memory = {addr: [[value, mask if lanes else 0] for value, lanes in groups]
                       for addr, groups in self.memory.items()}
        self.started = {key: mask if lanes else 0 for key, lanes in self.started.items()}

    def read(self, addr, lanes, mask):
        """Lane groups of the word at addr."""
        groups = []
        rest = lanes
        for value, owners in self.memory.get(addr, []):
            share = owners & lanes
            if share:
                groups.append((value, share))
                rest &= share ^ mask
        if rest:
            groups.append((initial_word(addr), rest))
        return groups

    def write(self, addr, value, lanes, mask):
        groups = [[v, owners & (lanes ^ mask)] for v, owners in self.memory.get(addr, [])]
        groups = [group for group in groups if group[1]]
        groups.append([value, lanes])
        self.memory[addr] = groups

    def on_edge(self, start, addr_bits, write_bit, wdata_bits, candidates, mask):
        """Returns access_done for the next cycle, the lanes that took a word of no issued transfer and the
        lanes that took one transfer twice."""
        done = self.due.pop(0)
        self.due.append(0)
        mixed = 0
        repeated = 0
        if start:
            delay = self.rng.randint(2, 6)
            self.due[delay - 2] |= start
            for position in range(32):
                self.rdata[position] &= start ^ mask
            matched = 0
            for transfer in candidates:
                lanes = equal_lanes(addr_bits, transfer.addr >> 2, start)
                lanes = equal_lanes([write_bit], int(transfer.write), lanes)
                if transfer.write:
                    lanes = equal_lanes(wdata_bits, transfer.data, lanes)
                lanes &= matched ^ mask
                if not lanes:
                    continue
                matched |= lanes
                key = transfer.key
                repeated |= lanes & self.started.get(key, 0)
                self.started[key] = self.started.get(key, 0) | lanes
                if transfer.write:
                    self.write(transfer.addr, transfer.data, lanes, mask)
                else:
                    for value, share in self.read(transfer.addr, lanes, mask):
                        for position in range(32):
                            if (value >> position) & 1:
                                self.rdata[position] |= share
            mixed = start & (matched ^ mask)
        return done, mixed, repeated


class Scenario:
    def __init__(self, name, program, target, offsets, seed, quiet_data=0, recovery=(0xFFC, 0xA5C30F96),
                 before=2, after=2, hold=RESET_HOLD):
        self.name = name
        self.program = program
        self.target = target
        self.offsets = offsets
        self.seed = seed
        self.quiet_data = quiet_data
        self.recovery = recovery
        self.before = before
        self.after = after
        self.hold = hold


class Tally:
    def __init__(self):
        self.edges = 0
        self.trials = 0
        self.accesses = 0
        self.mixed = 0
        self.repeated = 0
        self.recovery = 0
        self.plain = 0
        self.examples = []
        self.runs = []

    def add(self, other):
        self.edges += other.edges
        self.trials += other.trials
        self.accesses += other.accesses
        self.mixed += other.mixed
        self.repeated += other.repeated
        self.recovery += other.recovery
        self.plain += other.plain
        self.examples += other.examples
        self.runs += other.runs

    @property
    def failures(self):
        return self.mixed + self.repeated + self.recovery + self.plain


class Bench:
    def __init__(self, netlist, scenario, offset_ps):
        self.netlist = netlist
        self.scenario = scenario
        ports = netlist.ports
        for name in ("fabric_clk", "fabric_rst_n", "core_clk", "core_reset", "scan_en", "ahb_hsel", "ahb_haddr",
                     "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_hwdata", "ahb_hready", "ahb_hreadyout",
                     "ahb_hresp", "ahb_hrdata", "access_start", "access_write", "access_addr", "access_wdata",
                     "access_done", "access_rdata"):
            if name not in ports:
                raise NetlistError(f"bridge has no port {name}")
        self.sim = Simulator(netlist, ties=[(ports["ahb_hready"][0], ports["ahb_hreadyout"][0])])
        self.fabric_start = FABRIC_START + round(offset_ps * STEPS_PER_PS)
        self.core_edges = 0
        self.fabric_edges = 0
        self.core_next = CORE_PERIOD // 2
        self.fabric_next = self.fabric_start
        self.core_level = 0
        self.fabric_level = 0
        self.fabric_reset_left = STARTUP_FABRIC_RESET
        self.core_reset_left = STARTUP_CORE_RESET
        self.master = Master(scenario.program, scenario.quiet_data)
        self.core = Core(scenario.seed * 7919 + round(offset_ps * STEPS_PER_PS))
        self.failed = 0
        self.tally = Tally()
        self.notes = []
        self.fault = None
        self.target = scenario.program[scenario.target]
        self.target_issued = None
        self.target_ended = None

        sim = self.sim
        sim.set_port("fabric_clk", 0)
        sim.set_port("core_clk", 0)
        sim.set_port("fabric_rst_n", 0)
        sim.set_port("core_reset", 1)
        sim.set_port("scan_en", 0)
        sim.set_port("access_done", 0)
        sim.set_port("access_rdata", 0)
        self.master.drive(sim)
        sim.settle()

    # state kept between the run before the fault and each run after it
    def snapshot(self):
        sim = self.sim
        saved = {key: value for key, value in self.__dict__.items() if key not in ("netlist", "sim", "scenario")}
        return list(sim.values), sim.lanes, sim.mask, pickle.dumps(saved)

    def restore(self, state):
        values, lanes, mask, saved = state
        self.sim.values = list(values)
        self.sim.lanes = lanes
        self.sim.mask = mask
        self.__dict__.update(pickle.loads(saved))

    def widen(self, lanes):
        self.sim.widen(lanes)
        mask = self.sim.mask
        self.master.widen(mask)
        self.core.widen(mask)
        self.failed = mask if self.failed else 0

    @property
    def live(self):
        return self.sim.mask & ~self.failed

    def next_event(self):
        time = min(self.core_next, self.fabric_next)
        core = self.core_next == time
        fabric = self.fabric_next == time
        return time, core, fabric

    def step(self):
        """Processes the next clock transition, or two that fall at the same instant."""
        sim = self.sim
        mask = sim.mask
        time, core, fabric = self.next_event()
        core_rise = core and not self.core_level
        fabric_rise = fabric and not self.fabric_level

        if fabric_rise:
            ready = sim.bit("ahb_hreadyout")
            resp = sim.bit("ahb_hresp")
            rdata = sim.port("ahb_hrdata")
        if core_rise:
            start = sim.bit("access_start")
            addr_bits = sim.port("access_addr")
            write_bit = sim.bit("access_write")
            wdata_bits = sim.port("access_wdata")

        changes = []
        if core:
            self.core_level ^= 1
            changes.append((self.netlist.ports["core_clk"][0], mask if self.core_level else 0))
            self.core_next += CORE_PERIOD // 2 if self.core_level else CORE_PERIOD - CORE_PERIOD // 2
        if fabric:
            self.fabric_level ^= 1
            changes.append((self.netlist.ports["fabric_clk"][0], mask if self.fabric_level else 0))
            self.fabric_next += FABRIC_PERIOD // 2 if self.fabric_level else FABRIC_PERIOD - FABRIC_PERIOD // 2

        d_before = None
        if fabric_rise and self.fault is not None and self.fabric_edges == self.fault["edge"]:
            d_before = self.inject(changes)
            mask = sim.mask
            ready = mask if ready else 0
            resp = mask if resp else 0
            rdata = [mask if bit else 0 for bit in rdata]
            if core_rise:
                start = mask if start else 0
                addr_bits = [mask if bit else 0 for bit in addr_bits]
                write_bit = mask if write_bit else 0
                wdata_bits = [mask if bit else 0 for bit in wdata_bits]
            changes = [(net, mask if value else 0) for net, value in changes]

        def after_edge():
            if core_rise:
                self.core_edge(start, addr_bits, write_bit, wdata_bits)
            if fabric_rise:
                self.fabric_edge(ready, resp, rdata)

        sim.step(changes, d_before, after_edge)
        return time

    def core_edge(self, start, addr_bits, write_bit, wdata_bits):
        sim = self.sim
        mask = sim.mask
        self.core_edges += 1
        if self.core_reset_left:
            self.core_reset_left -= 1
            if not self.core_reset_left:
                sim.set_port("core_reset", 0)
        candidates = [transfer for _, transfer in self.master.issued if transfer.legal]
        done, mixed, repeated = self.core.on_edge(start, addr_bits, write_bit, wdata_bits, candidates,
                                                           mask)
        live = self.live
        if self.fault is None and (mixed or repeated):
            raise BenchFailure("run without fault: the core took a word of no issued transfer or one twice")
        if self.fault is not None and self.fault["done"]:
            self.tally.accesses += popcount(start & live)
        mixed &= live
        repeated &= live
        if mixed:
            self.tally.mixed += popcount(mixed)
            self.report_mix(mixed, addr_bits, write_bit, wdata_bits, candidates)
            self.failed |= mixed
        if repeated:
            self.tally.repeated += popcount(repeated)
            self.note(repeated, "transfer started a second time")
            self.failed |= repeated
        sim.set_port_lanes("access_done", [done])
        sim.set_port_lanes("access_rdata", self.core.rdata)

    def fabric_edge(self, ready, resp, rdata):
        sim = self.sim
        mask = sim.mask
        edge = self.fabric_edges
        self.fabric_edges += 1
        master = self.master
        ended_phases, refused = master.on_edge(edge, ready, self.live, mask)
        if refused:
            self.recovery_miss(refused, "address phase on an idle bus not taken (HREADYOUT low)")
        if master.issued and master.issued[-1][0] == edge and master.issued[-1][1] is self.target:
            self.target_issued = edge
        for transfer, lanes in ended_phases:
            if transfer is self.target:
                self.target_ended = edge
            self.check_response(transfer, lanes, resp, rdata)
        if self.fault is not None and self.fault["edge"] == edge:
            master.reset(self.recovery_program())

        # the first address phase after the release is sampled at the first edge that sees fabric_rst_n high
        if self.fabric_reset_left:
            self.fabric_reset_left -= 1
            if not self.fabric_reset_left:
                sim.set_port("fabric_rst_n", 1)
                master.in_reset = False
                master.fetch()
        master.drive(sim)

    def check_response(self, transfer, lanes, resp, rdata):
        if not transfer.select:
            return
        mask = self.sim.mask
        if not transfer.legal:
            wrong = lanes & (resp ^ mask)
            what = f"{transfer} answered OKAY"
        else:
            wrong = lanes & resp
            what = f"{transfer} answered ERROR"
            if not transfer.write:
                expected = self.master.expected[transfer.key]
                bad_data = lanes & ~resp & (equal_lanes(rdata, expected, mask) ^ mask)
                if bad_data & self.live:
                    self.response_miss(bad_data, f"{transfer} returned other than 0x{expected:08x}", rdata)
        if wrong & self.live:
            self.response_miss(wrong, what, rdata)

    def response_miss(self, lanes, what, rdata):
        lanes &= self.live
        if not lanes:
            return
        if self.fault is None:
            raise BenchFailure(f"run without fault: {what}")
        lane = (lanes & -lanes).bit_length() - 1
        self.recovery_miss(lanes, f"{what} (lane {lane} read 0x{lane_value(rdata, lane):08x})")

    def recovery_miss(self, lanes, what):
        lanes &= self.live
        if not lanes:
            return
        if self.fault is None:
            raise BenchFailure(f"run without fault: {what}")
        self.tally.recovery += popcount(lanes)
        self.note(lanes, what)
        self.failed |= lanes

    def note(self, lanes, what):
        if len(self.notes) < 4:
            lane = (lanes & -lanes).bit_length() - 1
            self.notes.append(f"{what} in {popcount(lanes)} trials, for example {self.resolution(lane)}")

    # fault
    def inject(self, changes):
        """Called in one lane just before the clock edge: widens the state to one lane per resolution and
        returns the D value each flop takes at this edge."""
        sim = self.sim
        netlist = self.netlist
        fabric = [e for e in netlist.elements if e.domain == "fabric"]
        flops = sim.flops
        latches = [e for e in fabric if e.kind == "latch"]

        d_high = sim.sample_d()
        latch_high = [sim.values[e.pins["D"]] for e in latches]
        sim.set_port("fabric_rst_n", 0)
        sim.settle()
        d_low = sim.sample_d()
        latch_low = [sim.values[e.pins["D"]] for e in latches]

        latch_open = [position for position in range(len(latches)) if latch_high[position] != latch_low[position]]
        could_clock = self.clocked_flops(changes, latches, latch_high, latch_low, latch_open)
        elements = [("latch", position) for position in latch_open]
        elements += [("flop", position) for position, flop in enumerate(flops)
                     if flop.domain == "fabric" and d_high[position] != d_low[position] and could_clock[position]]

        exhaustive = (1 << len(elements)) <= EXHAUSTIVE_LANES
        lanes = 1 << len(elements) if exhaustive else RANDOM_LANES
        rng = random.Random(f"{self.scenario.seed}/{self.fabric_start}/{self.fabric_edges}")
        self.widen(lanes)
        mask = sim.mask
        choices = {}
        for number, element in enumerate(elements):
            if exhaustive:
                choices[element] = lane_pattern(number, lanes)
            else:
                # lane 0 takes every value as without reset and lane 1 every value as with reset
                choices[element] = (rng.getrandbits(lanes) | 1) & ~2 & mask

        for position, latch in enumerate(latches):
            choice = choices.get(("latch", position), mask)
            high = mask if latch_high[position] else 0
            low = mask if latch_low[position] else 0
            sim.values[latch.pins["Q"]] = (high & choice) | (low & (choice ^ mask))
        d_before = []
        for position, flop in enumerate(flops):
            high = mask if d_high[position] else 0
            low = mask if d_low[position] else 0
            if flop.domain == "fabric":
                choice = choices.get(("flop", position), mask)
                d_before.append((high & choice) | (low & (choice ^ mask)))
            else:
                d_before.append(low)

        self.fabric_reset_left = self.scenario.hold + 1
        self.fault.update(elements=elements, choices=choices, lanes=lanes, exhaustive=exhaustive,
                          names=[(latches[p] if kind == "latch" else flops[p]).name for kind, p in elements],
                          high=[(latch_high if kind == "latch" else d_high)[p] for kind, p in elements],
                          done=True)
        self.tally.edges += 1
        self.tally.trials += lanes
        self.tally.runs.append({"scenario": self.scenario.name, "offset": self.fault["offset"],
                                "edge": self.fault["label"], "relative": self.fault["relative"],
                                "moves": self.fault["moves"], "lanes": lanes,
                                "exhaustive": exhaustive,
                                "elements": self.fault["names"]})
        return d_before

    def clocked_flops(self, changes, latches, latch_high, latch_low, latch_open):
        """Fabric flops whose clock can rise at this edge under some resolution of the clock gate latches."""
        sim = self.sim
        flops = sim.flops
        if len(latch_open) > 10:
            return [True] * len(flops)
        state = (list(sim.values), sim.lanes, sim.mask)
        before = sim.sample_clocks()
        sim.widen(1 << len(latch_open))
        mask = sim.mask
        for position, latch in enumerate(latches):
            if position in latch_open:
                sim.values[latch.pins["Q"]] = lane_pattern(latch_open.index(position), sim.lanes)
            else:
                sim.values[latch.pins["Q"]] = mask if latch_high[position] else 0
        for net, value in changes:
            sim.values[net] = mask if value else 0
        sim.comb(sim.values, mask)
        after = sim.sample_clocks()
        sim.values, sim.lanes, sim.mask = state
        could = []
        for position, flop in enumerate(flops):
            if flop.polarity == "P":
                could.append(not before[position] and after[position] != 0)
            else:
                could.append(before[position] == 1 and after[position] != mask)
        return could

    def recovery_program(self):
        addr, data = self.scenario.recovery
        return [Transfer("recovery write", addr, True, data), Transfer("recovery read", addr, False), TAIL_EDGES]

    def resolution(self, lane):
        """Values of the free elements in one lane, grouped by the reset level they follow."""
        if not self.fault or "elements" not in self.fault:
            return "no fault"
        high = []
        low = []
        for element, name, value in zip(self.fault["elements"], self.fault["names"], self.fault["high"]):
            if (self.fault["choices"][element] >> lane) & 1:
                high.append(f"{name}={value}")
            else:
                low.append(f"{name}={1 - value}")

        def listed(names):
            if not names:
                return "none"
            return ", ".join(names[:12]) + (f" and {len(names) - 12} more" if len(names) > 12 else "")

        return f"value with fabric_rst_n high: {listed(high)}; value with it low: {listed(low)}"

    def report_mix(self, mixed, addr_bits, write_bit, wdata_bits, candidates):
        # the plainest counterexample is the lane with the fewest elements at their reset value, taken
        # among the lanes whose address and direction already come from two transfers where there are any
        mask = self.sim.mask
        whole = 0
        for transfer in candidates:
            whole |= equal_lanes([write_bit], int(transfer.write), equal_lanes(addr_bits, transfer.addr >> 2, mixed))
        best = None
        lanes = mixed & (whole ^ mask) or mixed
        while lanes:
            lane = (lanes & -lanes).bit_length() - 1
            lanes &= lanes - 1
            weight = sum(1 for element in self.fault["elements"] if not (self.fault["choices"][element] >> lane) & 1)
            if best is None or weight < best[0]:
                best = (weight, lane)
        lane = best[1]
        addr = lane_value(addr_bits, lane) << 2
        write = (write_bit >> lane) & 1
        wdata = lane_value(wdata_bits, lane)
        word = f"{'write' if write else 'read'} 0x{addr:03x}" + (f" = 0x{wdata:08x}" if write else "")
        self.tally.examples.append({
            "scenario": self.scenario.name,
            "offset": self.fault["offset"],
            "edge": self.fault["label"],
            "moves": self.fault["moves"],
            "lanes": popcount(mixed),
            "trials": self.fault["lanes"],
            "word": word,
            "sources": attribute(addr >> 2, write, wdata, candidates),
            "resolution": self.resolution(lane),
        })


def attribute(addr_word, write, wdata, candidates):
    """Which issued transfer each bit of the access word agrees with, over the two nearest transfers."""
    def fields(transfer):
        return [("access_addr", transfer.addr >> 2, 10, 2), ("access_write", int(transfer.write), 1, 0)] + \
            ([("access_wdata", transfer.bus_data, 32, 0)] if write else [])

    def distance(transfer):
        return popcount((transfer.addr >> 2) ^ addr_word) + (int(transfer.write) != write) + \
            (popcount(transfer.bus_data ^ wdata) if write else 0)

    ranked = sorted(candidates[-4:], key=distance)[:2]
    if len(ranked) < 2:
        return "no two issued transfers to compare with"
    seen = {"access_addr": addr_word, "access_write": write, "access_wdata": wdata}
    parts = []
    for transfer in ranked:
        bits = []
        other = ranked[1] if transfer is ranked[0] else ranked[0]
        other_fields = {name: value for name, value, _, _ in fields(other)}
        for name, value, width, base in fields(transfer):
            for position in range(width):
                own = (value >> position) & 1
                if (seen[name] >> position) & 1 == own and name in other_fields and \
                        (other_fields[name] >> position) & 1 != own:
                    bits.append(f"{name}[{position + base}]" if width > 1 else name)
        parts.append(f"from {transfer}: " + (", ".join(bits) if bits else "no differing bit"))
    return "; ".join(parts)


def run_scenario(netlist, scenario, offset_ps):
    """Runs the scenario once without fault, then once for every fault edge in the target's window."""
    bench = Bench(netlist, scenario, offset_ps)
    snapshots = {}
    limit = 400
    try:
        while True:
            if bench.fabric_next <= bench.core_next and not bench.fabric_level:
                snapshots[bench.fabric_edges] = bench.snapshot()
                if bench.target_ended is not None and bench.fabric_edges > bench.target_ended + scenario.after:
                    break
            bench.step()
            if bench.fabric_edges > limit:
                raise BenchFailure(f"target transfer {bench.target} did not end in {limit} fabric cycles")
    except BenchFailure as failure:
        tally = Tally()
        tally.plain += 1
        tally.examples.append({"scenario": scenario.name, "offset": offset_ps, "edge": "none", "note": str(failure)})
        return tally
    issued = bench.target_issued
    ended = bench.target_ended
    fabric = [e for e in netlist.elements if e.domain == "fabric"]
    tally = Tally()
    for edge in range(issued - scenario.before, ended + scenario.after + 1):
        bench.restore(snapshots[edge])
        relative = edge - issued
        label = f"address phase {relative:+d}" if relative else "address phase"
        if edge == ended:
            label += " (end of data phase)"
        # registers that this edge changes in the run without fault
        moves = sorted({e.name.split("[")[0] for e in fabric if e.kind == "flop"
                        and snapshots[edge][0][e.pins["Q"]] != snapshots[edge + 1][0][e.pins["Q"]]})
        bench.fault = {"edge": edge, "label": label, "relative": relative, "offset": offset_ps, "done": False,
                       "moves": ", ".join(moves) or "nothing"}
        bench.tally = Tally()
        bench.notes = []
        stop = edge + bench.scenario.hold + RECOVERY_LIMIT
        while not (bench.fault["done"] and bench.master.idle and not bench.master.in_reset):
            bench.step()
            if bench.fabric_edges > stop:
                open_lanes = bench.master.data_lanes if bench.master.data is not None else bench.sim.mask
                bench.recovery_miss(open_lanes, "recovery transfers did not complete")
                break
        for run in bench.tally.runs:
            run.update(accesses=bench.tally.accesses, mixed=bench.tally.mixed, repeated=bench.tally.repeated,
                       recovery=bench.tally.recovery)
        tally.add(bench.tally)
        for text in bench.notes:
            tally.examples.append({"scenario": scenario.name, "offset": offset_ps, "edge": label, "note": text})
    return tally


def load_bridge(bridge, rtl, folder):
    """Maps the bridge to gates and sorts its storage elements into the two clock domains."""
    folder.mkdir(parents=True, exist_ok=True)
    model = folder / "ICGx1_ASAP7_75t_R.sv"
    model.write_text(ICG_MODEL)
    sources = [Path(bridge), rtl / "sync_2ff.sv", rtl / "clk_gate.sv", model]
    before, after = synthesize(sources, "ahb_bridge", folder, folder / "yosys.log")
    netlist = Netlist(after, "ahb_bridge")
    expected = storage_bits(before, "ahb_bridge")
    if expected != len(netlist.elements):
        raise NetlistError(f"{expected} storage bits before mapping, {len(netlist.elements)} after")

    # a storage element belongs to the clock input that its clock or enable pin reaches through gates
    for element in netlist.elements:
        pin = "C" if element.kind == "flop" else "E"
        ports, _ = netlist.fan_in(element.pins[pin])
        if ports == {"fabric_clk"}:
            element.domain = "fabric"
        elif ports == {"core_clk"}:
            element.domain = "core"
        else:
            raise NetlistError(f"{element.name}: clock pin reaches {sorted(ports) or 'no input'}")

    # the fault model moves fabric_rst_n at one fabric edge only
    for element in netlist.elements:
        for pin, net in element.pins.items():
            if pin == "Q":
                continue
            ports, _ = netlist.fan_in(net)
            if "fabric_rst_n" not in ports:
                continue
            if element.domain != "fabric" or pin not in ("D",):
                raise NetlistError(f"fabric_rst_n reaches pin {pin} of {element.name} ({element.domain} domain), "
                                   "which the fault model does not cover")
    return netlist
