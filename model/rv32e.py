MASK = 0xFFFFFFFF

IO_BASE = 0x8000_0000
FIFO = 0x8000_0000
DONE_MAILBOX = 0x8000_0100
FAIL_MAILBOX = 0x8000_0104
SCRATCH_BASE = 0x8000_1000
SCRATCH_END = 0x8000_2000
GPIO_BASE = 0xFFFF_F000
GPIO_IN = 0xFFFF_F000
GPIO_OUT = 0xFFFF_F004
GPIO_DIR = 0xFFFF_F008
DONE_CODE = 0x600D_0000

CSR_MHARTID = 0xF14
CSR_CYCLE = 0xC00
CSR_CYCLEH = 0xC80

SPIN = 0x0000006F

LINE_BYTES = 16
CACHE_LINES = 128


class ModelError(Exception):
    pass


def signed(value):
    value &= MASK
    return value - (1 << 32) if value & 0x8000_0000 else value


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def region(address):
    if address < IO_BASE:
        return "memory"
    if address >= GPIO_BASE:
        return "gpio"
    return "io"


class System:
    def __init__(self, image, gpio_pins=0):
        self.memory = {4 * index: word & MASK for index, word in enumerate(image) if word}
        self.scratch = {}
        self.fifo_next = 1
        self.done = []
        self.fail = []
        self.written = set()
        self.gpio_out = 0
        self.gpio_dir = 0
        self.gpio_pins = gpio_pins
        self.kept_read = None
        self.replay_armed = False

    def memory_word(self, address):
        return self.memory.get(address & ~3, 0)

    def line(self, address):
        base = address & ~(LINE_BYTES - 1)
        return [self.memory_word(base + 4 * index) for index in range(4)]

    def gpio_in(self):
        return ((self.gpio_out & self.gpio_dir) | (self.gpio_pins & ~self.gpio_dir)) & 0xFFFF

    def read_io(self, address):
        address &= ~3
        if address == FIFO:
            value = self.fifo_next
            self.fifo_next += 1
            return value
        if SCRATCH_BASE <= address < SCRATCH_END:
            return self.scratch.get(address, 0)
        raise ModelError(f"read of undefined I/O address 0x{address:08x}")

    def read_gpio(self, address):
        return {GPIO_IN: self.gpio_in(), GPIO_OUT: self.gpio_out, GPIO_DIR: self.gpio_dir}.get(address & ~3, 0)

    def write(self, address, data, strobes):
        address &= ~3
        mask = sum(0xFF << (8 * lane) for lane in range(4) if strobes >> lane & 1)
        kind = region(address)
        if kind == "memory":
            self.written.add(address)
            self.memory[address] = (self.memory_word(address) & ~mask | data & mask) & MASK
        elif kind == "gpio":
            if address == GPIO_OUT:
                self.gpio_out = (self.gpio_out & ~mask | data & mask) & 0xFFFF
            elif address == GPIO_DIR:
                self.gpio_dir = (self.gpio_dir & ~mask | data & mask) & 0xFFFF
        else:
            if address == DONE_MAILBOX:
                self.done.append(data & MASK)
            elif address == FAIL_MAILBOX:
                self.fail.append(data & MASK)
            elif SCRATCH_BASE <= address < SCRATCH_END:
                self.scratch[address] = (self.scratch.get(address, 0) & ~mask | data & mask) & MASK
            else:
                raise ModelError(f"store to undefined I/O address 0x{address:08x}")


class Cache:
    def __init__(self):
        self.lines = [None] * CACHE_LINES

    @staticmethod
    def place(address):
        return (address >> 4) % CACHE_LINES, address >> 11

    def hit(self, address, lockstep):
        index, tag = self.place(address)
        line = self.lines[index]
        return line is not None and line["valid"] and line["tag"] == tag and (line["trusted"] or not lockstep)

    def word(self, address):
        index, _ = self.place(address)
        return self.lines[index]["data"][(address >> 2) & 3]

    def fill(self, address, words, lockstep):
        index, tag = self.place(address)
        self.lines[index] = {"tag": tag, "valid": True, "trusted": lockstep, "data": list(words)}

    def store(self, address, data, strobes, group_hit, lockstep):
        index, tag = self.place(address)
        line = self.lines[index]
        if group_hit:
            mask = sum(0xFF << (8 * lane) for lane in range(4) if strobes >> lane & 1)
            slot = (address >> 2) & 3
            line["data"][slot] = (line["data"][slot] & ~mask | data & mask) & MASK
            line["trusted"] = lockstep
        elif line is not None and line["valid"] and line["tag"] == tag:
            line["valid"] = False

    def clear_valid(self):
        for line in self.lines:
            if line is not None:
                line["valid"] = False

    def clear_trusted(self):
        for line in self.lines:
            if line is not None:
                line["trusted"] = False


