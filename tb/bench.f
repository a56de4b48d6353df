tb/memory_device.sv
tb/bus_monitor.sv
tb/spi_master.sv
tb/kunming_tb.sv
