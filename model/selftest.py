#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from asm import assemble
from modes import DUAL, INDEPENDENT, TRIPLE, Machine, Segment, retired
from monitor import COUNT_LIMIT, DISAGREE0, IRQ, DisagreeCounters, IrqFlags
from rv32e import ModelError

EQUATES = {"OUT": 0x1000, "FIFO": 0x8000_0000, "SCRATCH": 0x8000_1000}

failures = []


def expect(name, actual, wanted):
    if actual != wanted:
        failures.append(f"{name}: got {actual!r}, expected {wanted!r}")


def words_at(machine, base, count):
    return [machine.system.memory_word(base + 4 * index) for index in range(count)]


def run(source, segments, **options):
    program = assemble(source, EQUATES)
    machine = Machine(program.image(), segments[0].mode, **options)
    machine.release = program.symbols.get("release", 0)
    return machine.run(segments), program


# encodings against hand-assembled words
ENCODINGS = [
    ("addi a0, zero, 1", 0x00100513),
    ("sw   a0, 4(s0)", 0x00A42223),
    ("lui  a0, 0x12345", 0x12345537),
    ("lw   t0, -4(sp)", 0xFFC12283),
    ("sub  a5, a4, a3", 0x40D707B3),
    ("srai t1, t2, 3", 0x4033D313),
    ("csrr a1, mhartid", 0xF14025F3),
    ("ebreak", 0x00100073),
    ("fence.i", 0x0000100F),
]
for text, word in ENCODINGS:
    expect(f"encoding of '{text}'", assemble(text).words[0], word)

# alu, branches and jumps
ALU = """
    la   s0, OUT
    li   a0, 0x7FFFFFFF
    addi a1, a0, 1
    sw   a1, 0(s0)
    li   a2, -5
    srai a3, a2, 1
    sw   a3, 4(s0)
    srli a3, a2, 28
    sw   a3, 8(s0)
    slt  a4, a2, zero
    sltu a5, a2, zero
    slli a5, a5, 4
    or   a4, a4, a5
    sw   a4, 12(s0)
    li   t0, 0x0F0F
    li   t1, 0x00FF
    and  t2, t0, t1
    xor  t0, t0, t1
    sub  t2, t2, t0
    sw   t2, 16(s0)
    sltiu t0, a2, -4
    sw   t0, 20(s0)
    auipc t1, 1
    sw   t1, 24(s0)
    li   t0, 3
    li   t1, 0
count:
    addi t1, t1, 10
    addi t0, t0, -1
    bge  t0, zero, count
    sw   t1, 28(s0)
    jal  ra, leaf
    sw   a0, 32(s0)
    sw   ra, 36(s0)
stop:
    j    stop
leaf:
    li   a0, 0x600D
    jalr zero, 0(ra)
"""
machine, _ = run(ALU, [Segment(INDEPENDENT)])
expect("alu results", words_at(machine, 0x1000, 10),
       [0x80000000, 0xFFFFFFFD, 0xF, 0x1, 0xFFFFF01F, 1, 0x1064, 40, 0x600D, 0x88])

# sub-word loads and stores
BYTES = """
    la   s0, OUT
    li   t0, 0x80FF7F01
    sw   t0, 0(s0)
    lb   t1, 1(s0)
    sw   t1, 4(s0)
    lbu  t1, 2(s0)
    sw   t1, 8(s0)
    lh   t1, 2(s0)
    sw   t1, 12(s0)
    lhu  t1, 2(s0)
    sw   t1, 16(s0)
    li   t0, 0xAB
    sb   t0, 3(s0)
    li   t0, 0x1234
    sh   t0, 0(s0)
stop:
    j    stop
"""
machine, _ = run(BYTES, [Segment(TRIPLE)])
expect("sub-word accesses", words_at(machine, 0x1000, 5),
       [0xABFF1234, 0x0000007F, 0x000000FF, 0xFFFF80FF, 0x000080FF])

# stop conditions
STOPS = [
    ("illegal", ".word 0"),
    ("illegal", ".word 0x00000813"),
    ("ecall", "ecall"),
    ("ebreak", "ebreak"),
    ("misaligned", "lw a0, 2(zero)"),
    ("misaligned", "sh a0, 1(zero)"),
    ("csr", "csrrw a0, cycle, zero"),
    ("csr", "csrr a0, 0x300"),
    ("csr", "csrrs a0, mhartid, a1"),
]
for reason, instruction in STOPS:
    machine, _ = run(f"nop\n{instruction}\nnop\n", [Segment(DUAL)])
    expect(f"stop on '{instruction}'", (machine.cores[0].halted, machine.cores[1].halted, machine.cores[0].pc),
           (reason, reason, 4))

