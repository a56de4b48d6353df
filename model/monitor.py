DISAGREE0 = 0x0A
IRQ = 0x03
IRQ_WDOG = 4
COUNT_LIMIT = 0xFFFF


class DisagreeCounters:
    def __init__(self):
        self.counts = [0, 0, 0]

    # one clk cycle: a write taking effect in it clears first, so its disagreements still count
    def cycle(self, cores=(), write=None):
        if write is not None and DISAGREE0 <= write[0] < DISAGREE0 + 3:
            self.counts[write[0] - DISAGREE0] = 0
        for core in cores:
            self.counts[core] = min(self.counts[core] + 1, COUNT_LIMIT)

    def read(self, address):
        return self.counts[address - DISAGREE0]


class IrqFlags:
    def __init__(self):
        self.flags = 0
        self.wdog_seen = False

    # one clk cycle: events are the bits set by this cycle's sources other than the watchdog, and a
    # write of IRQ clears its 1 bits before the same cycle's events set theirs again
    def cycle(self, events=0, wdog=False, write=None):
        if write is not None and write[0] == IRQ:
            self.flags &= ~write[1] & 0x1F
        if wdog and not self.wdog_seen:
            events |= 1 << IRQ_WDOG
        self.wdog_seen = wdog
        self.flags |= events & 0x1F

    def read(self):
        return self.flags

    def fault_irq(self):
        return self.flags != 0
