from asm import assemble
from modes import DUAL, INDEPENDENT, MODE_NAMES, TRIPLE, Segment, all_of, at_done, retired, scratch_equals
from rv32e import (DONE_CODE, DONE_MAILBOX, FAIL_MAILBOX, FIFO, GPIO_DIR, GPIO_IN, GPIO_OUT, SCRATCH_BASE,
                   ModelError)

RESULTS = 0x3000
RESULT_STRIDE = 0x100
DATA = 0x2000
IMAGE_BYTES = 0x3400

EQUATES = {
    "RESULTS": RESULTS, "DATA": DATA, "DONE_MAILBOX": DONE_MAILBOX, "FAIL_MAILBOX": FAIL_MAILBOX,
    "DONE_CODE": DONE_CODE, "FIFO": FIFO, "SCRATCH": SCRATCH_BASE, "GPIO_IN": GPIO_IN, "GPIO_OUT": GPIO_OUT,
    "GPIO_DIR": GPIO_DIR,
}

MODE_SEL = {INDEPENDENT: 0, DUAL: 1, TRIPLE: 2}
STREAM_HARTS = {INDEPENDENT: (0, 1, 2), DUAL: (0, 2), TRIPLE: (0,)}

# every stream records its hart number and two cycle reads in its own result block
PROLOGUE = """
_start:
    csrr a0, mhartid
    csrr t0, cycle
    csrr t1, cycle
    la   s0, RESULTS
    slli t2, a0, 8
    add  s0, s0, t2
    sw   a0, 0(s0)
    sw   t0, 4(s0)
    sltu t2, t0, t1
    sw   t2, 8(s0)
"""

FINISH = """
finish:
    csrr a0, mhartid
    li   t0, DONE_CODE
    or   t0, t0, a0
    li   t1, DONE_MAILBOX
    sw   t0, 0(t1)
spin:
    j    spin
"""


class Scenario:
    def __init__(self, name, segments, notes, gpio_pins=0, release=None, variants=(), done=None,
                 halted=None, sweep=()):
        self.name = name
        self.segments = segments
        self.notes = notes
        self.gpio_pins = gpio_pins
        self.release = release
        self.variants = list(variants)
        self.done = done
        self.halted = halted or {}
        self.sweep = list(sweep)


class Case:
    def __init__(self, name, source, scenarios, symbols=(), free=(), checked=None, data=None, image_bytes=None,
                 extra_images=None):
        self.name = name
        self.source = source
        self.scenarios = scenarios
        self.symbols = list(symbols)
        self.free = set(free)
        self.checked = checked if checked is not None else [(RESULTS, RESULTS + 3 * RESULT_STRIDE)]
        self.data = data or {}
        self.image_bytes = image_bytes or IMAGE_BYTES
        self.extra_images = extra_images or {}
        self.check = None


def result_word(hart, offset):
    return RESULTS + RESULT_STRIDE * hart + offset


BOOT_FREE = [result_word(hart, 4) for hart in range(3)]


def load_use_check(program, start, end):
    # stall-free loop: no store, no load-use pair, no base from the previous instruction
    previous_load = None
    previous_rd = None
    for address in range(start, end, 4):
        word = program.words[address]
        opcode = word & 0x7F
        rd = (word >> 7) & 0x1F
        rs1 = (word >> 15) & 0x1F
        rs2 = (word >> 20) & 0x1F
        reads = {rs1} if opcode in (0x03, 0x13, 0x67) else {rs1, rs2} if opcode in (0x23, 0x33, 0x63) else set()
        if opcode == 0x23:
            raise ModelError(f"store in the throughput loop at 0x{address:x}")
        if previous_load and previous_load in reads:
            raise ModelError(f"load-use stall in the throughput loop at 0x{address:x}")
        if opcode == 0x03 and previous_rd and previous_rd == rs1:
            raise ModelError(f"base register interlock in the throughput loop at 0x{address:x}")
        previous_load = rd if opcode == 0x03 and rd else None
        previous_rd = rd if opcode not in (0x23, 0x63) and rd else None


