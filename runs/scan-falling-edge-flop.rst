Falling-edge flop in scan chain 7
=================================

The SPI output register ``u_spi.u_frame.spi_miso`` runs on the falling edge of its clock, and in
scan shift on the falling edge of ``clk``. The stitcher had placed it inside chain 7, where it
takes its scan input half a cycle after the flop before it has shifted, so the chain shifted
1,261 flops in 1,260 cycles and one captured value could not be read out.

The scan flush script now fails a chain whose shift count differs from its length. On the chains
of the first sign-off run it failed as intended:

::

  chain  flops  falling edge  shifts
      7   1260             1    1259
  scan_flush: chain 7 shifts in 1259 cycles for 1260 flops, so a falling-edge flop sits inside it

Placing the flop at the end of the chain did not help: it copies the flop before it on the
falling edge after each shift, so that flop's captured value is lost at the first shift edge
(1,266 cycles for 1,267 flops in the next run). The stitcher now puts falling-edge flops,
found as the registers that the timer clocks on a falling edge, at the start of their chain.
There the tester's bit, driven 5 to 10 ns after the rising edge, reaches the flop at the
falling edge, and the first rising-edge flop takes it half a cycle later. No lock-up latch is
needed.

========= ================= ================= ============================
Chain 7   flops             shift cycles      scan flush
========= ================= ================= ============================
before    1,260             1,259             falling-edge flop inside
after     1,267             1,267             8 of 8 chains pass
========= ================= ================= ============================

The chain has seven more flops than before because the memory bus has one drive and one
release register for each ``mem_ad`` pad (run record "Memory bus window at the pins"). The
figures after are from ``make scan-flush`` on the placement of the current flow.
