DISAGREE0 = 0x0A
IRQ = 0x03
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
