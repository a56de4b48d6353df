module cpu
  import kunming_pkg::*;
#(
  parameter int HART_ID = 0,
  parameter int SQ_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // mode control
  input  logic                  lockstep,
  input  logic [1:0]            hart_id_read,
  input  logic                  hold_fetch,
  input  logic                  flush,
  input  logic                  sq_clear,
  input  logic                  sweep_start,
  input  logic                  sweep_trusted,
  input  logic                  load_state,
  input  logic                  restart,
  input  logic [31:0]           restart_pc,
  input  logic [STATE_W-1:0]    resync_state,
  input  logic [63:0]           cycle_count,
  output logic                  idle,
  output logic                  halted,
  output logic                  sq_error,

  // group hit
  output logic                  ihit,
  output logic                  dhit,
  input  logic                  group_ihit,
  input  logic                  group_dhit,

  // retire and verdict
  output logic [BUNDLE_W-1:0]   retire_bundle,
  input  logic                  verdict_valid,
  input  logic                  verdict_ok,
  input  logic                  verdict_store,

  // read port
  output logic                  rd_req,
  output logic [1:0]            rd_kind,
  output logic [31:0]           rd_addr,
  input  logic                  rd_taken,
  input  logic                  fill_valid,
  input  logic [1:0]            fill_index,
  input  logic [31:0]           fill_data,
  input  logic                  fill_last,

  // store port
  output logic                  sq_head_valid,
  output logic [SQ_ENTRY_W-1:0] sq_head,
  input  logic                  sq_pop,

  // error injection
  input  logic                  inject_retire,
  input  logic                  inject_sq,
  input  logic                  inject_sq_pointer,
  input  logic [6:0]            inject_bit
);

  // fetch
  logic        f_valid;
  logic [31:2] f_pc;
  logic        f_valid_next;
  logic [31:2] f_pc_next;
  logic        fetch_enable;

  // decode
  logic        d_valid;
  logic        d_valid_next;
  logic [31:2] d_pc;
  logic [31:0] d_instruction;
  logic        d_illegal;
  logic [3:0]  d_rs1;
  logic [3:0]  d_rs2;
  logic [3:0]  d_rd;
  logic        d_uses_rs1;
  logic        d_uses_rs2;
  logic [31:0] d_immediate;
  logic [3:0]  d_alu_op;
  logic        d_operand_a_zero;
  logic [1:0]  d_operand_b_select;
  logic        d_load;
  logic        d_store;
  logic        d_branch;
  logic        d_jal;
  logic        d_jalr;
  logic        d_fence;
  logic        d_fence_i;
  logic [1:0]  d_csr_select;
  logic        d_memory;
  logic [31:0] d_rs1_file;
  logic [31:0] d_rs2_file;
  logic [31:0] d_base;
  logic        d_forward_a;
  logic        d_forward_b;
  logic        d_forward_b_late;
  logic [31:0] d_rs2_value;
  logic [10:0] d_index;
  logic [31:0] d_target;
  logic [31:2] d_link;
  logic [31:0] d_csr_value;
  logic [31:0] d_operand_a_early;
  logic [31:0] d_operand_b_early;
  logic [31:0] d_operand_a;
  logic [31:0] d_operand_b;
  logic        d_hazard;
  logic        d_hold;

  // execute
  logic        e_valid;
  logic        e_valid_next;
  logic        e_hold;
  logic [31:2] e_pc;
  logic [31:2] e_link;
  logic [31:1] e_target;
  logic [31:0] e_operand_a;
  logic [31:0] e_operand_b;
  logic [31:0] e_immediate;
  logic [31:0] e_address;
  logic [3:0]  e_alu_op;
  logic [3:0]  e_rd;
  logic [2:0]  e_funct3;
  logic        e_load;
  logic        e_store;
  logic        e_branch;
  logic        e_jal;
  logic        e_jalr;
  logic        e_fence_i;
  logic        e_illegal;
  logic [31:0] alu_result;
  logic        alu_equal;
  logic        alu_less;
  logic        alu_less_unsigned;
  logic        e_condition;
  logic        e_taken;
  logic [31:1] e_target_address;
  logic        e_redirect;
  logic [31:0] e_result;
  logic        e_misaligned;
  logic        e_fault;
  logic [3:0]  e_strobes;
  logic [31:0] e_store_data;
  logic [31:2] e_next_pc;

  // write back
  logic        w_valid;
  logic        w_valid_next;
  logic [31:2] w_pc;
  logic [31:2] w_next_pc;
  logic [31:0] w_result;
  logic [31:0] w_address;
  logic [31:0] w_store_data;
  logic [3:0]  w_strobes;
  logic [3:0]  w_rd;
  logic [2:0]  w_funct3;
  logic        w_load;
  logic        w_store;
  logic        w_fence_i;
  logic        w_fault;
  logic        w_cached;
  logic        w_cached_load;
  logic        w_uncached_load;
  logic [31:0] w_load_word;
  logic [7:0]  w_load_byte;
  logic [15:0] w_load_half;
  logic [31:0] w_load_value;
  logic [31:0] w_result_raw;
  logic [31:0] w_value;
  logic        w_stall;
  logic        w_ready;
  logic        w_ready_load;
  logic        w_ready_other;
  logic        w_complete;
  logic        w_store_push;
  logic        w_store_push_cached;
  logic        w_write_load;
  logic        w_write_other;
  logic        w_write_enable;
  logic [B_VALID-1:0] retire_payload;

  // pipeline kills and misses
  logic        kill_all;
  logic        kill_front;
  logic        cancel;
  logic        data_miss;
  logic        data_miss_next;
  logic [31:2] data_miss_pc;
  logic [31:4] data_miss_line;
  logic        fetch_miss;
  logic        fetch_miss_next;
  logic [31:2] fetch_miss_pc;
  logic        fence_i_retired;
  logic        fence_i_retired_next;
  logic        halted_next;
  logic        queue_stop;

  // read port
  logic        line_wait;
  logic        line_wait_next;
  logic [1:0]  line_kind;
  logic [31:4] line_address;
  logic        line_ready;
  logic        uncached_ready;
  logic        read_issue;
  logic        read_taken;
  logic        read_busy;
  logic        read_busy_next;
  logic        read_discard;
  logic        rd_req_next;
  logic        line_in_flight;
  logic        fill_accept;
  logic        fill_done;
  logic        fill_use;
  logic        icache_fill;
  logic        dcache_fill;
  logic        uncached_fill;
  logic        uncached_done;
  logic [31:0] uncached_word;

  // caches and sweep
  logic [31:0] dcache_word;
  logic        dcache_line_match;
  logic        icache_line_match;
  logic        sweep_busy;
  logic [5:0]  sweep_address;
  logic        sweep_trusted_only;
  logic        sweep_icache;
  logic        sweep_dcache;
  logic        sweep_begin;

  // store write, the cycle after W
  logic        store_write;
  logic        store_data_write;
  logic        store_tag_write;
  logic        store_tag_valid;
  logic        store_tag_trusted;
  logic [31:2] store_address;
  logic [31:0] store_data;
  logic [3:0]  store_strobes;

  // store queue, retire and injection
  logic        sq_full;
  logic        sq_empty;
  logic        store_voted;
  logic        inject_retire_q;
  logic        inject_sq_q;
  logic        inject_sq_pointer_q;
  logic [6:0]  inject_bit_q;
  logic        inject_pending;
  logic [31:0] inject_flip;
  logic [31:0] inject_mask;
  logic        quiet;
  logic        idle_next;
  logic        in_reset;
  logic        unused_bits;

  // the core never looks at its own number, so lockstep members keep the same timing
  assign unused_bits = ^{resync_state[1:0], restart_pc[1:0], d_target[0], d_index[1:0], icache_line_match, 1'(HART_ID)};

  // kills
  assign cancel = flush || load_state || restart || halted || queue_stop;
  assign kill_all = cancel || data_miss || fence_i_retired;
  assign kill_front = kill_all || fetch_miss || e_redirect;

  // next pc
  assign fetch_enable = !hold_fetch && !halted && !sweep_busy && !line_wait && !line_in_flight;

  always_comb begin
    if (load_state) begin
      f_pc_next = resync_state[31:2];
      f_valid_next = 1'b0;
    end else if (restart) begin
      f_pc_next = restart_pc[31:2];
      f_valid_next = 1'b0;
    end else if (data_miss) begin
      f_pc_next = data_miss_pc;
      f_valid_next = 1'b0;
    end else if (fence_i_retired) begin
      f_pc_next = retire_bundle[B_PC_HI:B_PC_LO];
      f_valid_next = 1'b0;
    end else if (flush || halted) begin
      f_pc_next = f_pc;
      f_valid_next = 1'b0;
    end else if (e_redirect) begin
      f_pc_next = e_target_address[31:2];
      f_valid_next = fetch_enable;
    end else if (fetch_miss) begin
      f_pc_next = fetch_miss_pc;
      f_valid_next = 1'b0;
    end else if (f_valid && d_hold) begin
      f_pc_next = f_pc;
      f_valid_next = 1'b1;
    end else if (f_valid) begin
      f_pc_next = f_pc + 30'd1;
      f_valid_next = fetch_enable;
    end else begin
      f_pc_next = f_pc;
      f_valid_next = fetch_enable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      f_pc <= 30'd0;
    end else begin
      f_valid <= f_valid_next;
      f_pc <= f_pc_next;
    end
  end

  // instruction cache, read by F and compared in D
  cpu_cache u_icache (
    .clk(clk),
    .scan_en(scan_en),
    .lockstep(lockstep),
    .read_enable(f_valid_next),
    .read_address(f_pc_next[10:2]),
    .capture_enable(!d_hold),
    .compare_address(d_pc),
    .read_word(d_instruction),
    .hit(ihit),
    .line_match(icache_line_match),
    .store_data_write(1'b0),
    .store_tag_write(1'b0),
    .store_tag_valid(1'b0),
    .store_tag_trusted(1'b0),
    .store_address(30'd0),
    .store_data(32'd0),
    .store_strobes(4'd0),
    .fill_select(line_in_flight && rd_kind == READ_ILINE),
    .fill_write(icache_fill),
    .fill_last(fill_last),
    .fill_line(rd_addr[31:4]),
    .fill_index(fill_index),
    .fill_data(fill_data),
    .sweep_write(sweep_icache),
    .sweep_address(sweep_address),
    .sweep_trusted(sweep_trusted_only)
  );

  cpu_gated_register #(
    .WIDTH(30)
  ) u_d_pc (
    .clk(clk),
    .scan_en(scan_en),
    .enable(!d_hold),
    .d(f_pc),
    .q(d_pc)
  );

  // decode
  cpu_decoder u_decoder (
    .instruction(d_instruction),
    .illegal(d_illegal),
    .rs1(d_rs1),
    .rs2(d_rs2),
    .rd(d_rd),
    .uses_rs1(d_uses_rs1),
    .uses_rs2(d_uses_rs2),
    .immediate(d_immediate),
    .alu_op(d_alu_op),
    .operand_a_zero(d_operand_a_zero),
    .operand_b_select(d_operand_b_select),
    .is_load(d_load),
    .is_store(d_store),
    .is_branch(d_branch),
    .is_jal(d_jal),
    .is_jalr(d_jalr),
    .is_fence(d_fence),
    .is_fence_i(d_fence_i),
    .csr_select(d_csr_select)
  );

  assign d_memory = d_load || d_store;

  // register read and forwarding
  cpu_regfile u_regfile (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_enable(w_write_enable),
    .write_index(w_rd),
    .write_data(w_value),
    .load_state(load_state),
    .resync_registers(resync_state[STATE_W-1:32]),
    .read_index_a(d_rs1),
    .read_data_a(d_rs1_file),
    .read_index_b(d_rs2),
    .read_data_b(d_rs2_file)
  );

  // the address add takes its base only from W or the register file, because a base from E waits a cycle
  assign d_base = w_valid && w_rd != 4'd0 && w_rd == d_rs1 ? w_value : d_rs1_file;
  assign d_rs2_value = d_forward_b_late ? w_value : d_rs2_file;

  assign d_forward_a = e_valid && e_rd != 4'd0 && e_rd == d_rs1 && !d_operand_a_zero;
  assign d_forward_b = e_valid && e_rd != 4'd0 && e_rd == d_rs2 && d_operand_b_select == 2'd0;
  assign d_forward_b_late = w_valid && w_rd != 4'd0 && w_rd == d_rs2;

  // addresses
  // only the cache index is added here, for the macro address pins, and the full address waits for E
  assign d_index = d_base[10:0] + d_immediate[10:0];
  assign d_target = {d_pc, 2'b00} + d_immediate;
  assign d_link = d_pc + 30'd1;

  // operands
  always_comb begin
    case (d_csr_select)
      2'd0: d_csr_value = {30'd0, hart_id_read};
      2'd1: d_csr_value = cycle_count[31:0];
      2'd2: d_csr_value = cycle_count[63:32];
      default: d_csr_value = 32'd0;
    endcase
  end

  always_comb begin
    case (d_operand_b_select)
      2'd0: d_operand_b_early = d_rs2_value;
      2'd1: d_operand_b_early = d_immediate;
      2'd2: d_operand_b_early = d_target;
      default: d_operand_b_early = d_csr_value;
    endcase
  end

  // the result from E joins after the operand choice, so the ALU reaches the E register through one mux
  assign d_operand_a_early = d_operand_a_zero ? 32'd0 : d_base;
  assign d_operand_a = d_forward_a ? e_result : d_operand_a_early;
  assign d_operand_b = d_forward_b ? e_result : d_operand_b_early;

  // interlocks
  always_comb begin
    d_hazard = 1'b0;
    if (d_memory && e_valid && e_rd != 4'd0 && e_rd == d_rs1) begin
      d_hazard = 1'b1;
    end
    if (e_valid && e_load && e_rd != 4'd0 && ((d_uses_rs1 && e_rd == d_rs1) || (d_uses_rs2 && e_rd == d_rs2))) begin
      d_hazard = 1'b1;
    end
    if (d_memory && ((e_valid && e_store) || (w_valid && w_store) || store_write)) begin
      d_hazard = 1'b1;
    end
    if (d_fence && (!sq_empty || (e_valid && e_store) || (w_valid && w_store))) begin
      d_hazard = 1'b1;
    end
  end

  // a stall in W holds D as well, so an operand from a waiting load is never forwarded early
  assign d_hold = d_valid && (d_hazard || w_stall);
  assign d_valid_next = !kill_front && (d_hold || f_valid);

  // execute registers
  assign e_hold = e_valid && w_stall;
  assign e_valid_next = (!kill_all && e_hold) || (!kill_all && d_valid && !d_hold && !kill_front && group_ihit);

  cpu_gated_register #(
    .WIDTH(205)
  ) u_e_payload (
    .clk(clk),
    .scan_en(scan_en),
    .enable(!e_hold),
    .d({d_pc, d_link, d_target[31:1], d_operand_a, d_operand_b, d_immediate, d_alu_op, d_rd, d_instruction[14:12],
        d_load, d_store, d_branch, d_jal, d_jalr, d_fence_i, d_illegal}),
    .q({e_pc, e_link, e_target, e_operand_a, e_operand_b, e_immediate, e_alu_op, e_rd, e_funct3,
        e_load, e_store, e_branch, e_jal, e_jalr, e_fence_i, e_illegal})
  );

  // execute
  cpu_alu u_alu (
    .operand_a(e_operand_a),
    .operand_b(e_operand_b),
    .operation(e_alu_op),
    .result(alu_result),
    .equal(alu_equal),
    .less(alu_less),
    .less_unsigned(alu_less_unsigned)
  );

  always_comb begin
    case (e_funct3)
      3'b000: e_condition = alu_equal;
      3'b001: e_condition = !alu_equal;
      3'b100: e_condition = alu_less;
      3'b101: e_condition = !alu_less;
      3'b110: e_condition = alu_less_unsigned;
      default: e_condition = !alu_less_unsigned;
    endcase
  end

  assign e_taken = e_jal || e_jalr || (e_branch && e_condition);
  assign e_target_address = e_jalr ? alu_result[31:1] : e_target;
  assign e_redirect = e_valid && e_taken && !w_stall;
  assign e_result = e_jal || e_jalr ? {e_link, 2'b00} : alu_result;
  assign e_next_pc = e_taken ? e_target_address[31:2] : e_link;

  // a load or store never takes its base from E, so operand a holds the base here
  assign e_address = e_operand_a + e_immediate;

  // faults, which stop the core when they reach W
  assign e_misaligned = (e_load || e_store) && ((e_funct3[1:0] == 2'b01 && e_address[0]) || (e_funct3[1:0] == 2'b10 && e_address[1:0] != 2'b00));
  assign e_fault = e_illegal || e_misaligned || (e_taken && e_target_address[1]);

  // store lanes
  always_comb begin
    case (e_funct3[1:0])
      2'b00: begin
        e_strobes = 4'b0001 << e_address[1:0];
        e_store_data = {4{e_operand_b[7:0]}};
      end
      2'b01: begin
        e_strobes = e_address[1] ? 4'b1100 : 4'b0011;
        e_store_data = {2{e_operand_b[15:0]}};
      end
      default: begin
        e_strobes = 4'b1111;
        e_store_data = e_operand_b;
      end
    endcase
    if (!e_store) begin
      e_strobes = 4'b0000;
    end
    e_store_data = e_store_data & {{8{e_strobes[3]}}, {8{e_strobes[2]}}, {8{e_strobes[1]}}, {8{e_strobes[0]}}};
  end

  // write-back registers
  assign w_valid_next = !kill_all && (w_stall || e_valid);

  cpu_gated_register #(
    .WIDTH(171)
  ) u_w_payload (
    .clk(clk),
    .scan_en(scan_en),
    .enable(!w_stall),
    .d({e_pc, e_next_pc, e_result, e_address, e_store_data, e_strobes, e_rd, e_funct3, e_load, e_store, e_fence_i, e_fault}),
    .q({w_pc, w_next_pc, w_result, w_address, w_store_data, w_strobes, w_rd, w_funct3, w_load, w_store, w_fence_i, w_fault})
  );

  // data cache, read from the address add in D and compared in W
  assign w_cached = !w_address[31];
  assign w_cached_load = w_load && w_cached;
  assign w_uncached_load = w_load && !w_cached;

  cpu_cache u_dcache (
    .clk(clk),
    .scan_en(scan_en),
    .lockstep(lockstep),
    .read_enable(d_valid && d_memory && !d_hold),
    .read_address(d_index[10:2]),
    .capture_enable(!e_hold),
    .compare_address(w_address[31:2]),
    .read_word(dcache_word),
    .hit(dhit),
    .line_match(dcache_line_match),
    .store_data_write(store_data_write),
    .store_tag_write(store_tag_write),
    .store_tag_valid(store_tag_valid),
    .store_tag_trusted(store_tag_trusted),
    .store_address(store_address),
    .store_data(store_data),
    .store_strobes(store_strobes),
    .fill_select(line_in_flight && rd_kind == READ_DLINE),
    .fill_write(dcache_fill),
    .fill_last(fill_last),
    .fill_line(rd_addr[31:4]),
    .fill_index(fill_index),
    .fill_data(fill_data),
    .sweep_write(sweep_dcache),
    .sweep_address(sweep_address),
    .sweep_trusted(sweep_trusted_only)
  );

  // load alignment
  assign w_load_word = w_cached ? dcache_word : uncached_word;
  assign w_load_byte = w_load_word[8 * w_address[1:0] +: 8];
  assign w_load_half = w_address[1] ? w_load_word[31:16] : w_load_word[15:0];

  always_comb begin
    case (w_funct3)
      3'b000: w_load_value = {{24{w_load_byte[7]}}, w_load_byte};
      3'b001: w_load_value = {{16{w_load_half[15]}}, w_load_half};
      3'b100: w_load_value = {24'd0, w_load_byte};
      3'b101: w_load_value = {16'd0, w_load_half};
      default: w_load_value = w_load_word;
    endcase
  end

  // retire-value injection
  assign inject_mask = inject_flip & {32{inject_pending && lockstep}};
  assign w_result_raw = w_load ? w_load_value : w_result;
  assign w_value = w_result_raw ^ inject_mask;

  // completion
  assign w_stall = w_valid && !w_fault && ((w_uncached_load && !uncached_done) || (w_store && sq_full));
  assign w_ready = w_valid && !kill_all && !w_fault && !w_stall;
  assign w_ready_load = w_ready && w_cached_load;
  assign w_ready_other = w_ready && !w_cached_load;
  assign w_store_push = w_valid && !kill_all && !w_fault && w_store && !sq_full;
  assign w_store_push_cached = w_store_push && w_cached;

  // group hits end here, one or two gates before a register
  assign w_complete = w_ready_other || (w_ready_load && group_dhit);
  assign w_write_load = w_ready_load && w_rd != 4'd0;
  assign w_write_other = w_ready_other && w_rd != 4'd0;
  assign w_write_enable = w_write_other || (w_write_load && group_dhit);
  assign data_miss_next = w_ready_load && !group_dhit;
  assign fetch_miss_next = d_valid && !kill_front && !group_ihit;

  assign fence_i_retired_next = w_ready && w_fence_i;
  // A core that runs alone stops at a pointer parity error, since no other member holds its stores.
  // The untrusted queue is emptied and the tags swept, because its stores may already sit in the
  // D-cache. A lockstep member's error is left to u_mode.
  assign queue_stop = sq_error && !lockstep && !load_state && !restart;
  assign halted_next = !load_state && !restart && (halted || (w_valid && !kill_all && w_fault) || queue_stop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      e_valid <= 1'b0;
      w_valid <= 1'b0;
      data_miss <= 1'b0;
      fetch_miss <= 1'b0;
      fence_i_retired <= 1'b0;
      halted <= 1'b0;
    end else begin
      d_valid <= d_valid_next;
      e_valid <= e_valid_next;
      w_valid <= w_valid_next;
      data_miss <= data_miss_next;
      fetch_miss <= fetch_miss_next;
      fence_i_retired <= fence_i_retired_next;
      halted <= halted_next;
    end
  end

  // restart points of a miss, taken every cycle and used only in the cycle after it
  always_ff @(posedge clk) begin
    data_miss_pc <= w_pc;
    data_miss_line <= w_address[31:4];
    fetch_miss_pc <= d_pc;
  end

  // retire register and verdicts
  assign retire_payload[B_UNCACHED] = w_load && w_address[31] && w_address[31:12] != 20'hFFFFF;
  assign retire_payload[B_PC_HI:B_PC_LO] = w_next_pc;
  assign retire_payload[B_RD_HI:B_RD_LO] = w_rd;
  assign retire_payload[B_VALUE_HI:B_VALUE_LO] = (w_store ? w_address : w_rd != 4'd0 ? w_result_raw : 32'd0) ^ inject_mask;
  assign retire_payload[B_DATA_HI:B_DATA_LO] = w_store_data;
  assign retire_payload[B_STRB_HI:B_STRB_LO] = w_strobes;

  cpu_retire u_retire (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .complete(w_complete),
    .payload_enable(w_valid),
    .payload(retire_payload),
    .flush(flush),
    .bundle(retire_bundle),
    .verdict_valid(verdict_valid),
    .verdict_ok(verdict_ok),
    .verdict_store(verdict_store),
    .store_voted(store_voted)
  );

  // injection inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_retire_q <= 1'b0;
      inject_sq_q <= 1'b0;
      inject_sq_pointer_q <= 1'b0;
      inject_bit_q <= 7'd0;
    end else begin
      inject_retire_q <= inject_retire;
      inject_sq_q <= inject_sq;
      inject_sq_pointer_q <= inject_sq_pointer;
      inject_bit_q <= inject_bit;
    end
  end

  // the flip is decoded when it is taken, so the mask in W is a single gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_pending <= 1'b0;
      inject_flip <= 32'd0;
    end else begin
      inject_pending <= lockstep && (inject_retire_q || (inject_pending && !w_complete));
      if (inject_retire_q) begin
        inject_flip <= 32'd1 << inject_bit_q[4:0];
      end
    end
  end

  // store write request, taken in W and written into the macros in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write <= 1'b0;
      store_data_write <= 1'b0;
      store_tag_write <= 1'b0;
    end else begin
      store_write <= w_store_push;
      store_data_write <= w_store_push_cached && group_dhit;
      store_tag_write <= w_store_push_cached && (group_dhit || dcache_line_match);
    end
  end

  always_ff @(posedge clk) begin
    store_tag_valid <= group_dhit;
    store_tag_trusted <= group_dhit && lockstep;
  end

  cpu_gated_register #(
    .WIDTH(66)
  ) u_store_write (
    .clk(clk),
    .scan_en(scan_en),
    .enable(w_store_push),
    .d({w_address[31:2], w_store_data, w_strobes}),
    .q({store_address, store_data, store_strobes})
  );

  // store queue
  cpu_store_queue #(
    .DEPTH(SQ_DEPTH)
  ) u_store_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(w_store_push),
    .push_address({w_address[31:2], 2'b00} ^ inject_mask),
    .push_data(w_store_data),
    .push_strobes(w_strobes),
    .full(sq_full),
    .empty(sq_empty),
    .vote(store_voted),
    .flush(flush),
    .clear((flush && sq_clear) || queue_stop),
    .head_valid(sq_head_valid),
    .head_entry(sq_head),
    .pop(sq_pop),
    .inject_entry(inject_sq_q),
    .inject_pointer(inject_sq_pointer_q),
    .inject_bit(inject_bit_q),
    .error(sq_error)
  );

  // line requests
  assign line_ready = line_wait && (line_kind == READ_DLINE || (!e_valid && !w_valid));
  assign uncached_ready = w_valid && w_uncached_load && !w_fault && !uncached_done && !kill_all;
  assign read_issue = !rd_req && !read_busy && sq_empty && !cancel && (line_ready || uncached_ready);
  assign line_in_flight = (rd_req || read_busy) && rd_kind != READ_WORD;

  always_comb begin
    line_wait_next = line_wait;
    if (cancel) begin
      line_wait_next = 1'b0;
    end else if (data_miss) begin
      line_wait_next = 1'b1;
    end else if (fence_i_retired) begin
      line_wait_next = 1'b0;
    end else if (fetch_miss && !e_redirect) begin
      line_wait_next = 1'b1;
    end else if (e_redirect) begin
      line_wait_next = 1'b0;
    end else if (fill_use && fill_last && rd_kind != READ_WORD) begin
      line_wait_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_wait <= 1'b0;
      line_kind <= READ_ILINE;
      line_address <= 28'd0;
    end else begin
      line_wait <= line_wait_next;
      if (!cancel && data_miss) begin
        line_kind <= READ_DLINE;
        line_address <= data_miss_line;
      end else if (!cancel && !fence_i_retired && fetch_miss && !e_redirect) begin
        line_kind <= READ_ILINE;
        line_address <= fetch_miss_pc[31:4];
      end
    end
  end

  // read port
  assign read_taken = rd_req && rd_taken;
  assign fill_accept = fill_valid && (read_busy || read_taken);
  assign fill_done = fill_accept && fill_last;
  assign fill_use = fill_accept && !read_discard && !flush;
  assign icache_fill = fill_use && rd_kind == READ_ILINE;
  assign dcache_fill = fill_use && rd_kind == READ_DLINE;
  assign uncached_fill = fill_use && rd_kind == READ_WORD;

  assign rd_req_next = !flush && (read_issue || (rd_req && !rd_taken));
  assign read_busy_next = (read_busy || read_taken) && !fill_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
      rd_kind <= READ_ILINE;
      rd_addr <= 32'd0;
      read_busy <= 1'b0;
      read_discard <= 1'b0;
    end else begin
      rd_req <= rd_req_next;
      read_busy <= read_busy_next;
      read_discard <= (read_discard || (flush && (read_busy || read_taken))) && !fill_done;
      if (read_issue && line_ready) begin
        rd_kind <= line_kind;
        rd_addr <= {line_address, 4'd0};
      end else if (read_issue) begin
        rd_kind <= READ_WORD;
        rd_addr <= {w_address[31:2], 2'b00};
      end
    end
  end

  // uncached load data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uncached_done <= 1'b0;
    end else if (kill_all || w_ready_other) begin
      uncached_done <= 1'b0;
    end else if (uncached_fill && fill_last) begin
      uncached_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (uncached_fill) begin
      uncached_word <= fill_data;
    end
  end

  // tag sweeps
  assign sweep_begin = sweep_start || queue_stop;

  cpu_sweep u_sweep (
    .clk(clk),
    .rst_n(rst_n),
    .start(sweep_begin),
    .start_trusted(sweep_trusted && !queue_stop),
    .start_icache(fence_i_retired),
    .busy(sweep_busy),
    .address(sweep_address),
    .trusted_only(sweep_trusted_only),
    .icache_write(sweep_icache),
    .dcache_write(sweep_dcache)
  );

  // idle rises a cycle after the last work ends, but falls with the first fetch or sweep
  assign quiet = !f_valid && !d_valid && !e_valid && !w_valid && !retire_bundle[B_VALID] && !store_write
                 && !rd_req && !read_busy && !line_wait && !data_miss && !fetch_miss && !fence_i_retired
                 && sq_empty && !sweep_busy;
  assign idle_next = quiet && !sweep_begin && (hold_fetch || halted);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= idle_next;
    end
  end

  // one-cycle join, with reset taken through a wire because lint counts a direct disable on rst_n as a synchronous use
  assign in_reset = !rst_n;

  assert property (@(posedge clk) disable iff (in_reset)
    $past(load_state) |-> f_pc == $past(resync_state[31:2]));

endmodule
