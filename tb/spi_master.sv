`timescale 1ns / 1ps

module spi_master (
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  real period_ns;
  real setup_ns;
  real hold_ns;
  real lead_ns;
  real gap_ns;
  int  errors;

  initial begin
    period_ns = 66.667;
    setup_ns = 20.0;
    hold_ns = 10.0;
    lead_ns = 20.0;
    gap_ns = 33.333;
    errors = 0;
    spi_sck = 0;
    spi_cs_n = 1;
    spi_mosi = 0;
  end

  function automatic void fail(string message);
    $display("BENCH FAIL spi: %s at %0.1f ns", message, $realtime);
    errors++;
  endfunction

  // One frame. edges is the number of rising spi_sck edges before spi_cs_n rises, and
  // tail_ns the time from the last rising edge to spi_cs_n rising.
  task automatic frame(input logic [7:0] command, input logic [31:0] write_data, input int edges,
                       input real tail_ns, output logic [31:0] read_data);
    transfer(command[7] ? {command, 40'h0} : {command, write_data, 8'h0}, edges, tail_ns, command[7], read_data);
  endtask

  // bits are sent from bit 47 on, and read data is taken after the 16th edge when reading is set
  task automatic transfer(input logic [47:0] bits, input int edges, input real tail_ns, input bit reading,
                          output logic [31:0] read_data);
    read_data = 0;

    // MOSI is valid only from setup_ns before to hold_ns after its rising edge, and
    // carries the inverted bit otherwise, so a wrong sampling edge shows.
    spi_mosi = ~bits[47];
    spi_cs_n = 0;
    #(lead_ns - setup_ns);
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      spi_mosi = bits[48 - edge_number];
      #(setup_ns);
      spi_sck = 1;
      if (reading && edge_number > 16) read_data = {read_data[30:0], spi_miso};
      else if (spi_miso !== 1'b0) fail($sformatf("spi_miso is %b outside read data, edge %0d", spi_miso, edge_number));
      if (edge_number == edges) begin
        #(tail_ns);
        spi_cs_n = 1;
        if (tail_ns < period_ns / 2) #(period_ns / 2 - tail_ns);
        spi_sck = 0;
        if (tail_ns < hold_ns) #(hold_ns - tail_ns);
        spi_mosi = 0;
      end else begin
        #(hold_ns);
        spi_mosi = edge_number < 48 ? ~bits[47 - edge_number] : 1'b0;
        #(period_ns / 2 - hold_ns);
        spi_sck = 0;
        #(period_ns / 2 - setup_ns);
      end
    end
    if (spi_cs_n == 0) begin
      #(period_ns / 2);
      spi_sck = 0;
      spi_cs_n = 1;
    end
    #(gap_ns);
  endtask

  task automatic write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    frame({1'b0, address}, data, 40, period_ns / 2, unused);
  endtask

  task automatic read(input logic [6:0] address, output logic [31:0] data);
    frame({1'b1, address}, 0, 48, period_ns / 2, data);
  endtask

endmodule