def data_words(base, values):
    return {base + 4 * index: value for index, value in enumerate(values)}


def pattern(seed, count):
    values = []
    state = seed
    for _ in range(count):
        state = (state * 1103515245 + 12345) & 0xFFFFFFFF
        values.append(state ^ (state >> 13))
    return values


def fixed_mode_scenarios(modes=(INDEPENDENT, DUAL, TRIPLE), notes=()):
    scenarios = []
    for mode in modes:
        harts = ", ".join(str(hart) for hart in STREAM_HARTS[mode])
        scenarios.append(Scenario(MODE_NAMES[mode], [Segment(mode)], [
            f"mode_sel = {MODE_SEL[mode]}, no SPI writes",
            f"ends when DONE has been stored by harts {harts}",
        ] + list(notes)))
    return scenarios


WORKLOAD_ITERATIONS = 16
WORKLOAD_BODY = 64

REGISTER_OPS = ["add", "sub", "xor", "or", "and", "sll", "srl", "sra", "slt", "sltu"]
IMMEDIATE_OPS = [("addi", 0x35), ("xori", -0x2CB), ("ori", 0x1A4), ("andi", 0x7F3), ("slli", 3), ("srli", 5),
                 ("srai", 7), ("slti", 0x100), ("sltiu", -1)]


