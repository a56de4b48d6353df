import re

REGISTER_ALIASES = {
    "zero": 0, "ra": 1, "sp": 2, "gp": 3, "tp": 4, "t0": 5, "t1": 6, "t2": 7,
    "s0": 8, "fp": 8, "s1": 9, "a0": 10, "a1": 11, "a2": 12, "a3": 13, "a4": 14,
    "a5": 15,
}

CSR_NAMES = {"mhartid": 0xF14, "cycle": 0xC00, "cycleh": 0xC80}

OPCODE_LUI = 0x37
OPCODE_AUIPC = 0x17
OPCODE_JAL = 0x6F
OPCODE_JALR = 0x67
OPCODE_BRANCH = 0x63
OPCODE_LOAD = 0x03
OPCODE_STORE = 0x23
OPCODE_OP_IMM = 0x13
OPCODE_OP = 0x33
OPCODE_MISC_MEM = 0x0F
OPCODE_SYSTEM = 0x73

BRANCHES = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}
LOADS = {"lb": 0, "lh": 1, "lw": 2, "lbu": 4, "lhu": 5}
STORES = {"sb": 0, "sh": 1, "sw": 2}
IMMEDIATE_OPS = {"addi": 0, "slti": 2, "sltiu": 3, "xori": 4, "ori": 6, "andi": 7}
SHIFT_IMMEDIATE_OPS = {"slli": (1, 0x00), "srli": (5, 0x00), "srai": (5, 0x20)}
REGISTER_OPS = {
    "add": (0, 0x00), "sub": (0, 0x20), "sll": (1, 0x00), "slt": (2, 0x00),
    "sltu": (3, 0x00), "xor": (4, 0x00), "srl": (5, 0x00), "sra": (5, 0x20),
    "or": (6, 0x00), "and": (7, 0x00),
}
CSR_OPS = {"csrrw": 1, "csrrs": 2, "csrrc": 3, "csrrwi": 5, "csrrsi": 6, "csrrci": 7}


class AsmError(Exception):
    pass


def register(name):
    name = name.strip().lower()
    if name in REGISTER_ALIASES:
        return REGISTER_ALIASES[name]
    match = re.fullmatch(r"x(\d+)", name)
    if match and int(match.group(1)) < 16:
        return int(match.group(1))
    raise AsmError(f"not an RV32E register: {name}")


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def split_hi_lo(value):
    value &= 0xFFFFFFFF
    low = value & 0xFFF
    if low >= 0x800:
        low -= 0x1000
    high = ((value - low) >> 12) & 0xFFFFF
    return high, low


