module mem_port
  import kunming_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [1:0]                  mode,
  input  logic [2:0]                  active,

  // read ports
  input  logic [2:0]                  rd_req,
  input  logic [2:0][1:0]             rd_kind,
  input  logic [2:0][31:0]            rd_addr,
  output logic [2:0]                  rd_taken,
  output logic [2:0]                  fill_valid,
  output logic [2:0][1:0]             fill_index,
  output logic [2:0][31:0]            fill_data,
  output logic [2:0]                  fill_last,

  // store ports
  input  logic [2:0]                  sq_head_valid,
  input  logic [2:0][SQ_ENTRY_W-1:0]  sq_head,
  output logic [2:0]                  sq_pop,

  // uncached replay
  input  logic                        voted_uncached,
  input  logic                        restarted,

  // status to mode control
  output logic                        req_disagree,
  output logic [2:0]                  req_disagree_mask,
  output logic                        req_rollback,
  output logic                        store_uncorrectable,
  output logic                        mem_idle,

  // bus phase
  input  logic                        bus_launch,
  input  logic                        bus_sample,

  // bus pins
  output logic [7:0]                  mem_ad_out,
  output logic [7:0]                  mem_ad_oe,
  input  logic [7:0]                  mem_ad_in,
  output logic [1:0]                  mem_cs_n,
  output logic                        mem_we_n,
  output logic                        mem_ale,
  input  logic                        mem_wait,

  // gpio
  input  logic [15:0]                 gpio_in,
  output logic [15:0]                 gpio_out,
  output logic [15:0]                 gpio_oe
);

  logic launch_clk;

  logic [1:0]                 mode_q;
  logic [2:0]                 active_q;
  logic [2:0]                 core_request;
  logic [2:0][1:0]            core_kind;
  logic [2:0][31:0]           core_address;
  logic [2:0]                 core_head_valid;
  logic [2:0][SQ_ENTRY_W-1:0] core_head;
  logic [2:0]                 taken_delayed;
  logic [2:0]                 popped_delayed;

  logic [2:0]                 group;
  logic [2:0]                 solo;
  logic [2:0]                 leader;
  logic [2:0][2:0]            slot_members;
  logic [2:0]                 member_busy;
  logic [2:0]                 slot_blocked;

  logic [2:0]                 core_word;
  logic [2:0]                 core_gpio;
  logic [2:0]                 core_io;
  logic [2:0]                 core_kept;
  logic [2:0]                 head_gpio;
  logic [2:0]                 head_empty;

  logic                       group_request;
  logic [1:0]                 group_kind;
  logic [31:0]                group_address;
  logic [2:0]                 group_source;
  logic                       group_gpio;
  logic                       group_io;
  logic                       group_kept;
  logic                       vote_disagree;
  logic [2:0]                 vote_disagree_mask;
  logic                       vote_rollback;
  logic                       disagree_hold;

  logic                       group_store_valid;
  logic [SQ_ENTRY_W-1:0]      group_store_entry;
  logic [2:0]                 group_store_pop;
  logic                       group_store_bad;
  logic                       group_store_gpio;
  logic                       group_store_empty;

  logic [2:0]                 slot_read;
  logic [2:0][1:0]            slot_kind;
  logic [2:0][31:0]           slot_address;
  logic [2:0]                 slot_store;
  logic [2:0][SQ_ENTRY_W-1:0] slot_entry;
  logic [2:0][2:0]            slot_pop;
  logic [2:0]                 slot_read_gpio;
  logic [2:0]                 slot_read_replay;
  logic [2:0]                 slot_read_wait;
  logic [2:0]                 slot_store_gpio;
  logic [2:0]                 slot_store_empty;
  logic [2:0]                 slot_bus;
  logic [2:0]                 slot_ready;

  logic [1:0]                 last_slot;
  logic [2:0]                 grant;
  logic [1:0]                 grant_index;
  logic                       take;

  logic                       selected_store;
  logic                       selected_group;
  logic                       selected_keeper;
  logic [1:0]                 selected_kind;
  logic [31:0]                selected_address;
  logic [SQ_ENTRY_W-1:0]      selected_entry;
  logic [2:0]                 selected_members;
  logic [2:0]                 selected_pop;
  logic                       selected_bus;
  logic                       selected_read_gpio;
  logic                       selected_read_replay;
  logic                       selected_store_gpio;

  logic                       bus_start;
  logic                       local_start;
  logic                       gpio_write;

  logic                       bus_busy;
  logic                       word_done;
  logic [1:0]                 word_index;
  logic [31:0]                word_data;
  logic                       word_last;
  logic [2:0]                 transfer_members;

  logic                       local_valid;
  logic                       local_gpio;
  logic [9:0]                 local_offset;
  logic [2:0]                 local_members;

  logic                       replay_ready;
  logic                       replay_pending;
  logic [31:0]                replay_data;
  logic [31:0]                gpio_read_data;

  logic [2:0]                 fill_valid_q;
  logic [1:0]                 fill_index_q;
  logic [31:0]                fill_data_q;
  logic                       fill_last_q;

  logic [2:0]                 waiting_read;
  logic [2:0]                 waiting_store;

  // The cores sit up to a millimetre away, so their requests and queue heads are registered here
  // before the vote, and the mode and members with them so that the vote sees one cycle whole.
  // After rd_taken or sq_pop a core drops the request or moves its head at the next edge, and the
  // copies show the old one for two cycles more, so those two cycles are blocked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q <= MODE_INDEPENDENT;
      active_q <= 3'b111;
      core_request <= '0;
      core_kind <= '0;
      core_address <= '0;
      core_head_valid <= '0;
      core_head <= '0;
      taken_delayed <= '0;
      popped_delayed <= '0;
    end else begin
      mode_q <= mode;
      active_q <= active;
      core_request <= rd_req;
      core_kind <= rd_kind;
      core_address <= rd_addr;
      core_head_valid <= sq_head_valid;
      core_head <= sq_head;
      taken_delayed <= rd_taken;
      popped_delayed <= sq_pop;
    end
  end

  // requester slots, a group sits in the slot of its leader
  always_comb begin
    unique case (mode_q)
      MODE_DUAL: begin
        group = 3'b011;
        solo = 3'b100;
      end
      MODE_TRIPLE: begin
        group = active_q;
        solo = 3'b000;
      end
      default: begin
        group = 3'b000;
        solo = 3'b111;
      end
    endcase
  end

  // The group keeps its last uncached read for a replay after a rollback, and so does u_cpu0 alone
  // in independent mode, which continues the group's program after a change that followed a rollback.
  assign selected_keeper = selected_group || ((group == 3'b000) && (selected_members == 3'b001));

  assign leader[0] = group[0];
  assign leader[1] = group[1] && !group[0];
  assign leader[2] = group[2] && !group[1] && !group[0];

  assign member_busy = rd_taken | taken_delayed | sq_pop | popped_delayed;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      if (solo[slot]) begin
        slot_members[slot] = 3'b001 << slot;
      end else if (leader[slot]) begin
        slot_members[slot] = group;
      end else begin
        slot_members[slot] = 3'b000;
      end
      slot_blocked[slot] = |(slot_members[slot] & member_busy);
    end
  end

  // target decode for every core, ahead of the votes
  always_comb begin
    for (int core = 0; core < 3; core++) begin
      core_word[core] = (core_kind[core] == READ_WORD);
      core_gpio[core] = core_word[core] && (core_address[core][31:12] == GPIO_BASE[31:12]);
      core_io[core] = core_word[core] && core_address[core][31] && !core_gpio[core];
      head_gpio[core] = (core_head[core][Q_ADDR_HI:12] == GPIO_BASE[31:12]);
      head_empty[core] = (core_head[core][Q_STRB_HI:Q_STRB_LO] == 4'b0000);
    end
  end

  // group read vote
  mem_port_read_vote u_read_vote (
    .members(group),
    .rd_req(core_request),
    .rd_kind(core_kind),
    .rd_addr(core_address),
    .request(group_request),
    .kind(group_kind),
    .address(group_address),
    .source(group_source),
    .disagree(vote_disagree),
    .disagree_mask(vote_disagree_mask),
    .rollback(vote_rollback)
  );

  assign group_gpio = |(group_source & core_gpio);
  assign group_io = |(group_source & core_io);
  assign group_kept = |(group_source & core_kept);

  // group store choice
  mem_port_store_choice u_store_choice (
    .members(group),
    .head_valid(core_head_valid),
    .head(core_head),
    .valid(group_store_valid),
    .entry(group_store_entry),
    .pop(group_store_pop),
    .uncorrectable(group_store_bad),
    .entry_gpio(group_store_gpio),
    .entry_empty(group_store_empty)
  );

  // slot candidates
  // A group read that the kept read cannot answer waits while the kept read's load is pending, so
  // that the kept read is still there for a rollback of that load. u_cpu0 alone cannot roll back,
  // so it never waits for a verdict.
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      if (solo[slot]) begin
        slot_read[slot] = core_request[slot];
        slot_kind[slot] = core_kind[slot];
        slot_address[slot] = core_address[slot];
        slot_read_gpio[slot] = core_gpio[slot];
        slot_read_replay[slot] = (slot == 0) && (group == 3'b000) && core_io[0] && core_kept[0];
        slot_read_wait[slot] = (slot == 0) && (group == 3'b000) && core_io[0] && core_kept[0] && !replay_ready;
        slot_store[slot] = core_head_valid[slot];
        slot_entry[slot] = core_head[slot];
        slot_store_gpio[slot] = head_gpio[slot];
        slot_store_empty[slot] = head_empty[slot];
        slot_pop[slot] = 3'b001 << slot;
      end else begin
        slot_read[slot] = leader[slot] && group_request;
        slot_kind[slot] = group_kind;
        slot_address[slot] = group_address;
        slot_read_gpio[slot] = group_gpio;
        slot_read_replay[slot] = group_io && group_kept;
        slot_read_wait[slot] = group_io && (group_kept ? !replay_ready : replay_pending);
        slot_store[slot] = leader[slot] && group_store_valid && !store_uncorrectable;
        slot_entry[slot] = group_store_entry;
        slot_store_gpio[slot] = group_store_gpio;
        slot_store_empty[slot] = group_store_empty;
        slot_pop[slot] = group_store_pop;
      end
      if (slot_store[slot]) begin
        slot_bus[slot] = !(slot_store_gpio[slot] || slot_store_empty[slot]);
      end else begin
        slot_bus[slot] = !(slot_read_gpio[slot] || slot_read_replay[slot]);
      end
      slot_ready[slot] = !slot_blocked[slot] && (slot_store[slot] || (slot_read[slot] && !slot_read_wait[slot]));
    end
  end

  // round robin, starting after the slot served last
  always_comb begin
    grant = 3'b000;
    unique case (last_slot)
      2'd0: begin
        if (slot_ready[1]) begin
          grant = 3'b010;
        end else if (slot_ready[2]) begin
          grant = 3'b100;
        end else if (slot_ready[0]) begin
          grant = 3'b001;
        end
      end
      2'd1: begin
        if (slot_ready[2]) begin
          grant = 3'b100;
        end else if (slot_ready[0]) begin
          grant = 3'b001;
        end else if (slot_ready[1]) begin
          grant = 3'b010;
        end
      end
      default: begin
        if (slot_ready[0]) begin
          grant = 3'b001;
        end else if (slot_ready[1]) begin
          grant = 3'b010;
        end else if (slot_ready[2]) begin
          grant = 3'b100;
        end
      end
    endcase
  end

  assign grant_index = grant[2] ? 2'd2 : {1'b0, grant[1]};
  assign take = (|grant) && !bus_busy && !local_valid;

  // granted slot, its store goes ahead of its read
  always_comb begin
    selected_store = 1'b0;
    selected_group = 1'b0;
    selected_kind = '0;
    selected_address = '0;
    selected_entry = '0;
    selected_members = '0;
    selected_pop = '0;
    selected_bus = 1'b0;
    selected_read_gpio = 1'b0;
    selected_read_replay = 1'b0;
    selected_store_gpio = 1'b0;
    for (int slot = 0; slot < 3; slot++) begin
      if (grant[slot]) begin
        selected_store = slot_store[slot];
        selected_group = leader[slot];
        selected_kind = slot_kind[slot];
        selected_address = slot_address[slot];
        selected_entry = slot_entry[slot];
        selected_members = slot_members[slot];
        selected_pop = slot_pop[slot];
        selected_bus = slot_bus[slot];
        selected_read_gpio = slot_read_gpio[slot];
        selected_read_replay = slot_read_replay[slot];
        selected_store_gpio = slot_store_gpio[slot];
      end
    end
  end

  assign bus_start = take && selected_bus;
  assign local_start = take && !selected_store && (selected_read_gpio || selected_read_replay);
  assign gpio_write = take && selected_store && selected_store_gpio;

  // A flush can withdraw a request while its copy is being taken, and the core may ask anew one
  // cycle later, so rd_taken and sq_pop go only to cores that still ask or offer a head.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_slot <= 2'd2;
      rd_taken <= '0;
      sq_pop <= '0;
      transfer_members <= '0;
    end else begin
      rd_taken <= (take && !selected_store) ? (selected_members & rd_req) : 3'b000;
      sq_pop <= (take && selected_store) ? (selected_pop & sq_head_valid) : 3'b000;
      if (take) begin
        last_slot <= grant_index;
      end
      if (bus_start) begin
        transfer_members <= selected_store ? 3'b000 : selected_members;
      end
    end
  end

  // bus sequencer
  // pin registers clock, passing only the falling edges of mem_clk
  clock_gate u_launch_gate (
    .clk(clk),
    .enable(bus_launch),
    .test_enable(scan_en),
    .gated_clk(launch_clk)
  );

  mem_port_bus u_bus (
    .clk(clk),
    .launch_clk(launch_clk),
    .rst_n(rst_n),
    .bus_launch(bus_launch),
    .bus_sample(bus_sample),
    .start(bus_start),
    .start_address(selected_store ? selected_entry[Q_ADDR_HI:Q_ADDR_LO+2] : selected_address[31:2]),
    .start_store(selected_store),
    .start_line(selected_kind != READ_WORD),
    .start_strobes(selected_entry[Q_STRB_HI:Q_STRB_LO]),
    .start_data(selected_entry[Q_DATA_HI:Q_DATA_LO]),
    .busy(bus_busy),
    .word_done(word_done),
    .word_index(word_index),
    .word_data(word_data),
    .word_last(word_last),
    .mem_ad_out(mem_ad_out),
    .mem_ad_oe(mem_ad_oe),
    .mem_ad_in(mem_ad_in),
    .mem_cs_n(mem_cs_n),
    .mem_we_n(mem_we_n),
    .mem_ale(mem_ale),
    .mem_wait(mem_wait)
  );

  // kept uncached read of the group
  mem_port_replay u_replay (
    .clk(clk),
    .rst_n(rst_n),
    .lookup_address(core_address),
    .hit(core_kept),
    .ready(replay_ready),
    .pending(replay_pending),
    .kept_data(replay_data),
    .replayed(local_start && selected_read_replay),
    .open(bus_start && !selected_store && selected_keeper && (selected_kind == READ_WORD) && selected_address[31]),
    .open_address(selected_address),
    .fill(word_done),
    .fill_data(word_data),
    .accepted(voted_uncached),
    .restarted(restarted)
  );

  // gpio registers
  mem_port_gpio u_gpio (
    .clk(clk),
    .rst_n(rst_n),
    .write(gpio_write),
    .write_offset(selected_entry[11:2]),
    .write_strobes(selected_entry[Q_STRB_LO+1:Q_STRB_LO]),
    .write_data(selected_entry[Q_DATA_LO+15:Q_DATA_LO]),
    .read_offset(local_offset),
    .read_data(gpio_read_data),
    .gpio_in(gpio_in),
    .gpio_out(gpio_out),
    .gpio_oe(gpio_oe)
  );

  // gpio and replay answers wait one cycle, so they never arrive together with rd_taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_valid <= 1'b0;
      local_gpio <= 1'b0;
      local_offset <= '0;
      local_members <= '0;
    end else begin
      local_valid <= local_start;
      if (local_start) begin
        local_gpio <= selected_read_gpio;
        local_offset <= selected_address[11:2];
        local_members <= selected_members;
      end
    end
  end

  // fill delivery
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid_q <= '0;
      fill_index_q <= '0;
      fill_data_q <= '0;
      fill_last_q <= 1'b0;
    end else if (word_done) begin
      fill_valid_q <= transfer_members;
      fill_index_q <= word_index;
      fill_data_q <= word_data;
      fill_last_q <= word_last;
    end else if (local_valid) begin
      fill_valid_q <= local_members;
      fill_index_q <= 2'd0;
      fill_data_q <= local_gpio ? gpio_read_data : replay_data;
      fill_last_q <= 1'b1;
    end else begin
      fill_valid_q <= '0;
    end
  end

  assign fill_valid = fill_valid_q;
  assign fill_index = {3{fill_index_q}};
  assign fill_data = {3{fill_data_q}};
  assign fill_last = {3{fill_last_q}};

  // status to mode control
  // a mismatch stays visible until the cores are flushed or served, so it is reported
  // once and then held off until no member of the group requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_disagree <= 1'b0;
      req_disagree_mask <= '0;
      req_rollback <= 1'b0;
      disagree_hold <= 1'b0;
      store_uncorrectable <= 1'b0;
      mem_idle <= 1'b0;
    end else begin
      req_disagree <= vote_disagree && !disagree_hold;
      req_disagree_mask <= (vote_disagree && !disagree_hold) ? vote_disagree_mask : 3'b000;
      req_rollback <= vote_disagree && !disagree_hold && vote_rollback;
      disagree_hold <= (disagree_hold || vote_disagree) && (|(core_request & group));
      if (group_store_bad && !(|(group & (sq_pop | popped_delayed)))) begin
        store_uncorrectable <= 1'b1;
      end
      mem_idle <= !bus_busy && !local_valid && !(|waiting_read) && !(|waiting_store);
    end
  end

  assign waiting_read = ((rd_req & ~rd_taken) | (core_request & ~(rd_taken | taken_delayed))) & (solo | group);
  assign waiting_store = ((sq_head_valid & ~sq_pop) | (core_head_valid & ~(sq_pop | popped_delayed)))
                         & (solo | (store_uncorrectable ? 3'b000 : group));

  // the parity bit was checked in the store choice
  logic unused_parity;
  assign unused_parity = selected_entry[Q_PARITY];

endmodule