class Core:
    def __init__(self, number):
        self.number = number
        self.pc = 0
        self.x = [0] * 16
        self.halted = None
        self.icache = Cache()
        self.dcache = Cache()

    def state(self):
        return self.pc, tuple(self.x)

    def load_state(self, state):
        self.pc, registers = state
        self.x = list(registers)
        self.halted = None


class Retired:
    def __init__(self, pc):
        self.pc = pc
        self.next_pc = (pc + 4) & MASK
        self.rd = 0
        self.value = 0
        self.store = None
        self.uncached = None
        self.stop = None
        self.csr = None
        self.spin = False


def cached_access(members, address, lockstep, system, which):
    caches = [getattr(core, which) for core in members]
    if all(cache.hit(address, lockstep) for cache in caches):
        words = {cache.word(address) for cache in caches}
        truth = system.memory_word(address)
        if words != {truth}:
            kind = "instruction" if which == "icache" else "data"
            raise ModelError(f"stale {kind} line at 0x{address:08x}: cached "
                             f"{', '.join(f'0x{w:08x}' for w in sorted(words))}, memory 0x{truth:08x}")
        return truth
    line = system.line(address)
    for cache in caches:
        cache.fill(address, line, lockstep)
    return line[(address >> 2) & 3]


def execute(members, system, hart_id, lockstep, cycle):
    core = members[0]
    pc = core.pc
    if pc & 3:
        raise ModelError(f"misaligned PC 0x{pc:08x}")
    if region(pc) != "memory":
        raise ModelError(f"fetch outside external memory at 0x{pc:08x}")
    word = cached_access(members, pc, lockstep, system, "icache")
    result = Retired(pc)
    if word == SPIN:
        result.spin = True

    opcode = word & 0x7F
    rd = (word >> 7) & 0x1F
    funct3 = (word >> 12) & 7
    rs1 = (word >> 15) & 0x1F
    rs2 = (word >> 20) & 0x1F
    funct7 = word >> 25
    imm_i = sign_extend(word >> 20, 12)
    imm_s = sign_extend(((word >> 25) << 5) | ((word >> 7) & 0x1F), 12)
    imm_b = sign_extend(((word >> 31) << 12) | (((word >> 7) & 1) << 11) | (((word >> 25) & 0x3F) << 5)
                        | (((word >> 8) & 0xF) << 1), 13)
    imm_u = word & 0xFFFFF000
    imm_j = sign_extend(((word >> 31) << 20) | (((word >> 12) & 0xFF) << 12) | (((word >> 20) & 1) << 11)
                        | (((word >> 21) & 0x3FF) << 1), 21)

    def illegal():
        result.stop = "illegal"
        return result

    uses = {code: fields for code, fields in (
        (0x37, (rd,)), (0x17, (rd,)), (0x6F, (rd,)), (0x67, (rd, rs1)), (0x63, (rs1, rs2)),
        (0x03, (rd, rs1)), (0x23, (rs1, rs2)), (0x13, (rd, rs1)), (0x33, (rd, rs1, rs2)))}
    if opcode in uses and any(field >= 16 for field in uses[opcode]):
        return illegal()

    x = core.x
    a = x[rs1] if rs1 < 16 else 0
    b = x[rs2] if rs2 < 16 else 0

    def write(value):
        result.rd = rd
        result.value = value & MASK if rd else 0

    def jump(target):
        target &= MASK
        if target & 3:
            raise ModelError(f"jump to misaligned target 0x{target:08x} at 0x{pc:08x}")
        result.next_pc = target

    if opcode == 0x37:
        write(imm_u)
    elif opcode == 0x17:
        write(pc + imm_u)
    elif opcode == 0x6F:
        write(pc + 4)
        jump(pc + imm_j)
    elif opcode == 0x67:
        if funct3:
            return illegal()
        write(pc + 4)
        jump((a + imm_i) & ~1)
    elif opcode == 0x63:
        tests = {0: a == b, 1: a != b, 4: signed(a) < signed(b), 5: signed(a) >= signed(b),
                 6: a < b, 7: a >= b}
        if funct3 not in tests:
            return illegal()
        if tests[funct3]:
            jump(pc + imm_b)
    elif opcode == 0x03:
        if funct3 not in (0, 1, 2, 4, 5):
            return illegal()
        address = (a + imm_i) & MASK
        size = 1 << (funct3 & 3)
        if address % size:
            result.stop = "misaligned"
            return result
        kind = region(address)
        if kind == "memory":
            data = cached_access(members, address, lockstep, system, "dcache")
        elif kind == "gpio":
            data = system.read_gpio(address)
        else:
            # only the requester that contains u_cpu0 keeps, replays and drops the last uncached read
            keeper = members[0].number == 0
            if keeper and system.replay_armed and system.kept_read and system.kept_read[0] == address & ~3:
                data = system.kept_read[1]
            else:
                data = system.read_io(address)
                if keeper:
                    system.kept_read = (address & ~3, data)
            if keeper:
                system.replay_armed = False
            result.uncached = (address & ~3, data, keeper)
        data = (data >> (8 * (address & 3))) & ((1 << (8 * size)) - 1)
        write(data if funct3 & 4 or size == 4 else sign_extend(data, 8 * size))
    elif opcode == 0x23:
        if funct3 > 2:
            return illegal()
        address = (a + imm_s) & MASK
        size = 1 << funct3
        if address % size:
            result.stop = "misaligned"
            return result
        lane = address & 3
        strobes = ((1 << size) - 1) << lane
        data = (b << (8 * lane)) & MASK
        result.store = (address & ~3, data, strobes)
        result.value = address
        if region(address) == "memory":
            group_hit = all(core.dcache.hit(address, lockstep) for core in members)
            for member in members:
                member.dcache.store(address, data, strobes, group_hit, lockstep)
    elif opcode == 0x13:
        shamt = rs2
        if funct3 == 1:
            if funct7:
                return illegal()
            write(a << shamt)
        elif funct3 == 5:
            if funct7 == 0:
                write(a >> shamt)
            elif funct7 == 0x20:
                write(signed(a) >> shamt)
            else:
                return illegal()
        else:
            write({0: a + imm_i, 2: int(signed(a) < imm_i), 3: int(a < (imm_i & MASK)),
                   4: a ^ imm_i, 6: a | imm_i, 7: a & imm_i}[funct3])
    elif opcode == 0x33:
        operations = {
            (0, 0): lambda: a + b, (0, 0x20): lambda: a - b, (1, 0): lambda: a << (b & 31),
            (2, 0): lambda: int(signed(a) < signed(b)), (3, 0): lambda: int(a < b),
            (4, 0): lambda: a ^ b, (5, 0): lambda: a >> (b & 31),
            (5, 0x20): lambda: signed(a) >> (b & 31), (6, 0): lambda: a | b, (7, 0): lambda: a & b,
        }
        if (funct3, funct7) not in operations:
            return illegal()
        write(operations[(funct3, funct7)]())
    elif opcode == 0x0F:
        if funct3 == 1:
            for member in members:
                member.icache.clear_valid()
        elif funct3 != 0:
            return illegal()
    elif opcode == 0x73:
        if funct3 == 0:
            if word == 0x00000073:
                result.stop = "ecall"
            elif word == 0x00100073:
                result.stop = "ebreak"
            else:
                return illegal()
            return result
        if funct3 == 4:
            return illegal()
        csr = word >> 20
        writes = funct3 in (1, 5) or rs1 != 0
        if writes or csr not in (CSR_MHARTID, CSR_CYCLE, CSR_CYCLEH) or rd >= 16:
            result.stop = "csr"
            return result
        result.csr = csr
        write({CSR_MHARTID: hart_id, CSR_CYCLE: cycle & MASK, CSR_CYCLEH: cycle >> 32}[csr])
    else:
        return illegal()
    return result


def commit(core, result, system):
    if result.stop:
        core.halted = result.stop
        return
    if result.rd:
        core.x[result.rd] = result.value
    core.pc = result.next_pc
    if result.store:
        system.write(*result.store)
    if result.uncached and result.uncached[2]:
        system.kept_read = None