def workload_body():
    lines = []
    for block in range(WORKLOAD_BODY // 8):
        first = (2 * block) % 16 * 4
        second = (2 * block + 1) % 16 * 4
        immediate_op, immediate = IMMEDIATE_OPS[block % len(IMMEDIATE_OPS)]
        lines += [
            f"lw   t0, {first}(s1)",
            f"{REGISTER_OPS[block % 10]:4} a0, a0, t1",
            f"lw   t1, {second}(s1)",
            "xor  a1, a1, t0",
            f"{REGISTER_OPS[(block + 3) % 10]:4} a2, a2, a1",
            f"{immediate_op:5}a3, a0, {immediate}",
            "add  a4, a4, a3",
            f"{REGISTER_OPS[(block + 6) % 10]:4} gp, gp, a4" if block % 2 else "sub  tp, tp, a2",
        ]
    return "\n".join("    " + line for line in lines)


def workload_check(machine, program):
    start = program.symbols["measure_start"]
    end = program.symbols["measure_end"]
    for hart in STREAM_HARTS[machine.mode]:
        marks = {pc: count for stream_hart, count, pc, _, _ in machine.csr_reads if stream_hart == hart}
        counted = marks[end] - marks[start]
        stored = machine.system.memory_word(result_word(hart, 0x14))
        if counted != stored:
            raise ModelError(f"hart {hart} retired {counted} instructions in the loop, program says {stored}")


def workload_case():
    count = 3 + WORKLOAD_ITERATIONS * (WORKLOAD_BODY + 2)
    source = PROLOGUE + f"""
    la   s1, DATA
    li   a0, 0x1234
    li   a1, -77
    li   a2, 0x5A5A
    li   a3, 9
    li   a4, 0x700
    li   gp, 0x31
    li   tp, 0x44
    li   t1, 0x17
    li   a5, 1
    jal  ra, kernel

    # The measured pass runs twice, so that the second finds its own code in the I-cache. Every
    # register is in use, so a word of the result area counts the passes; it lies at 0x40 so that
    # its line never shares a D-cache index with the loop's data.
measure_pass:
    li   a5, {WORKLOAD_ITERATIONS}
measure_start:
    csrr t2, cycle
    jal  ra, kernel
measure_end:
    csrr sp, cycle
    lw   a5, 0x40(s0)
    bne  a5, zero, measured
    li   a5, 1
    sw   a5, 0x40(s0)
    j    measure_pass
measured:
    sub  sp, sp, t2
    sw   sp, 0x10(s0)
    li   t2, {count}
    sw   t2, 0x14(s0)
    xor  a0, a0, a1
    xor  a0, a0, a2
    xor  a0, a0, a3
    xor  a0, a0, a4
    xor  a0, a0, gp
    xor  a0, a0, tp
    sw   a0, 0x18(s0)
    j    finish

    .align 4
kernel:
loop:
{workload_body()}
    addi a5, a5, -1
    bne  a5, zero, loop
loop_end:
    jalr zero, 0(ra)
""" + FINISH
    notes = [f"hart h stores its loop cycles at 0x{RESULTS + 0x10:08x} + 0x{RESULT_STRIDE:x} * h (not checked here)",
             f"and its retired instruction count at 0x{RESULTS + 0x14:08x} + 0x{RESULT_STRIDE:x} * h",
             "retire_pkc = sum over the streams of 1000 * instructions / cycles"]
    case = Case("workload", source, fixed_mode_scenarios(notes=notes),
                symbols=["measure_start", "measure_end", "loop", "loop_end"],
                free=BOOT_FREE + [result_word(hart, 0x10) for hart in range(3)],
                data=data_words(DATA, pattern(7, 16)))
    case.check = workload_check
    program = assemble(source, EQUATES)
    load_use_check(program, program.symbols["loop"], program.symbols["loop_end"])
    if (program.symbols["loop_end"] - program.symbols["loop"]) // 4 < 66:
        raise ModelError("throughput loop shorter than 64 instructions")
    return case


def hazards_source():
    lines = []
    label = iter(range(1000))

    def result(register):
        lines.extend([f"sw   {register}, 0(a5)", "addi a5, a5, 4"])

    # store then load at distance 1, 2 and 3, same word, same line, other cached line
    test = 0
    for distance in (1, 2, 3):
        for kind in ("same", "line", "other"):
            store = 4 * test
            load = {"same": store, "line": store ^ 4, "other": (store + 16) % 48}[kind]
            lines += [f"li   t1, 0x{0x51000000 | distance << 8 | test:08x}", f"sw   t1, {store}(s1)"]
            lines += ["addi a4, a4, 1"] * (distance - 1)
            lines.append(f"lw   t2, {load}(s1)")
            result("t2")
            test += 1

    # byte and halfword stores and loads in a cached line
    lines += ["li   t1, 0xF3", "sb   t1, 41(s1)", "lb   t2, 41(s1)"]
    result("t2")
    lines += ["li   t1, 0x8765", "sh   t1, 42(s1)", "nop", "lhu  t2, 42(s1)"]
    result("t2")
    lines += ["lh   t2, 42(s1)"]
    result("t2")
    lines += ["lbu  t2, 41(s1)"]
    result("t2")
    lines += ["sb   t1, 40(s1)", "lw   t2, 40(s1)"]
    result("t2")

    # store miss, then loads of the same line
    lines += ["li   t1, 0x5EED0001", "sw   t1, 48(s1)", "lw   t2, 48(s1)"]
    result("t2")
    lines += ["li   t1, 0x5EED0002", "sw   t1, 52(s1)", "nop", "lw   t2, 60(s1)"]
    result("t2")
    lines += ["lw   t2, 52(s1)"]
    result("t2")

    # load results used at once, first from a missing line and then from a hit
    for _ in range(2):
        bad, good, taken = next(label), next(label), next(label)
        lines += ["li   a1, 0", "lw   a1, 64(s1)", f"beq  a1, zero, bad{bad}", "li   t0, 1", f"j    good{good}",
                  f"bad{bad}:", "li   t0, 2", f"good{good}:"]
        result("t0")
        bad, good = next(label), next(label)
        lines += ["li   a2, 7", "lw   a2, 68(s1)", f"bne  a2, zero, bad{bad}", "li   t0, 3", f"j    good{good}",
                  f"bad{bad}:", "li   t0, 4", f"good{good}:"]
        result("t0")
        lines += ["li   t0, 5", "lw   a1, 64(s1)", f"bne  a1, zero, taken{taken}", "li   t0, 6",
                  f"taken{taken}:"]
        result("t0")
        lines += ["li   a3, 0x100", "lw   a3, 72(s1)", "add  a4, a3, a3"]
        result("a4")
        lines += ["lw   a3, 76(s1)"]
        result("a3")
        lines += ["lw   a3, 80(s1)", "lw   a4, 0(a3)"]
        result("a4")
        lines += ["lw   a3, 80(s1)", "addi a3, a3, 4", "lw   a4, 0(a3)"]
        result("a4")
        lines += ["lw   a3, 76(s1)", "sw   a3, 92(s1)", "lw   a4, 92(s1)"]
        result("a4")

    # read back every word written above through the cache
    for offset in range(0, 64, 4):
        lines.append(f"lw   t2, {offset}(s1)")
        result("t2")

    body = "\n".join("    " + line if not line.endswith(":") else line for line in lines)
    return PROLOGUE + f"""
    la   s1, DATA
    slli t2, a0, 8
    add  s1, s1, t2
    addi a5, s0, 0x10
    lw   t0, 0(s1)
    lw   t0, 16(s1)
    lw   t0, 32(s1)
{body}
    j    finish
""" + FINISH


def hazards_case():
    data = {}
    for hart in range(3):
        base = DATA + RESULT_STRIDE * hart
        data.update(data_words(base, [0xA0000000 | hart << 16 | index for index in range(16)]))
        data.update(data_words(base + 64, [1, 0, 0x12345678, 0x0BADF00D, base + 84, 0xC0FFEE00, 0xC0FFEE04]))
    return Case("hazards", hazards_source(), fixed_mode_scenarios(), free=BOOT_FREE, data=data,
                checked=[(RESULTS, RESULTS + 3 * RESULT_STRIDE), (DATA, DATA + 3 * RESULT_STRIDE)])


def boot_case():
    source = PROLOGUE + """
    csrr t0, cycleh
    sw   t0, 12(s0)
    j    finish
""" + FINISH
    scenarios = fixed_mode_scenarios()
    scenarios.append(Scenario("adaptive", [Segment(TRIPLE)], [
        "mode_sel = 3, no SPI writes, CONTROL keeps its reset value (monitor enabled)",
        "the chip starts in triple mode and the window is far longer than the run",
        "ends when DONE has been stored by hart 0",
    ]))
    return Case("boot", source, scenarios, free=BOOT_FREE)


REPLAY_COUNT = 8


def replay_case():
    source = PROLOGUE + f"""
    bne  a0, zero, finish
    la   s1, DATA
    li   t0, FIFO
    li   a1, {REPLAY_COUNT}
    li   a2, 0x0F0
read_fifo:
    lw   t1, 0(t0)
    addi a3, a3, 1
inject_here:
    addi a2, a2, 0x5A5
    sw   t1, 0(s1)
    addi s1, s1, 4
    addi a1, a1, -1
    bne  a1, zero, read_fifo
    sw   a2, 0x10(s0)
    sw   a3, 0x14(s0)
    j    finish
""" + FINISH
    scenarios = []
    for mode, name in ((DUAL, "dual"), (TRIPLE, "triple")):
        kinds = ["dual_rollback"] if mode == DUAL else ["triple_rollback", "triple_resync"]
        scenarios.append(Scenario(name, [Segment(mode)], [
            f"mode_sel = {MODE_SEL[mode]}",
            f"hart 0 reads the FIFO {REPLAY_COUNT} times and stores the values from 0x{DATA:08x} on",
            "inject a retire value (INJECT target 0) into u_cpu0 as it reaches inject_here, or anywhere in the loop",
            "the memory below is the same with or without the injection",
        ], sweep=kinds))

    # models chapter, case 5: the pair rolls back the first FIFO load before its verdict and the
    # change to independent waits behind the rollback, so u_cpu0 alone repeats the load
    first_load = assemble(source, EQUATES).symbols["read_fifo"] // 4
    rolled_back = Segment(DUAL, until=lambda machine: machine.system.fifo_next > 1,
                          faults=[("dual_rollback", first_load)])
    later = Segment(DUAL, until=retired(first_load + 3), faults=[("dual_rollback", first_load)])
    scenarios.append(Scenario("override", [rolled_back, Segment(INDEPENDENT)], [
        "mode_sel = 1, RELEASE keeps its reset value 0",
        "hold the first FIFO read on the bus, and while it is held inject a retire value (INJECT",
        "target 0) into u_cpu1 and write CONTROL = 0x09 (override to independent), then release it",
        "the pair rolls back the load before its verdict, and the change follows the recovery",
        f"the FIFO is read {REPLAY_COUNT} times in all: u_cpu0 takes the kept read whether it repeats",
        "the load before or after the change",
        "u_cpu1 restarts at RELEASE and stores DONE as hart 1",
        "ends when DONE has been stored by harts 0, 1, 2",
    ], variants=[("change after the repeated load", [later, Segment(INDEPENDENT)])]))
    return Case("replay", source, scenarios, symbols=["read_fifo", "inject_here"], free=BOOT_FREE,
                checked=[(RESULTS, RESULTS + 3 * RESULT_STRIDE), (DATA, DATA + 4 * REPLAY_COUNT + 16)])


INJECT_COUNT = 24


def inject_case():
    source = PROLOGUE + f"""
    la   s1, DATA
    slli t2, a0, 8
    add  s1, s1, t2
    li   a1, {INJECT_COUNT}
    li   a2, 0x1357
    mv   a3, s1
inject_loop:
    slli t0, a2, 2
    add  a2, a2, t0
    addi a2, a2, 0x11
    sw   a2, 0(s1)
    xor  a4, a4, a2
    sh   a2, 0x80(s1)
    srli t1, a2, 7
    add  a4, a4, t1
    lw   t2, 0(a3)
    add  a4, a4, t2
    mv   a3, s1
    addi s1, s1, 4
    addi a1, a1, -1
    bne  a1, zero, inject_loop
    sw   a4, 0x10(s0)
    j    finish
""" + FINISH
    scenarios = []
    for mode, name in ((INDEPENDENT, "independent"), (DUAL, "dual"), (TRIPLE, "triple")):
        kinds = {INDEPENDENT: [], DUAL: ["dual_rollback", "sq_pointer", "store_parity", "shadow_single"],
                 TRIPLE: ["triple_resync", "triple_rollback", "sq_pointer", "store_parity", "shadow_single"]}[mode]
        notes = [f"mode_sel = {MODE_SEL[mode]}",
                 "every stream stores a word and a halfword to memory in each pass of inject_loop"]
        if mode == INDEPENDENT:
            notes.append("retire injections are dropped in this mode")
        else:
            notes.append("any correctable injection (INJECT targets 0 to 3) during inject_loop leaves the memory below")
        scenarios.append(Scenario(name, [Segment(mode)], notes, sweep=kinds))
    return Case("inject", source, scenarios, symbols=["inject_loop"], free=BOOT_FREE,
                checked=[(RESULTS, RESULTS + 3 * RESULT_STRIDE), (DATA, DATA + 3 * RESULT_STRIDE)])


PHASE_MODES = {1: TRIPLE, 2: DUAL, 3: TRIPLE, 4: INDEPENDENT, 5: TRIPLE, 6: INDEPENDENT, 7: DUAL, 8: INDEPENDENT}
READY = SCRATCH_BASE
RELEASE_COUNT = SCRATCH_BASE + 0x10
RELEASE_MARK = SCRATCH_BASE + 0x20
BUSY_IO = SCRATCH_BASE + 0x30
SHARED_WORD = DATA
LEFT_BEHIND_WORD = DATA + 0x10
BUSY = DATA + 0x300
WALK = DATA + 0x400


def control_value(mode):
    return 0x8 | mode << 1 | 1


def modes_source():
    dispatch = "\n".join(f"    li   t0, {phase}\n    beq  a5, t0, phase{phase}" for phase in range(2, 9))
    return PROLOGUE + f"""
    li   a5, 1
    li   a4, 0
    j    phase1

    # release vector: count and mark the release, then wait as before
release:
    csrr a0, mhartid
    li   t0, SCRATCH
    slli t1, a0, 2
    add  t0, t0, t1
    lw   t1, 0x10(t0)
    addi t1, t1, 1
    sw   t1, 0x10(t0)
    slli t1, t1, 8
    or   t1, t1, a0
    li   t2, 0x5E1E0000
    or   t1, t1, t2
    sw   t1, 0x20(t0)

    # stores and misses until the bench drives the next phase on gpio[7:0]
idle:
    csrr a0, mhartid
    slli t1, a0, 4
    la   t2, 0x{BUSY:08x}
    add  t2, t2, t1
    li   t1, 0xB0500000
    or   t1, t1, a0
    sw   t1, 0(t2)
    sw   t1, 4(t2)
    li   t2, 0x{BUSY_IO:08x}
    slli t0, a0, 2
    add  t2, t2, t0
    sw   t1, 0(t2)
    addi a4, a4, 16
    andi a4, a4, 0x3F0
    la   t2, 0x{WALK:08x}
    add  t2, t2, a4
    lw   t1, 0(t2)
    li   t0, GPIO_IN
    lw   t1, 0(t0)
    andi t1, t1, 0xFF
    beq  t1, a5, idle

    mv   a5, t1
{dispatch}
    li   t0, FAIL_MAILBOX
    sw   a5, 0(t0)
    j    idle

mark:
    csrr a0, mhartid
    la   s0, RESULTS
    slli t0, a0, 8
    add  s0, s0, t0
    csrr t0, cycle
    sw   t0, 12(s0)
    slli t0, a5, 2
    add  t0, t0, s0
    slli t1, a5, 8
    or   t1, t1, a0
    li   t2, 0x9A5E0000
    or   t1, t1, t2
    sw   t1, 0x20(t0)
    jalr zero, 0(ra)

report:
    li   t0, SCRATCH
    slli t1, a0, 2
    add  t0, t0, t1
    sw   a5, 0(t0)
    j    idle

phase1:
    jal  ra, mark
    la   s1, 0x{SHARED_WORD:08x}
    lw   t1, 0(s1)
    sw   t1, 0x60(s0)
    j    report

phase2:
    jal  ra, mark
    bne  a0, zero, report
    la   s1, 0x{SHARED_WORD:08x}
    li   t1, 0x14140002
    sw   t1, 0(s1)
    j    report

phase3:
    jal  ra, mark
    la   s1, 0x{SHARED_WORD:08x}
    lw   t1, 0(s1)
    sw   t1, 0x64(s0)
    j    report

phase4:
    jal  ra, mark
    la   s1, 0x{LEFT_BEHIND_WORD:08x}
    lw   t1, 0(s1)
    sw   t1, 0x68(s0)
    j    report

phase5:
    jal  ra, mark
    la   s1, 0x{LEFT_BEHIND_WORD:08x}
    li   t1, 0x0A0A0005
    sw   t1, 0(s1)
    j    report

phase6:
    jal  ra, mark
    la   s1, 0x{LEFT_BEHIND_WORD:08x}
    lw   t1, 0(s1)
    sw   t1, 0x6C(s0)
    j    report

phase7:
    jal  ra, mark
    la   s1, 0x{LEFT_BEHIND_WORD:08x}
    lw   t1, 0(s1)
    sw   t1, 0x70(s0)
    j    report

phase8:
    jal  ra, mark
    j    finish
""" + FINISH


def modes_segments(extra, gpio_delay, fault_positions=()):
    segments = []
    for phase, mode in PHASE_MODES.items():
        kind = {INDEPENDENT: None, DUAL: "dual_rollback", TRIPLE: "triple_rollback"}[mode]
        faults = [(kind, position) for position in fault_positions] if kind else []
        until = None
        if phase < 8:
            until = all_of(*(scratch_equals(READY + 4 * hart, phase) for hart in STREAM_HARTS[mode]))
        gpio = phase if phase > 1 else None
        segments.append(Segment(mode, until=until, extra=extra, gpio=gpio, gpio_delay=gpio_delay, faults=faults))
    return segments


def modes_case():
    notes = [
        "mode_sel = 2, gpio[7:0] driven to 1 and gpio[15:8] to 0 from reset",
        "after reset: SPI write RELEASE (0x0E) = address of release in modes.sym",
        f"for phase 2 to 8: wait until READY (scratch 0x{READY:08x} + 4 * hart) equals phase - 1 for every",
        "stream of the current mode (harts 0, 1, 2 in independent, 0 and 2 in dual, 0 in triple),",
        "SPI write CONTROL (0x02) for the phase mode, wait until STATUS[1:0] shows it and STATUS[2] is clear,",
        "then drive gpio[7:0] = phase",
    ]
    notes += [f"phase {phase}: {MODE_NAMES[mode]}, CONTROL = 0x{control_value(mode):02x}"
              for phase, mode in PHASE_MODES.items()]
    notes += [f"a released core counts its releases at 0x{RELEASE_COUNT:08x} + 4 * hart and stores",
              f"0x5e1e0000 | count << 8 | hart at 0x{RELEASE_MARK:08x} + 4 * hart",
              "ends when DONE has been stored by harts 0, 1, 2"]
    variants = [(f"{extra} rounds before each change, GPIO after {delay}", modes_segments(extra, delay))
                for extra, delay in ((0, 0), (5, 3), (40, 25), (200, 120), (3, 400))]
    variants += [(f"rollbacks at {positions} in every lockstep phase", modes_segments(12, 6, positions))
                 for positions in ((0, 9, 30), (4, 17, 61), (12, 13, 14, 45))]
    scenario = Scenario("phases", modes_segments(12, 6), notes, gpio_pins=1, release="release",
                        variants=variants)
    free = BOOT_FREE + [result_word(hart, 12) for hart in range(3)]
    data = {SHARED_WORD: 0x14140000, LEFT_BEHIND_WORD: 0x0A0A0000}
    data.update(data_words(WALK, pattern(11, 256)))
    return Case("modes", modes_source(), [scenario], symbols=["release", "idle"], free=free, data=data,
                checked=[(RESULTS, RESULTS + 3 * RESULT_STRIDE), (DATA, DATA + 0x20), (BUSY, BUSY + 0x30)])


RESET_FLAG = DATA + 0x20
RESET_LINE = DATA + 0x40


def reset_source():
    return PROLOGUE + f"""
    bne  a0, zero, finish
    la   s1, 0x{RESET_LINE:08x}
    li   t0, 0x{RESET_FLAG:08x}
    lw   t1, 0(t0)
    bne  t1, zero, second_boot

first_boot:
    lw   t2, 0(s1)
    sw   t2, 0x10(s0)
    li   t2, 0x5708E001
    sw   t2, 4(s1)
    li   t1, 1
    sw   t1, 0(t0)
    fence
    j    finish

second_boot:
    lw   t2, 0(s1)
    sw   t2, 0x20(s0)
    lw   t2, 4(s1)
    sw   t2, 0x24(s0)
    sw   t1, 0x28(s0)
    j    finish
""" + FINISH


def reset_boot_source():
    return PROLOGUE + f"""
    li   t1, 0xB0070000
    or   t1, t1, a0
    sw   t1, 0x30(s0)
    la   s1, 0x{RESET_LINE:08x}
    lw   t2, 0(s1)
    sw   t2, 0x34(s0)
    j    finish
""" + FINISH


def reset_case():
    boot_program = assemble(reset_boot_source(), EQUATES)
    boot_words = dict(boot_program.words)
    boot_words[RESET_LINE] = 0x22222222
    boot_image = [boot_words.get(address, 0) for address in range(0, RESET_LINE + 4, 4)]
    load = {4 * index: word for index, word in enumerate(boot_image)}
    scenarios = [
        Scenario("again", [Segment(TRIPLE, until=at_done), Segment(TRIPLE, reset=True)], [
            "mode_sel = 2",
            "run until DONE from hart 0, then pull rst_n low and release it with the memory unchanged",
            "ends when DONE has been stored by hart 0 after the second boot",
        ]),
        Scenario("newboot", [Segment(INDEPENDENT, until=at_done), Segment(INDEPENDENT, reset=True, load=load)], [
            "mode_sel = 0",
            "run until DONE from harts 0, 1, 2, then pull rst_n low, load reset_boot.hex into the memory",
            "from address 0 while rst_n is low (the words above it keep their values), and release rst_n",
            "ends when DONE has been stored by harts 0, 1, 2 after the second boot",
        ]),
    ]
    case = Case("reset", reset_source(), scenarios, free=BOOT_FREE,
                data={RESET_LINE: 0x11111111, RESET_LINE + 4: 0x5708E000},
                checked=[(RESULTS, RESULTS + 3 * RESULT_STRIDE), (DATA, DATA + 0x80)])
    case.extra_images = {"reset_boot": boot_image}
    return case


GPIO_PINS = 0xC300


def gpio_source():
    return PROLOGUE + f"""
    bne  a0, zero, halt
    li   s1, GPIO_IN
    li   t1, 0x00FF
    sw   t1, 8(s1)
    li   t1, 0xA55A
    sw   t1, 4(s1)

    # the pins come back through a two-stage synchronizer, so read them only
    # after the register writes have left the store queue and a few cycles more
    fence
    li   t0, 16
settle:
    addi t0, t0, -1
    bne  t0, zero, settle
    lw   t2, 0(s1)
    sw   t2, 0x10(s0)
    lw   t2, 4(s1)
    sw   t2, 0x14(s0)
    lw   t2, 8(s1)
    sw   t2, 0x18(s0)
    lw   t2, 12(s1)
    sw   t2, 0x1C(s0)

halt:
    csrr a0, mhartid
    li   t0, DONE_CODE
    or   t0, t0, a0
    li   t1, DONE_MAILBOX
    sw   t0, 0(t1)
    ebreak
"""


def gpio_case():
    scenarios = []
    for mode, name in ((INDEPENDENT, "independent"), (TRIPLE, "triple")):
        harts = STREAM_HARTS[mode]
        scenarios.append(Scenario(name, [Segment(mode)], [
            f"mode_sel = {MODE_SEL[mode]}, gpio[15:8] driven to 0x{GPIO_PINS >> 8:02x}, gpio[7:0] not driven",
            "the program drives gpio[7:0] to 0x5a and reads the pins back",
            "set WDOG over SPI before the program ends; every core stops at ebreak after its DONE store,",
            "so IRQ.stopped and fault_irq are set, and wdog rises WDOG cycles after the last accepted bundle",
            "and sets IRQ.wdog",
        ], gpio_pins=GPIO_PINS, halted={core: "ebreak" for core in range(3)}))
    return Case("gpio", gpio_source(), scenarios, free=BOOT_FREE)


def all_cases():
    return [workload_case(), hazards_case(), boot_case(), modes_case(), replay_case(), inject_case(),
            reset_case(), gpio_case()]
