module spi_regs_frame (
  input  logic        spi_clk,
  input  logic        spi_frame_rst_n,
  input  logic        spi_rst_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // requests to the clk domain
  output logic [6:0]  command_address,
  output logic        read_toggle,
  output logic        write_toggle,
  output logic [31:0] write_data,

  // snapshot from the clk domain
  input  logic [31:0] read_data
);

  logic [5:0]  bit_count;
  logic        command_read;
  logic [30:0] shift;
  logic        command_edge;
  logic        write_edge;
  logic        data_phase;
  logic [4:0]  data_bit;

  // frame logic
  always_ff @(posedge spi_clk or negedge spi_frame_rst_n) begin
    if (!spi_frame_rst_n) begin
      bit_count <= '0;
      shift <= '0;
    end else begin
      if (bit_count != 6'd63) begin
        bit_count <= bit_count + 6'd1;
      end
      shift <= {shift[29:0], spi_mosi};
    end
  end

  assign command_edge = (bit_count == 6'd7);
  assign write_edge = (bit_count == 6'd39) && !command_read;

  // held for the clk domain
  // These are reset by rst_n alone, so spi_cs_n rising just after the last edge cannot
  // undo an access that the clk domain has not yet taken. A later frame changes them
  // only at its 8th or 40th edge.
  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      command_read <= 1'b0;
      command_address <= '0;
      read_toggle <= 1'b0;
    end else if (command_edge) begin
      command_read <= shift[6];
      command_address <= {shift[5:0], spi_mosi};
      if (shift[6]) begin
        read_toggle <= ~read_toggle;
      end
    end
  end

  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      write_toggle <= 1'b0;
      write_data <= '0;
    end else if (write_edge) begin
      write_toggle <= ~write_toggle;
      write_data <= {shift, spi_mosi};
    end
  end

  // read data out
  assign data_phase = command_read && (bit_count[5:4] == 2'b01 || bit_count[5:4] == 2'b10);
  assign data_bit = 5'd15 - bit_count[4:0];

  always_ff @(negedge spi_clk or negedge spi_frame_rst_n) begin
    if (!spi_frame_rst_n) begin
      spi_miso <= 1'b0;
    end else if (data_phase) begin
      spi_miso <= read_data[data_bit];
    end else begin
      spi_miso <= 1'b0;
    end
  end

endmodule
