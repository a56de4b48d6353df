module mem_port_bus (
  input  logic        clk,
  input  logic        launch_clk,
  input  logic        rst_n,
  input  logic        bus_launch,
  input  logic        bus_sample,

  // transaction start
  input  logic        start,
  input  logic [31:2] start_address,
  input  logic        start_store,
  input  logic        start_line,
  input  logic [3:0]  start_strobes,
  input  logic [31:0] start_data,
  output logic        busy,

  // read words
  output logic        word_done,
  output logic [1:0]  word_index,
  output logic [31:0] word_data,
  output logic        word_last,

  // pins
  output logic [7:0]  mem_ad_out,
  output logic [7:0]  mem_ad_oe,
  input  logic [7:0]  mem_ad_in,
  output logic [1:0]  mem_cs_n,
  output logic        mem_we_n,
  output logic        mem_ale,
  input  logic        mem_wait
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ADDRESS = 2'd1;
  localparam logic [1:0] STATE_TURN = 2'd2;
  localparam logic [1:0] STATE_DATA = 2'd3;

  logic [1:0]  state;
  logic        pending;
  logic [31:0] address;
  logic        store;
  logic        select_io;
  logic [31:0] data;
  logic [3:0]  last_byte;
  logic [1:0]  address_index;
  logic [1:0]  lane;
  logic [3:0]  byte_count;
  logic [23:0] word_low;
  logic [7:0]  sampled_data;
  logic        sampled_wait;
  logic [7:0]  ad_drive;
  logic [7:0]  ad_release;

  logic [1:0]  first_lane;
  logic [1:0]  last_lane;
  logic [1:0]  next_lane;
  logic [1:0]  next_address_index;
  logic        accept;
  logic        final_byte;
  logic [7:0]  next_ad_out;
  logic        next_ad_oe;
  logic [1:0]  next_cs_n;
  logic        next_we_n;
  logic        next_ale;

  function automatic logic [7:0] byte_of(input logic [31:0] word, input logic [1:0] index);
    unique case (index)
      2'd0: byte_of = word[7:0];
      2'd1: byte_of = word[15:8];
      2'd2: byte_of = word[23:16];
      default: byte_of = word[31:24];
    endcase
  endfunction

  // store extent from the strobes
  always_comb begin
    if (start_strobes[0]) begin
      first_lane = 2'd0;
    end else if (start_strobes[1]) begin
      first_lane = 2'd1;
    end else if (start_strobes[2]) begin
      first_lane = 2'd2;
    end else begin
      first_lane = 2'd3;
    end
  end

  always_comb begin
    if (start_strobes[3]) begin
      last_lane = 2'd3;
    end else if (start_strobes[2]) begin
      last_lane = 2'd2;
    end else if (start_strobes[1]) begin
      last_lane = 2'd1;
    end else begin
      last_lane = 2'd0;
    end
  end

  // transaction descriptor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
      store <= 1'b0;
      select_io <= 1'b0;
      data <= '0;
      last_byte <= '0;
    end else if (start) begin
      store <= start_store;
      select_io <= start_address[31];
      data <= start_data;
      if (start_store) begin
        address <= {start_address, first_lane};
        last_byte <= {2'b00, last_lane - first_lane};
      end else if (start_line) begin
        address <= {start_address[31:4], 4'h0};
        last_byte <= 4'd15;
      end else begin
        address <= {start_address, 2'b00};
        last_byte <= 4'd3;
      end
    end
  end

  // input sampling at the rising mem_clk edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_data <= '0;
      sampled_wait <= 1'b0;
    end else if (bus_sample) begin
      sampled_data <= mem_ad_in;
      sampled_wait <= mem_wait;
    end
  end

  assign accept = bus_launch && (state == STATE_DATA) && !sampled_wait;
  assign final_byte = (byte_count == last_byte);
  assign next_lane = lane + 2'd1;
  assign next_address_index = address_index + 2'd1;

  // sequencer, stepped at the falling mem_clk edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      pending <= 1'b0;
      address_index <= '0;
      lane <= '0;
      byte_count <= '0;
      word_low <= '0;
    end else begin
      if (start) begin
        pending <= 1'b1;
        lane <= first_lane;
        byte_count <= '0;
      end

      if (bus_launch) begin
        unique case (state)
          STATE_IDLE: begin
            if (pending) begin
              pending <= 1'b0;
              state <= STATE_ADDRESS;
              address_index <= '0;
            end
          end

          STATE_ADDRESS: begin
            if (address_index == 2'd3) begin
              if (store) begin
                state <= STATE_DATA;
              end else begin
                state <= STATE_TURN;
              end
            end else begin
              address_index <= next_address_index;
            end
          end

          STATE_TURN: begin
            state <= STATE_DATA;
          end

          default: begin
            if (!sampled_wait) begin
              if (final_byte) begin
                state <= STATE_IDLE;
              end else begin
                byte_count <= byte_count + 4'd1;
                lane <= next_lane;
                if (store) begin
                end
              end
              if (!store) begin
                word_low <= {sampled_data, word_low[23:8]};
              end
            end
          end
        endcase
      end
    end
  end

  // next pin values, taken at the falling mem_clk edge
  always_comb begin
    next_ad_out = mem_ad_out;
    next_ad_oe = ad_drive[0];
    next_cs_n = mem_cs_n;
    next_we_n = mem_we_n;
    next_ale = mem_ale;
    unique case (state)
      STATE_IDLE: begin
        if (pending) begin
          next_cs_n = select_io ? 2'b01 : 2'b10;
          next_we_n = !store;
          next_ale = 1'b1;
          next_ad_oe = 1'b1;
          next_ad_out = address[31:24];
        end
      end

      STATE_ADDRESS: begin
        if (address_index == 2'd3) begin
          next_ale = 1'b0;
          if (store) begin
            next_ad_out = byte_of(data, lane);
          end else begin
            next_ad_oe = 1'b0;
            next_ad_out = '0;
          end
        end else begin
          next_ad_out = byte_of(address, ~next_address_index);
        end
      end

      STATE_TURN: begin
      end

      default: begin
        if (!sampled_wait) begin
          if (final_byte) begin
            next_cs_n = 2'b11;
            next_we_n = 1'b1;
            next_ad_oe = 1'b0;
            next_ad_out = '0;
          end else if (store) begin
            next_ad_out = byte_of(data, next_lane);
          end
        end
      end
    endcase
  end

  // The pin registers run on a clock that passes only the edges at which mem_clk falls, so the
  // timer checks them against that one edge of the forwarded clock.
  always_ff @(posedge launch_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_ad_out <= '0;
      ad_drive <= '0;
      mem_cs_n <= 2'b11;
      mem_we_n <= 1'b1;
      mem_ale <= 1'b0;
    end else begin
      mem_ad_out <= next_ad_out;
      ad_drive <= {8{next_ad_oe}};
      mem_cs_n <= next_cs_n;
      mem_we_n <= next_we_n;
      mem_ale <= next_ale;
    end
  end

  // The pad turns its driver off about 2 ns sooner than it turns it on or changes the data, more
  // than the output window allows. The release therefore comes from copies of the enable registers
  // whose outputs the layout delays: each pad enable rises with ad_drive and falls only with
  // ad_release, which holds the old value until its delayed output falls. Every pad has its own
  // pair, placed next to it, so that no enable net runs along the whole bus.
  always_ff @(posedge launch_clk or negedge rst_n) begin
    if (!rst_n) begin
      ad_release <= '0;
    end else begin
      ad_release <= {8{next_ad_oe}};
    end
  end

  assign mem_ad_oe = ad_drive | ad_release;

  // Held only once reset is known. Before the first reset the synchronized reset can already be
  // high while both registers are still unknown.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown({ad_release, ad_drive}))
    ad_release == ad_drive);

  assign busy = pending || (state != STATE_IDLE);

  // read word assembly, least significant byte first
  assign word_done = accept && !store && (byte_count[1:0] == 2'd3);
  assign word_index = byte_count[3:2];
  assign word_data = {sampled_data, word_low};
  assign word_last = final_byte;

endmodule