def encode_r(funct7, rs2, rs1, funct3, rd, opcode):
    return (funct7 << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_i(imm, rs1, funct3, rd, opcode):
    if not fits_signed(imm, 12):
        raise AsmError(f"immediate out of range: {imm}")
    return ((imm & 0xFFF) << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_s(imm, rs2, rs1, funct3, opcode):
    if not fits_signed(imm, 12):
        raise AsmError(f"store offset out of range: {imm}")
    imm &= 0xFFF
    return ((imm >> 5) << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | ((imm & 0x1F) << 7) | opcode


def encode_b(offset, rs2, rs1, funct3):
    if offset & 1 or not fits_signed(offset, 13):
        raise AsmError(f"branch offset out of range: {offset}")
    offset &= 0x1FFF
    return (((offset >> 12) & 1) << 31) | (((offset >> 5) & 0x3F) << 25) | (rs2 << 20) | (rs1 << 15) \
        | (funct3 << 12) | (((offset >> 1) & 0xF) << 8) | (((offset >> 11) & 1) << 7) | OPCODE_BRANCH


def encode_u(imm20, rd, opcode):
    return ((imm20 & 0xFFFFF) << 12) | (rd << 7) | opcode


def encode_j(offset, rd):
    if offset & 1 or not fits_signed(offset, 21):
        raise AsmError(f"jump offset out of range: {offset}")
    offset &= 0x1FFFFF
    return (((offset >> 20) & 1) << 31) | (((offset >> 1) & 0x3FF) << 21) | (((offset >> 11) & 1) << 20) \
        | (((offset >> 12) & 0xFF) << 12) | (rd << 7) | OPCODE_JAL


class Program:
    def __init__(self, words, symbols, listing):
        self.words = words
        self.symbols = symbols
        self.listing = listing

    def image(self, size=None):
        top = max(self.words) + 4 if self.words else 0
        size = max(size or 0, top)
        return [self.words.get(address, 0) for address in range(0, size, 4)]


class Assembler:
    def __init__(self, equates=None):
        self.equates = dict(equates or {})

    def evaluate(self, text, symbols, strict):
        text = text.strip()
        total = 0
        for sign, term in re.findall(r"([+-]?)\s*([^+\-\s]+)", text):
            term = term.strip()
            if re.fullmatch(r"0[xX][0-9a-fA-F_]+|\d+", term):
                value = int(term.replace("_", ""), 0)
            elif term in self.equates:
                value = self.equates[term]
            elif term in symbols:
                value = symbols[term]
            elif strict:
                raise AsmError(f"undefined symbol: {term}")
            else:
                value = 0
            total += -value if sign == "-" else value
        if not re.fullmatch(r"[+-]?\s*[^+\-\s]+(\s*[+-]\s*[^+\-\s]+)*", text):
            raise AsmError(f"bad expression: {text}")
        return total

    def is_constant(self, text):
        try:
            self.evaluate(text, {}, True)
            return True
        except AsmError:
            return False

    def size_of(self, mnemonic, operands):
        if mnemonic == "li":
            if self.is_constant(operands[1]):
                value = self.evaluate(operands[1], {}, True)
                if fits_signed(value, 12):
                    return 4
                return 4 if split_hi_lo(value)[1] == 0 else 8
            return 8
        if mnemonic == "la":
            return 8
        return 4

    def assemble(self, source):
        statements = []
        for number, raw in enumerate(source.splitlines(), 1):
            line = raw.split("#", 1)[0].strip()
            while True:
                match = re.match(r"([A-Za-z_.][\w.]*)\s*:\s*(.*)", line)
                if not match:
                    break
                statements.append((number, "label", match.group(1), []))
                line = match.group(2).strip()
            if not line:
                continue
            parts = line.split(None, 1)
            mnemonic = parts[0].lower()
            operands = [o.strip() for o in parts[1].split(",")] if len(parts) > 1 else []
            statements.append((number, mnemonic, None, operands))

        symbols = {}
        address = 0
        for number, mnemonic, label, operands in statements:
            try:
                if mnemonic == "label":
                    if label in symbols:
                        raise AsmError(f"label defined twice: {label}")
                    symbols[label] = address
                elif mnemonic == ".org":
                    target = self.evaluate(operands[0], {}, True)
                    if target < address:
                        raise AsmError(f".org moves backwards to 0x{target:x}")
                    address = target
                elif mnemonic == ".align":
                    step = 1 << self.evaluate(operands[0], {}, True)
                    address = (address + step - 1) & -step
                elif mnemonic == ".space":
                    address += self.evaluate(operands[0], {}, True)
                elif mnemonic == ".word":
                    address += 4 * len(operands)
                else:
                    address += self.size_of(mnemonic, operands)
            except (AsmError, IndexError) as error:
                raise AsmError(f"line {number}: {error}") from None

        words = {}
        listing = []
        address = 0
        for number, mnemonic, label, operands in statements:
            try:
                if mnemonic == "label":
                    continue
                if mnemonic == ".org":
                    address = self.evaluate(operands[0], {}, True)
                    continue
                if mnemonic == ".align":
                    step = 1 << self.evaluate(operands[0], {}, True)
                    address = (address + step - 1) & -step
                    continue
                if mnemonic == ".space":
                    address += self.evaluate(operands[0], {}, True)
                    continue
                if mnemonic == ".word":
                    encoded = [self.evaluate(o, symbols, True) & 0xFFFFFFFF for o in operands]
                else:
                    encoded = self.encode(mnemonic, operands, address, symbols)
                    if len(encoded) * 4 != self.size_of(mnemonic, operands):
                        raise AsmError("size changed between passes")
                for word in encoded:
                    if address in words:
                        raise AsmError(f"address 0x{address:x} written twice")
                    words[address] = word
                    listing.append((address, word, number))
                    address += 4
            except (AsmError, IndexError, ValueError) as error:
                raise AsmError(f"line {number}: {mnemonic} {', '.join(operands)}: {error}") from None
        return Program(words, symbols, listing)

    def memory_operand(self, text, symbols):
        match = re.fullmatch(r"(.*)\((\w+)\)", text.strip())
        if not match:
            raise AsmError(f"expected offset(register): {text}")
        offset = self.evaluate(match.group(1), symbols, True) if match.group(1).strip() else 0
        return offset, register(match.group(2))

    def encode(self, mnemonic, ops, address, symbols):
        value = lambda text: self.evaluate(text, symbols, True)

        # pseudo instructions
        if mnemonic == "nop":
            return [encode_i(0, 0, 0, 0, OPCODE_OP_IMM)]
        if mnemonic == "li":
            rd = register(ops[0])
            constant = value(ops[1])
            if self.size_of("li", ops) == 4 and fits_signed(constant, 12):
                return [encode_i(constant, 0, 0, rd, OPCODE_OP_IMM)]
            high, low = split_hi_lo(constant)
            if self.size_of("li", ops) == 4:
                return [encode_u(high, rd, OPCODE_LUI)]
            return [encode_u(high, rd, OPCODE_LUI), encode_i(low, rd, 0, rd, OPCODE_OP_IMM)]
        if mnemonic == "la":
            high, low = split_hi_lo(value(ops[1]))
            rd = register(ops[0])
            return [encode_u(high, rd, OPCODE_LUI), encode_i(low, rd, 0, rd, OPCODE_OP_IMM)]
        if mnemonic == "mv":
            return [encode_i(0, register(ops[1]), 0, register(ops[0]), OPCODE_OP_IMM)]
        if mnemonic == "j":
            return [encode_j(value(ops[0]) - address, 0)]
        if mnemonic == "jr":
            return [encode_i(0, register(ops[0]), 0, 0, OPCODE_JALR)]
        if mnemonic in ("beqz", "bnez"):
            funct3 = 0 if mnemonic == "beqz" else 1
            return [encode_b(value(ops[1]) - address, 0, register(ops[0]), funct3)]
        if mnemonic == "csrr":
            return [(self.csr(ops[1], symbols) << 20) | (2 << 12) | (register(ops[0]) << 7) | OPCODE_SYSTEM]

        # base instructions
        if mnemonic == "lui":
            return [encode_u(value(ops[1]), register(ops[0]), OPCODE_LUI)]
        if mnemonic == "auipc":
            return [encode_u(value(ops[1]), register(ops[0]), OPCODE_AUIPC)]
        if mnemonic == "jal":
            if len(ops) == 1:
                return [encode_j(value(ops[0]) - address, 1)]
            return [encode_j(value(ops[1]) - address, register(ops[0]))]
        if mnemonic == "jalr":
            offset, base = self.memory_operand(ops[1], symbols)
            return [encode_i(offset, base, 0, register(ops[0]), OPCODE_JALR)]
        if mnemonic in BRANCHES:
            return [encode_b(value(ops[2]) - address, register(ops[1]), register(ops[0]), BRANCHES[mnemonic])]
        if mnemonic in LOADS:
            offset, base = self.memory_operand(ops[1], symbols)
            return [encode_i(offset, base, LOADS[mnemonic], register(ops[0]), OPCODE_LOAD)]
        if mnemonic in STORES:
            offset, base = self.memory_operand(ops[1], symbols)
            return [encode_s(offset, register(ops[0]), base, STORES[mnemonic], OPCODE_STORE)]
        if mnemonic in IMMEDIATE_OPS:
            return [encode_i(value(ops[2]), register(ops[1]), IMMEDIATE_OPS[mnemonic], register(ops[0]),
                             OPCODE_OP_IMM)]
        if mnemonic in SHIFT_IMMEDIATE_OPS:
            funct3, funct7 = SHIFT_IMMEDIATE_OPS[mnemonic]
            shift = value(ops[2])
            if not 0 <= shift < 32:
                raise AsmError(f"shift amount out of range: {shift}")
            return [encode_r(funct7, shift, register(ops[1]), funct3, register(ops[0]), OPCODE_OP_IMM)]
        if mnemonic in REGISTER_OPS:
            funct3, funct7 = REGISTER_OPS[mnemonic]
            return [encode_r(funct7, register(ops[2]), register(ops[1]), funct3, register(ops[0]), OPCODE_OP)]
        if mnemonic == "fence":
            return [0x0FF0000F]
        if mnemonic == "fence.i":
            return [0x0000100F]
        if mnemonic == "ecall":
            return [0x00000073]
        if mnemonic == "ebreak":
            return [0x00100073]
        if mnemonic in CSR_OPS:
            funct3 = CSR_OPS[mnemonic]
            csr = self.csr(ops[1], symbols)
            source = value(ops[2]) & 0x1F if funct3 >= 5 else register(ops[2])
            return [(csr << 20) | (source << 15) | (funct3 << 12) | (register(ops[0]) << 7) | OPCODE_SYSTEM]
        raise AsmError(f"unknown mnemonic: {mnemonic}")

    def csr(self, text, symbols):
        text = text.strip().lower()
        if text in CSR_NAMES:
            return CSR_NAMES[text]
        number = self.evaluate(text, symbols, True)
        if not 0 <= number < 0x1000:
            raise AsmError(f"CSR number out of range: {text}")
        return number


def assemble(source, equates=None):
    return Assembler(equates).assemble(source)
