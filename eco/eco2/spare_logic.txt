# Watchdog interrupt of engineering change 2, mapped by hand onto the cell types of u_spi's spare
# clusters. The cone compare of the patched synthesis against release 2.0's finds two changed
# register pins (u_spi.fault_irq D, u_spi.snapshot[4] D) and two new registers (u_spi.irq[4],
# u_spi.wdog_seen); the logic below adds to the release's nets only what the change needs.

# release nets tapped: logic name, net of the routed netlist
tap wdog net2056
tap irq_write u_spi._0275_
tap write_data4 u_spi.u_frame.write_data[4]
tap irq_address u_spi._0274_
tap read_strobe net7440
tap fault_next_old u_spi._1206_
tap snapshot4_next_old u_spi._0796_

# the two new registers, spare flip-flops rewired at D and Q
flop D=wdog Q=wdog_seen
flop D=irq4_next Q=irq4

# set on the rise of wdog, cleared by a write of 1 to bit 4
gate sg13g2_inv_1 A=wdog_seen Y=wdog_seen_n
gate sg13g2_and2_1 A=wdog B=wdog_seen_n X=wdog_rise
gate sg13g2_nand2_1 A=irq_write B=write_data4 Y=irq4_keep
gate sg13g2_a21o_1 A1=irq4 A2=irq4_keep B1=wdog_rise X=irq4_next

# fault_irq takes bit 4 beside bits 3 to 0
gate sg13g2_nor2_1 A=fault_next_old B=irq4_next Y=fault_next_n
gate sg13g2_inv_1 A=fault_next_n Y=fault_next

# bit 4 of the read snapshot at address 0x03, taken on the read strobe
gate sg13g2_and2_1 A=irq_address B=irq4 X=irq4_read
gate sg13g2_a21o_1 A1=read_strobe A2=irq4_read B1=snapshot4_next_old X=snapshot4_next

# release registers whose D input moves to the new logic
move u_spi.fault_irq$_DFF_PN0_ D fault_next
move u_spi.snapshot[4]$_DFFE_PN0P_ D snapshot4_next

# metal revision 1: the nets of bit 0's tie pair are swapped
swap u_spi.u_metal_revision.u_bit0_lo L_LO u_spi.u_metal_revision.u_bit0_hi L_HI

# spares whose pins the release's wires shut in, so that the router finds no access point
avoid u_spi.spare_02.and2
