`timescale 1ns / 1ps

module memory_device (
  input  logic       rst_n,
  input  logic       mem_clk,
  inout  wire  [7:0] mem_ad,
  input  logic [1:0] mem_cs_n,
  input  logic       mem_we_n,
  input  logic       mem_ale,
  output logic       mem_wait
);

  localparam int WORDS = 65536;
  localparam int SCRATCH_WORDS = 1024;
  localparam logic [31:0] FIFO_ADDR = 32'h8000_0000;
  localparam logic [31:0] DONE_ADDR = 32'h8000_0100;
  localparam logic [31:0] FAIL_ADDR = 32'h8000_0104;
  localparam logic [31:0] SCRATCH_BASE = 32'h8000_1000;
  localparam logic [31:0] FRESH_BASE = 32'h9000_0000;
  localparam logic [31:0] FRESH_END = 32'hFFFF_F000;

  typedef enum logic [2:0] {IDLE, ADDRESS, TURNAROUND, READ, WRITE} phase_t;

  typedef struct {
    int          target;
    bit          write;
    logic [31:0] address;
    int          bytes;
    logic [31:0] data;
    int          held_cycles;
  } transaction_t;

  logic [31:0] memory [WORDS];
  logic [31:0] scratch [SCRATCH_WORDS];
  logic [31:0] fifo_next;
  int          fifo_reads;

  // every read from FRESH_BASE on returns address bits 15:0 and the read's number in the region
  int          fresh_reads;
  logic [31:0] fresh_addresses [$];
  logic [31:0] fresh_values [$];

  // mailboxes
  logic [2:0]  done_mask;
  logic [2:0]  allowed_done;
  int          done_count [3];

  // wait-state settings
  int wait_first;
  int wait_each;
  int long_wait;
  int long_every;
  bit hold_armed;
  int hold_kind;
  logic [31:0] hold_address;
  bit holding;

  // transaction record
  int           started;
  int           finished;
  transaction_t current;
  transaction_t last;
  transaction_t writes [$];
  logic [31:0]  reads [$];
  real          start_time;
  int           held_reads;
  int           held_writes;
  int           errors;
  bit           checking;

  phase_t      phase;
  int          address_count;
  int          index;
  int          wait_left;
  bit          wait_now;
  bit          held_now;
  logic [31:0] io_word;
  logic [7:0]  byte_now;
  bit          drive;
  logic [7:0]  ad_out;
  bit          ad_enable;

  assign mem_ad = ad_enable ? ad_out : 8'bz;

  initial begin
    phase = IDLE;
    ad_enable = 0;
    ad_out = 0;
    mem_wait = 0;
    wait_first = 0;
    wait_each = 0;
    long_wait = 0;
    long_every = 0;
    hold_armed = 0;
    hold_address = '1;
    holding = 0;
    started = 0;
    finished = 0;
    errors = 0;
    checking = 1;
    for (int i = 0; i < WORDS; i++) memory[i] = 0;
    clear_io();
  end

  function automatic void fail(string message);
    if (!checking) return;
    $display("BENCH FAIL memory device: %s at %0.1f ns", message, $realtime);
    errors++;
  endfunction

  function automatic void clear_io();
    for (int i = 0; i < SCRATCH_WORDS; i++) scratch[i] = 0;
    fifo_next = 1;
    fifo_reads = 0;
    fresh_reads = 0;
    fresh_addresses.delete();
    fresh_values.delete();
    done_mask = 0;
    allowed_done = 3'b111;
    for (int i = 0; i < 3; i++) done_count[i] = 0;
    writes.delete();
    reads.delete();
    held_reads = 0;
    held_writes = 0;
  endfunction

  function automatic void clear_memory();
    for (int i = 0; i < WORDS; i++) memory[i] = 0;
  endfunction

  // image loading

  function automatic bit load_image(string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return 0;
    end
    $fclose(file);
    $readmemh(path, memory);
    return 1;
  endfunction

  // overlay keeps every word beyond the end of the new image
  function automatic bit overlay_image(string path);
    int file;
    int count;
    string line;
    logic [31:0] word;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return 0;
    end
    count = 0;
    while ($fgets(line, file)) begin
      if (line.len() < 8 || line.substr(0, 1) == "//" || line[0] == "#") continue;
      if ($sscanf(line, "%h", word) == 1) begin
        memory[count] = word;
        count++;
      end
    end
    $fclose(file);
    if (count == 0) fail($sformatf("no words in %s", path));
    return count != 0;
  endfunction

  function automatic logic [31:0] read_word(logic [31:0] address);
    if (address < 32'h8000_0000) begin
      if (address[31:2] >= WORDS) return 32'hxxxx_xxxx;
      return memory[address[31:2]];
    end
    if (address >= SCRATCH_BASE && address < SCRATCH_BASE + 4 * SCRATCH_WORDS)
      return scratch[(address - SCRATCH_BASE) >> 2];
    return 32'hxxxx_xxxx;
  endfunction

  // wait control for the bench

  function automatic void arm_hold(int kind);
    hold_kind = kind;
    hold_armed = 1;
  endfunction

  function automatic void release_hold();
    held_now = 0;
    holding = 0;
  endfunction

  // kind: 0 any, 1 line read, 2 word read, 3 store
  function automatic bit kind_matches(int kind);
    case (kind)
      1: return !current.write && current.target == 0;
      2: return !current.write && current.target == 1;
      3: return current.write;
      default: return 1;
    endcase
  endfunction

  function automatic int first_wait();
    if (hold_armed && kind_matches(hold_kind) && (hold_address == '1 || hold_address == current.address)) begin
      hold_armed = 0;
      held_now = 1;
      return 0;
    end
    if (long_every > 0 && started % long_every == 0) return long_wait;
    return wait_first;
  endfunction

  function automatic logic [7:0] read_byte();
    if (current.target == 0) begin
      logic [31:0] address;
      address = current.address + index;
      if (address[31:2] >= WORDS) return 8'hxx;
      return memory[address[31:2]][8 * address[1:0] +: 8];
    end
    if (index > 3) return 8'hxx;
    return io_word[8 * index +: 8];
  endfunction

  // the wait presented for the next sampling edge, counting held cycles
  function automatic bit next_wait();
    if (held_now) begin
      holding = 1;
      current.held_cycles++;
      return 1;
    end
    if (wait_left > 0) begin
      wait_left--;
      current.held_cycles++;
      return 1;
    end
    return 0;
  endfunction

  function automatic void write_byte(logic [7:0] value);
    logic [31:0] address;
    address = current.address + index;
    current.data[8 * index +: 8] = value;
    if (current.target == 0) begin
      if (address[31:2] >= WORDS) fail($sformatf("store beyond the memory model at %08h", address));
      else memory[address[31:2]][8 * address[1:0] +: 8] = value;
    end else if (address >= SCRATCH_BASE && address < SCRATCH_BASE + 4 * SCRATCH_WORDS) begin
      scratch[(address - SCRATCH_BASE) >> 2][8 * address[1:0] +: 8] = value;
    end
  endfunction

  function automatic logic [31:0] io_read(logic [31:0] address);
    if (address == FIFO_ADDR) begin
      fifo_reads++;
      fifo_next++;
      return fifo_next - 1;
    end
    if (address >= SCRATCH_BASE && address < SCRATCH_BASE + 4 * SCRATCH_WORDS)
      return scratch[(address - SCRATCH_BASE) >> 2];
    if (address >= FRESH_BASE && address < FRESH_END) begin
      fresh_reads++;
      fresh_addresses.push_back(address);
      fresh_values.push_back({address[15:0], 16'(fresh_reads)});
      return {address[15:0], 16'(fresh_reads)};
    end
    return 0;
  endfunction

  // the value of the first read of address, X if it was never read
  function automatic logic [31:0] first_fresh(logic [31:0] address);
    foreach (fresh_addresses[i])
      if (fresh_addresses[i] == address) return fresh_values[i];
    return 32'hxxxx_xxxx;
  endfunction

  function automatic void end_transaction();
    finished++;
    last = current;
    if (current.held_cycles >= 100) begin
      if (current.write) held_writes++;
      else held_reads++;
    end
    if (!current.write) begin
      reads.push_back(current.address);
      return;
    end
    writes.push_back(current);
    $display("bus write cs%0d %08h %0d byte%s %08h at %0.1f ns", current.target, current.address,
               current.bytes, current.bytes == 1 ? "" : "s", current.data, $realtime);
    if (current.target != 1) return;
    if (current.address == DONE_ADDR) begin
      if (current.bytes != 4 || current.data[31:16] != 16'h600D || current.data[15:0] > 2)
        fail($sformatf("bad DONE store %08h", current.data));
      else begin
        if (!allowed_done[current.data[1:0]])
          fail($sformatf("DR-04: DONE from hart %0d, which has no stream in this mode", current.data[1:0]));
        done_mask[current.data[1:0]] = 1;
        done_count[current.data[1:0]]++;
      end
    end
    if (current.address == FAIL_ADDR) fail($sformatf("program reported failure code %08h", current.data));
  endfunction

  // mem_clk may stop in reset, so a reset also ends a transaction without a rising edge
  always @(negedge rst_n) begin
    phase = IDLE;
    held_now = 0;
    holding = 0;
  end

  // bus cycle, decided at the rising mem_clk edge

  always @(posedge mem_clk) begin
    bit sampled_wait;
    sampled_wait = wait_now;
    drive = 0;
    wait_now = 0;

    // the chip holds its selects high in reset, which the bus monitor checks
    if (!rst_n) begin
      phase = IDLE;
      held_now = 0;
      holding = 0;
    end else if (mem_cs_n == 2'b11) begin
      if (phase != IDLE) end_transaction();
      phase = IDLE;
      held_now = 0;
      holding = 0;
    end else begin
      case (phase)
        IDLE: begin
          current.target = mem_cs_n[0] ? 1 : 0;
          current.write = !mem_we_n;
          current.address = {24'h0, mem_ad};
          current.bytes = 0;
          current.data = 0;
          current.held_cycles = 0;
          address_count = 1;
          index = 0;
          held_now = 0;
          phase = ADDRESS;
          start_time = $realtime - 16.667;
          started++;
        end
        ADDRESS: begin
          current.address = {current.address[23:0], mem_ad};
          address_count++;
          if (address_count == 4) begin
            if (current.write) begin
              phase = WRITE;
              wait_left = first_wait();
              wait_now = next_wait();
            end else begin
              phase = TURNAROUND;
            end
          end
        end
        TURNAROUND: begin
          if (current.target == 1) io_word = io_read(current.address);
          phase = READ;
          wait_left = first_wait();
          wait_now = next_wait();
          byte_now = read_byte();
          drive = 1;
        end
        READ: begin
          if (mem_ad !== byte_now && !sampled_wait)
            fail($sformatf("mem_ad reads %h where the device drives %h", mem_ad, byte_now));
          if (!sampled_wait) begin
            index++;
            current.bytes++;
            wait_left = wait_each;
          end
          wait_now = next_wait();
          byte_now = read_byte();
          drive = 1;
        end
        WRITE: begin
          if (!sampled_wait) begin
            write_byte(mem_ad);
            index++;
            current.bytes++;
            wait_left = wait_each;
          end
          wait_now = next_wait();
        end
        default: phase = IDLE;
      endcase
    end

    // Each read byte and each wait is valid only from 16 ns after this edge until 2 ns
    // after the next one, and inverted outside that window, so a chip that samples in
    // another phase than the next rising edge (DR-19) reads wrong data.
    #2;
    ad_enable = drive;
    ad_out = ~byte_now;
    mem_wait = phase == IDLE ? 0 : !wait_now;
    #14;
    ad_out = byte_now;
    mem_wait = wait_now;
  end

endmodule
