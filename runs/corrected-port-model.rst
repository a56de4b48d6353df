Timing under the corrected port model
=====================================

The locked limits changed after the first sign-off run: the bidirectional pins (``mem_ad``,
``gpio``) no longer carry a driver model, and the input-only pins are named for the
``sg13g2_buf_4`` driver. The constraints now drive only the input-only pins with that buffer,
and give the bidirectional pins the edge of the kit's 30 mA bidirectional pad into 10 pF at
each corner (2.50, 1.64 and 1.20 ns at slow, typical and fast, the slower of rise and fall in
its Liberty), chosen by the corner that the session loads. The shift mode's own port entry no
longer names a driver, so its scan pins on ``gpio`` are treated the same way.

The routed chip of the first sign-off run went through ``signoff run --only
slack,clocks,electrical`` with the new limits and constraints, unchanged otherwise.

::

  fail setup/func/slow_1p08V_125C: -1.6802 ns (at least 0), mem_ad[2] to u_mem.u_bus.sampled_data[2]$_DFFE_PN0P_/D; 35 of 16250 endpoints miss
  fail output_hold/func/slow_1p08V_125C: -1.5279 ns (at least 0), u_mem.u_bus.mem_ad_oe$_DFFE_PN0P_/Q to mem_ad[7]; 11 of 13 endpoints miss
  fail output_hold/func/typ_1p20V_25C: -0.28539 ns (at least 0), u_mem.u_bus.mem_ad_oe$_DFFE_PN0P_/Q to mem_ad[7]; 8 of 13 endpoints miss
  fail output_setup/func/slow_1p08V_125C: -0.060279 ns (at least 0), u_mem.u_bus.mem_we_n$_DFFE_PN1P_/Q to mem_we_n
  fail recovery/func/slow_1p08V_125C: -0.026001 ns (at least 0), u_clkrst.u_reset_sync.q$_DFF_PN0_/Q to u_spi.thresh2[25]$_DFFE_PN0P_/RESET_B
  fail hold/shift/slow_1p08V_125C: -0.31033 ns (at least 0), u_spi.u_frame.shift[15]$_DFF_PN0_/Q to u_spi.wdog_timeout[31]$_DFFE_PN0P_/SCD
  fail port_skew/func/slow_1p08V_125C/clk: 0.55463 ns (at most 0.5), u_mem.u_bus.sampled_data[7]$_DFFE_PN0P_/CLK at 2.721, mean 3.276
  fail slew/func/typ_1p20V_25C: 414.18 ps (at most 150), u_cpu2.u_store_write.q[27]$_DFF_P_/CLK; 2205 of 7481 pins over
  fail capacitance/func/slow_1p08V_125C: 25 pins over; worst u_pad_gpio_0.u_cell/pad 1.039e+04 fF (at most 1e+04)

================================== ================ ================
Item, slow corner                  before (ns)      corrected (ns)
================================== ================ ================
setup from ``mem_ad`` (read)       -19.7            -1.68
setup at typical and fast          -8.6, -2.9       pass
capacitance at the inout pads      10.4 pF on 1.2   10.39 pF on 10
================================== ================ ================

With the correction the read window still misses by 1.68 ns. The forwarded clock reaches its pin
10.0 ns after the ``clk`` pin (tree, forwarding register, three delay cells and the output pad),
the board adds 16 ns and the input pad 2.56 ns, while the sampling registers are clocked 2.58 ns
after the ``clk`` pin, 0.55 ns earlier than the mean of the registers (the port skew miss). The
register paths and the other misses are taken up in the run records that follow.

The capacitance item now fails by the pads' own input capacitance. Every bidirectional pad of the
kit ends its delay tables at 10 pF of load, and the timer adds the pad pin's own 0.27 to 0.37 pF
(which its tables already contain) to the 10 pF board load, so the sum lies 3.9% beyond the last
index on each of the 24 bidirectional pads. No pad of the kit can meet it with the 10 pF load of
the specification. It stays listed in ``signoff/pending`` with a 'tool:' reason.
