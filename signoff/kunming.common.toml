patience = 3

# the views the layout was built with: the flow's platform, with the bond pad
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

# corners, with the pad cells' libraries at the matching core supply
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the memory output registers' clock: clk with only the edge at which mem_clk falls
[[timing.clock]]
name = "mem_launch"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

# Scan shift: the tester drives inputs 5 ns to a quarter period after the edge and reads outputs a
# quarter period before the next. The input-only pins keep the limits' driver model; the scan pins on
# gpio, like every bidirectional pin, get the board's input edge from the constraints instead.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 10000

# The read data reach the pins 16 ns after the forwarded clock's rising edge, which trails clk by the
# tree, the forwarding register, its delay cells and the output pad. The sampling registers' clock
# passes three delay cells and a buffer (about 2.6 ns slow, 1.2 ns fast), so that they sample inside
# the 16 to 27 ns window at every corner.
[[timing.offset]]
name = ["u_mem.u_bus.sampled_data*", "u_mem.u_bus.sampled_wait*"]
reason = "sampling registers of the memory bus read data and wait, clocked about 2.6 ns late at the slow corner so that they sample inside the window in which the board holds the data valid"

# The forwarding register of mem_clk is clocked behind three delay cells, which place the memory
# bus outputs in the middle of their window around the falling mem_clk edge.
[[timing.offset]]
name = ["u_clkrst.mem_clk_out*"]
reason = "forwarding register of mem_clk, clocked about 1.2 ns late at the slow corner to centre the memory bus output window on the forwarded clock"

# The pads' Liberty limits on their pad pins lie below the board's 10 pF load, though their
# tables reach it; the outside pins are held to the tables' range instead.
[[timing.macro_pin]]
name = ["u_pad_*.u_cell/pad"]
reason = "a pad pin drives or receives the 10 pF board load, which the pad's own capacitance and slew limits do not allow for; its delay tables cover it"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# asynchronous pins
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi.u_frame.*"]
reason = "rst_n resets the SPI frame logic and the held requests asynchronously but never releases the frame logic, since it also clears u_clkrst.frame_allowed, which gates that reset; the held requests are released by rst_n, and they change only at a frame's 8th and 40th spi_sck edges, which no frame started while rst_n was low reaches"

[[crossing]]
scheme = "other"
from = ["u_clkrst.frame_allowed"]
to = ["u_spi.u_frame.*"]
reason = "frame_allowed releases the frame logic by itself only for the first frame after a reset, when it rises with spi_cs_n already low; with spi_cs_n high at two rising clk edges before that frame, as the interface chapter requires, it rises at most one clk period after the falling spi_cs_n, and the release reaches the frame logic well inside the 20 ns before the first spi_sck edge; frame_allowed falls only with rst_n, which holds the frame logic in reset already, and afterwards only the falling spi_cs_n releases it while spi_sck runs only inside a frame, so no release meets an edge"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_clkrst.*"]
reason = "spi_cs_n is timed against spi_sck only, and clk takes it through a two-stage synchronizer to learn that it has been high since the reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asserted asynchronously and released through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["gpio*", "upset_in", "mode_sel*"]
reason = "board pins with no timing relation to clk"

# spi register port
[[crossing]]
scheme = "synchroniser"
from = ["u_spi.u_frame.read_toggle", "u_spi.u_frame.write_toggle"]
reason = "each SPI request toggles once a frame and the clk side takes it through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_spi.u_frame.command_address", "u_spi.u_frame.write_data"]
reason = "command_address changes only at a frame's 8th rising spi_sck edge, with read_toggle for a read, and write_data only at its 40th, with write_toggle; the clk side reads them after that toggle has passed its two-stage synchronizer, and they hold until the 8th edge of the next frame, at least 20 + 7 x 66.667 = 486.7 ns after its falling spi_cs_n at 15 MHz"

[[crossing]]
scheme = "other"
from = ["u_spi.snapshot"]
to = ["u_spi.u_frame.spi_miso"]
reason = "the clk side loads the snapshot during the turnaround byte, 533 ns before the spi side shifts it out, and it holds until the frame ends"

# scan flops and chains come from the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the layout swaps flops for scan flops and stitches them into eight chains after synthesis, whose ends reach gpio[15:8] through the test muxes; they act only while scan_en or test_mode is high, and the scan flush tests them. The layout also places the spare-cell clusters: their gates' inputs are tied and their outputs open, and their flip-flops, on the chains, hold their own value while scan_en is low"
