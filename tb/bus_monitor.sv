`timescale 1ns / 1ps

module bus_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       mem_clk,
  input logic [7:0] mem_ad,
  input logic [1:0] mem_cs_n,
  input logic       mem_we_n,
  input logic       mem_ale,
  input logic       mem_wait
);

  int errors;
  bit checking;
  int line_reads;
  int word_reads;
  int stores;
  int fill_cycles;
  int word_reads_at [logic [31:0]];
  longint cycle;

  // pin samples at the falling clk edge
  logic        previous_mem_clk;
  logic [1:0]  previous_cs_n;
  logic        previous_we_n;
  logic        previous_ale;
  logic [7:0]  previous_ad;
  bit          previous_chip_drives;
  int          reset_cycles;
  bit          reset_seen;
  int          mem_clk_low;
  longint      ale_rise_cycle;
  longint      cs_rise_cycle;

  // bus cycle state at the rising mem_clk edge
  bit          in_transaction;
  int          idle_cycles;
  int          bus_cycles;
  int          data_bytes;
  bit          waited;
  logic [1:0]  transaction_cs_n;
  logic        transaction_we_n;
  logic [31:0] address;

  initial begin
    errors = 0;
    checking = 1;
    line_reads = 0;
    word_reads = 0;
    stores = 0;
    fill_cycles = 0;
    cycle = 0;
    reset_cycles = 0;
    reset_seen = 0;
    in_transaction = 0;
    idle_cycles = 100;
    mem_clk_low = 0;
  end

  function automatic void fail(string message);
    if (!checking) return;
    $display("BENCH FAIL bus: %s at %0.1f ns", message, $realtime);
    errors++;
  endfunction

  function automatic int reads_of(logic [31:0] word);
    return word_reads_at.exists(word) ? word_reads_at[word] : 0;
  endfunction

  function automatic void clear_reads();
    word_reads_at.delete();
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  // outputs change only where mem_clk falls

  always @(negedge clk) begin
    bit chip_drives;
    chip_drives = mem_cs_n != 2'b11 && (mem_ale || !mem_we_n);
    if (!rst_n) begin
      reset_cycles = 0;
      reset_seen = 1;
      if (mem_cs_n != 2'b11 || mem_ale)
        fail($sformatf("mem_cs_n %b, mem_ale %b while rst_n is low", mem_cs_n, mem_ale));
    end else begin
      reset_cycles++;
    end

    if (reset_seen && reset_cycles > 4) begin
      bit fell;
      fell = previous_mem_clk && !mem_clk;
      if (!fell && ({mem_cs_n, mem_we_n, mem_ale} != {previous_cs_n, previous_we_n, previous_ale}))
        fail("bus control output changed away from a falling mem_clk edge");
      if (!fell && chip_drives && previous_chip_drives && mem_ad != previous_ad)
        fail("mem_ad changed away from a falling mem_clk edge");

      if (mem_ale && !previous_ale && previous_cs_n == 2'b11) ale_rise_cycle = cycle;
      if (mem_cs_n == 2'b11 && previous_cs_n != 2'b11) cs_rise_cycle = cycle;
    end

    // divide by 3, high for one clk cycle
    if (mem_clk) begin
      if (reset_seen && reset_cycles > 8) begin
        if (previous_mem_clk) fail("mem_clk high for more than one clk cycle");
        if (mem_clk_low != 2) fail($sformatf("mem_clk low for %0d clk cycles", mem_clk_low));
      end
      mem_clk_low = 0;
    end else begin
      mem_clk_low++;
    end

    previous_mem_clk = mem_clk;
    previous_cs_n = mem_cs_n;
    previous_we_n = mem_we_n;
    previous_ale = mem_ale;
    previous_ad = mem_ad;
    previous_chip_drives = chip_drives;
  end

  // framing and lengths

  function automatic void check_end();
    int expected;
    string kind;
    if (!transaction_we_n) begin
      kind = "store";
      stores++;
      if (data_bytes != 1 && data_bytes != 2 && data_bytes != 4)
        fail($sformatf("store of %0d bytes", data_bytes));
      if (address % data_bytes != 0)
        fail($sformatf("store of %0d bytes at %08h is misaligned", data_bytes, address));
      expected = 4 + data_bytes;
    end else if (transaction_cs_n == 2'b10) begin
      kind = "line read";
      line_reads++;
      if (data_bytes != 16) fail($sformatf("line read of %0d bytes", data_bytes));
      if (address[3:0] != 0) fail($sformatf("line read at %08h is not line aligned", address));
      expected = 21;
    end else begin
      kind = "word read";
      word_reads++;
      word_reads_at[address] = reads_of(address) + 1;
      if (data_bytes != 4) fail($sformatf("word read of %0d bytes", data_bytes));
      if (address[1:0] != 0) fail($sformatf("word read at %08h is not word aligned", address));
      expected = 9;
    end

    if (transaction_cs_n == 2'b10 && address >= 32'h8000_0000)
      fail($sformatf("%s at %08h on mem_cs_n[0]", kind, address));
    if (transaction_cs_n == 2'b01 && (address < 32'h8000_0000 || address >= 32'hFFFF_F000))
      fail($sformatf("%s at %08h on mem_cs_n[1]", kind, address));
    if (transaction_cs_n == 2'b10 && transaction_we_n == 1'b1 && address >= 32'h8000_0000)
      fail("cached read outside external memory");

    if (!waited && bus_cycles != expected)
      fail($sformatf("%s at %08h took %0d bus cycles, not %0d", kind, address, bus_cycles, expected));

    // fill time at the pins, from the edge that raised mem_ale to the one that raised the chip select
    if (!waited && kind == "line read") begin
      int measured;
      measured = int'(cs_rise_cycle - ale_rise_cycle);
      if (measured != 63) fail($sformatf("line read took %0d clk cycles at the pins", measured));
      if (fill_cycles == 0) fill_cycles = measured;
    end
  endfunction

  always @(posedge mem_clk or negedge rst_n) begin
    if (!rst_n || !reset_seen) begin
      in_transaction = 0;
      idle_cycles = 100;
    end else if (!in_transaction) begin
      if (mem_cs_n == 2'b00) fail("both chip selects low");
      if (mem_cs_n != 2'b11) begin
        if (!mem_ale) fail("chip select fell without mem_ale");
        if (idle_cycles < 1) fail("no idle bus cycle between transactions");
        in_transaction = 1;
        transaction_cs_n = mem_cs_n;
        transaction_we_n = mem_we_n;
        bus_cycles = 1;
        data_bytes = 0;
        waited = 0;
        address = {24'h0, mem_ad};
      end else begin
        idle_cycles++;
        if (mem_ale) fail("mem_ale high in an idle cycle");
      end
    end else if (mem_cs_n == 2'b11) begin
      check_end();
      in_transaction = 0;
      idle_cycles = 1;
      if (mem_ale) fail("mem_ale high in an idle cycle");
    end else begin
      bus_cycles++;
      if (mem_cs_n != transaction_cs_n) fail("chip select changed inside a transaction");
      if (mem_we_n != transaction_we_n) fail("mem_we_n changed inside a transaction");
      if (bus_cycles <= 4) begin
        if (!mem_ale) fail("mem_ale low in an address cycle");
        address = {address[23:0], mem_ad};
      end else begin
        if (mem_ale) fail("mem_ale high outside the address cycles");
        if (!transaction_we_n || bus_cycles > 5) begin
          if (mem_wait) waited = 1;
          else data_bytes++;
        end
      end
    end
  end

endmodule
