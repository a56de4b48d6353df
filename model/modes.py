import random

from rv32e import SPIN, Core, ModelError, System, commit, execute

INDEPENDENT, DUAL, TRIPLE = 0, 1, 2
MODE_NAMES = {INDEPENDENT: "independent", DUAL: "dual", TRIPLE: "triple"}
GROUPS = {
    INDEPENDENT: ((0,), (1,), (2,)),
    DUAL: ((0, 1), (2,)),
    TRIPLE: ((0, 1, 2),),
}

# faults that the design corrects, by their architectural effect
FAULT_GROUP_SIZE = {
    "dual_rollback": 2, "triple_rollback": 3, "triple_resync": 3,
    "store_parity": None, "shadow_single": None, "sq_pointer": None,
}
FAULTS = tuple(FAULT_GROUP_SIZE)


class Segment:
    def __init__(self, mode, until=None, extra=0, gpio=None, gpio_delay=0, faults=(), reset=False, load=None):
        self.mode = mode
        self.until = until
        self.extra = extra
        self.gpio = gpio
        self.gpio_delay = gpio_delay
        self.faults = list(faults)
        self.reset = reset
        self.load = load or {}


def retired(count):
    return lambda machine: machine.segment_retired >= count


def at_done(machine):
    return machine.all_finished()


def scratch_equals(address, value):
    return lambda machine: machine.system.scratch.get(address, 0) == value


def all_of(*conditions):
    return lambda machine: all(condition(machine) for condition in conditions)


class Stream:
    def __init__(self, members):
        self.members = members
        self.retired = 0

    @property
    def leader(self):
        return self.members[0]

    @property
    def lockstep(self):
        return len(self.members) > 1


class Machine:
    def __init__(self, image, mode, release=0, gpio_pins=0, cycle_offset=0, cycle_rate=1, seed=None,
                 step_limit=2_000_000):
        self.system = System(image, gpio_pins)
        self.cores = [Core(number) for number in range(3)]
        self.release = release
        self.cycle_offset = cycle_offset
        self.cycle_rate = cycle_rate
        self.random = random.Random(seed) if seed is not None else None
        self.step_limit = step_limit
        self.steps = 0
        self.mode = mode
        self.streams = [Stream([self.cores[n] for n in group]) for group in GROUPS[mode]]
        self.segment_retired = 0
        self.csr_reads = []

    def hart_id(self, stream):
        return 0 if stream.lockstep else stream.leader.number

    def stream_of(self, core_number):
        for stream in self.streams:
            if any(core.number == core_number for core in stream.members):
                return stream
        raise KeyError(core_number)

    def finished(self, stream):
        core = stream.leader
        return bool(core.halted) or self.system.memory_word(core.pc) == SPIN

    def all_finished(self):
        return all(self.finished(stream) for stream in self.streams)

    def step(self, stream, fault=None):
        core = stream.leader
        if core.halted:
            return None
        before = core.state()
        cycle = (self.cycle_offset + self.cycle_rate * self.steps) & ((1 << 64) - 1)
        result = execute(stream.members, self.system, self.hart_id(stream), stream.lockstep, cycle)
        if result.stop:
            commit(core, result, self.system)
            for member in stream.members[1:]:
                member.halted = result.stop
            return result

        if fault:
            size = FAULT_GROUP_SIZE[fault]
            if not stream.lockstep or size not in (None, len(stream.members)):
                raise ModelError(f"{fault} in a stream of {len(stream.members)} cores")
            if fault == "sq_pointer":
                fault = "triple_resync" if len(stream.members) == 3 else "dual_rollback"

        if fault in ("dual_rollback", "triple_rollback"):
            for member in stream.members:
                member.load_state(before)
                member.icache.clear_valid()
                member.dcache.clear_valid()
            self.system.replay_armed = True
            return None

        commit(core, result, self.system)
        for member in stream.members[1:]:
            member.load_state(core.state())
        if result.csr is not None:
            self.csr_reads.append((self.hart_id(stream), stream.retired, result.pc, result.csr, result.value))
        stream.retired += 1
        self.steps += 1
        if self.steps > self.step_limit:
            raise ModelError("step limit reached, the program does not finish")

        if fault == "triple_resync":
            excluded = stream.members[-1]
            excluded.icache.clear_valid()
            excluded.dcache.clear_valid()
        return result

    def round(self, fault_at=None):
        order = list(self.streams)
        if self.random:
            self.random.shuffle(order)
        for stream in order:
            repeats = self.random.choice((0, 1, 1, 2, 3)) if self.random else 1
            for _ in range(repeats):
                if self.finished(stream):
                    break
                fault = None
                if stream is self.streams[0] and fault_at:
                    fault = fault_at.pop(self.segment_retired, None)
                before = stream.retired
                self.step(stream, fault)
                if stream is self.streams[0]:
                    self.segment_retired += stream.retired - before

    def run_segment(self, segment):
        gpio_delay = segment.gpio_delay if segment.gpio is not None else None
        faults = {}
        for kind, position in segment.faults:
            if kind not in FAULTS:
                raise ModelError(f"unknown fault {kind}")
            faults[position] = kind
        extra = None
        while True:
            if gpio_delay is not None:
                if gpio_delay <= 0:
                    self.system.gpio_pins = segment.gpio
                    gpio_delay = None
                else:
                    gpio_delay -= 1
            if extra is None and segment.until is not None and segment.until(self):
                extra = segment.extra
            if extra is not None:
                if extra <= 0:
                    return
                extra -= 1
            if self.all_finished():
                if segment.until is None or extra is not None:
                    return
                raise ModelError(f"every stream finished before the end of the {MODE_NAMES[self.mode]} segment")
            self.round(faults)

    def change_mode(self, new_mode):
        old_groups = {core.number: stream for stream in self.streams for core in stream.members}
        shadow = self.stream_of(0).leader.state()
        for stream in self.streams:
            for member in stream.members[1:]:
                member.pc, member.x = stream.leader.pc, list(stream.leader.x)

        new_groups = GROUPS[new_mode]
        grouped = {number for group in new_groups if len(group) > 1 for number in group}
        for core in self.cores:
            was_grouped = old_groups[core.number].lockstep
            if core.number in grouped:
                core.load_state(shadow)
            elif was_grouped:
                core.dcache.clear_trusted()
                core.icache.clear_trusted()
                if core.number != 0:
                    core.pc = self.release
                    core.halted = None

        # the kept uncached read survives the change, since a rollback may have come just before it
        self.mode = new_mode
        self.streams = [Stream([self.cores[n] for n in group]) for group in new_groups]

    def reset(self, mode, load):
        for address, word in load.items():
            self.system.memory[address] = word
        self.cores = [Core(number) for number in range(3)]
        self.mode = mode
        self.streams = [Stream([self.cores[n] for n in group]) for group in GROUPS[mode]]
        self.system.gpio_out = 0
        self.system.gpio_dir = 0
        self.system.kept_read = None
        self.system.replay_armed = False

    def run(self, segments):
        for index, segment in enumerate(segments):
            if segment.reset:
                self.reset(segment.mode, segment.load)
            elif index and segment.mode != self.mode:
                self.change_mode(segment.mode)
            self.segment_retired = 0
            self.run_segment(segment)
        return self