# mhartid by mode, and a leaver keeps its registers
HARTS = """
    csrr a0, mhartid
    slli t0, a0, 2
    la   s0, OUT
    add  s0, s0, t0
    addi a1, a1, 1
    addi a1, a1, 1
    addi a1, a1, 1
    sw   a0, 0(s0)
    sw   a1, 16(s0)
stop:
    j    stop
release:
    csrr a2, mhartid
    slli t0, a2, 2
    la   s0, OUT
    add  s0, s0, t0
    sw   a1, 32(s0)
    sw   a2, 48(s0)
wait:
    j    wait
"""
machine, _ = run(HARTS, [Segment(INDEPENDENT)])
expect("mhartid independent", words_at(machine, 0x1000, 3), [0, 1, 2])
machine, _ = run(HARTS, [Segment(DUAL)])
expect("mhartid dual", words_at(machine, 0x1000, 3), [0, 0, 2])
machine, _ = run(HARTS, [Segment(TRIPLE, until=retired(6)), Segment(INDEPENDENT)])
expect("triple to independent", words_at(machine, 0x1000, 16),
       [0, 0, 0, 0, 3, 0, 0, 0, 0, 1, 1, 0, 0, 1, 2, 0])
machine, _ = run(HARTS, [Segment(INDEPENDENT, until=retired(5)), Segment(TRIPLE)])
expect("independent to triple", words_at(machine, 0x1000, 16),
       [0, 0, 0, 0, 3, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0])

# replay after a rollback on an uncached load, and no replay once the load is voted
FIFO_READS = """
    csrr a2, mhartid
    bne  a2, zero, stop
    li   t0, FIFO
    la   s0, OUT
    lw   a0, 0(t0)
    addi a3, a3, 1
    lw   a1, 0(t0)
    sw   a0, 0(s0)
    sw   a1, 4(s0)
stop:
    j    stop
"""
for position, label in ((5, "on the load"), (6, "after the load")):
    machine, _ = run(FIFO_READS, [Segment(DUAL, faults=[("dual_rollback", position)])])
    expect(f"rollback {label}", words_at(machine, 0x1000, 2), [1, 2])
    expect(f"FIFO reads with a rollback {label}", machine.system.fifo_next, 3)

# a data race between independent cores is reported
RACE = """
    csrr a0, mhartid
    la   s0, OUT
    lw   t0, 0(s0)
    beq  a0, zero, stop
    sw   a0, 0(s0)
    lw   t1, 0(s0)
stop:
    j    stop
"""
try:
    run(RACE, [Segment(INDEPENDENT)])
    failures.append("race between independent cores not reported")
except ModelError:
    pass

# disagreement counters
counters = DisagreeCounters()
counters.cycle(cores=(0, 2))
counters.cycle(cores=(0,))
counters.cycle(cores=(1,), write=(IRQ, 0xF))
expect("count per core", [counters.read(DISAGREE0 + core) for core in range(3)], [2, 1, 1])
counters.cycle(write=(DISAGREE0 + 1, 0xFFFF_FFFF))
expect("clear of one counter", [counters.read(DISAGREE0 + core) for core in range(3)], [2, 0, 1])
counters.cycle(cores=(0,), write=(DISAGREE0, 0))
expect("disagreement in the cycle of the clear", counters.read(DISAGREE0), 1)
counters.cycle(cores=(2,))
counters.cycle(write=(DISAGREE0 + 2, 0x1234))
expect("disagreement before the clear", counters.read(DISAGREE0 + 2), 0)
for _ in range(COUNT_LIMIT + 5):
    counters.cycle(cores=(1,))
expect("saturation", counters.read(DISAGREE0 + 1), COUNT_LIMIT)
counters.cycle(write=(DISAGREE0 + 1, 0))
counters.cycle(cores=(1,))
expect("count after the clear of a saturated counter", counters.read(DISAGREE0 + 1), 1)
expect("counters after reset", [DisagreeCounters().read(DISAGREE0 + core) for core in range(3)], [0, 0, 0])

# watchdog interrupt
flags = IrqFlags()
flags.cycle(wdog=False)
flags.cycle(wdog=True)
expect("IRQ.4 on the rise of wdog", (flags.read(), flags.fault_irq()), (0x10, True))
flags.cycle(wdog=True)
flags.cycle(wdog=True, write=(IRQ, 0x10))
expect("IRQ.4 cleared while wdog stays high", (flags.read(), flags.fault_irq()), (0, False))
flags.cycle(wdog=False)
flags.cycle(wdog=True, write=(IRQ, 0x10))
expect("rise in the cycle of the clear", flags.read(), 0x10)
flags.cycle(wdog=True, write=(IRQ, 0x0F))
expect("write of 0 to IRQ.4", flags.read(), 0x10)
flags.cycle(events=0x4, wdog=False, write=(IRQ, 0x10))
expect("another bit kept by a clear of IRQ.4", (flags.read(), flags.fault_irq()), (0x4, True))
expect("IRQ after reset", (IrqFlags().read(), IrqFlags().fault_irq()), (0, False))

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print("selftest passed")
