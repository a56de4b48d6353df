module spi_regs
  import kunming_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // spi pins and clock
  input  logic             spi_clk,
  input  logic             spi_frame_rst_n,
  input  logic             spi_rst_n,
  input  logic             spi_mosi,
  output logic             spi_miso,

  // status
  input  logic [1:0]       mode,
  input  logic             change_pending,
  input  logic [2:0]       active,
  input  logic [2:0]       core_halted,
  input  logic             group_stopped,
  input  logic             wdog,
  input  logic [1:0]       mode_sel_sampled,
  input  logic [31:0]      cycle_count,

  // interrupt sources
  input  logic             disagree_event,
  input  logic             mode_changed,

  // monitor counters
  input  logic [31:0]      events,
  input  logic [31:0]      last_events,
  input  logic [2:0][15:0] disagree_count,

  // configuration
  output logic             override_enable,
  output logic [1:0]       override_mode,
  output logic             monitor_enable,
  output logic [31:0]      window,
  output logic [31:0]      thresh0,
  output logic [31:0]      thresh1,
  output logic [31:0]      thresh2,
  output logic [31:0]      wdog_timeout,
  output logic [31:0]      release_vector,

  // error injection
  output logic [2:0]       inject_retire,
  output logic [2:0]       inject_sq,
  output logic [2:0]       inject_sq_pointer,
  output logic             inject_shadow,
  output logic [3:0]       inject_word,
  output logic [6:0]       inject_bit,

  output logic             fault_irq,

  // a write to DISAGREEn clears that core's counter
  output logic [2:0]       disagree_clear
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_STATUS = 7'h01;
  localparam logic [6:0] ADDR_CONTROL = 7'h02;
  localparam logic [6:0] ADDR_IRQ = 7'h03;
  localparam logic [6:0] ADDR_WINDOW = 7'h04;
  localparam logic [6:0] ADDR_THRESH0 = 7'h05;
  localparam logic [6:0] ADDR_THRESH1 = 7'h06;
  localparam logic [6:0] ADDR_THRESH2 = 7'h07;
  localparam logic [6:0] ADDR_EVENTS = 7'h08;
  localparam logic [6:0] ADDR_LAST_EVENTS = 7'h09;
  localparam logic [6:0] ADDR_DISAGREE0 = 7'h0A;
  localparam logic [6:0] ADDR_DISAGREE1 = 7'h0B;
  localparam logic [6:0] ADDR_DISAGREE2 = 7'h0C;
  localparam logic [6:0] ADDR_WDOG = 7'h0D;
  localparam logic [6:0] ADDR_RELEASE = 7'h0E;
  localparam logic [6:0] ADDR_INJECT = 7'h0F;
  localparam logic [6:0] ADDR_CYCLE = 7'h10;

  // design identifier of release 2.0; bits 3 to 0 come from the metal revision, 1 at release 2.1
  localparam logic [27:0] DESIGN_ID = 28'h4B4D_020;
  logic [3:0] metal_rev;

  metal_revision u_metal_revision (
    .revision(metal_rev)
  );

  localparam logic [1:0] TARGET_RETIRE = 2'd0;
  localparam logic [1:0] TARGET_SHADOW = 2'd1;
  localparam logic [1:0] TARGET_SQ = 2'd2;
  localparam logic [1:0] TARGET_SQ_POINTER = 2'd3;

  logic [6:0]  command_address;
  logic        read_toggle;
  logic        write_toggle;
  logic [31:0] write_data;
  logic [31:0] snapshot;

  logic        read_toggle_sync;
  logic        read_toggle_seen;
  logic        write_toggle_sync;
  logic        write_toggle_seen;
  logic        read_strobe;
  logic        write_strobe;

  logic [3:0]  control;
  logic [4:0]  irq;
  logic [4:0]  irq_set;
  logic [4:0]  irq_clear;
  logic [4:0]  irq_next;
  logic        wdog_seen;
  logic [2:0]  halted_seen;
  logic        core_stopped;

  logic        inject_arm;
  logic [1:0]  inject_target;
  logic [1:0]  inject_core;
  logic [3:0]  inject_word_field;
  logic [6:0]  inject_bit_field;
  logic [2:0]  inject_select;

  logic [31:0] status;
  logic [31:0] inject_value;
  logic [31:0] read_value;

  // spi_clk domain
  spi_regs_frame u_frame (
    .spi_clk(spi_clk),
    .spi_frame_rst_n(spi_frame_rst_n),
    .spi_rst_n(spi_rst_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .command_address(command_address),
    .read_toggle(read_toggle),
    .write_toggle(write_toggle),
    .write_data(write_data),
    .read_data(snapshot)
  );

  // request handshake
  sync_2ff u_sync_read (
    .clk(clk),
    .rst_n(rst_n),
    .d(read_toggle),
    .q(read_toggle_sync)
  );

  sync_2ff u_sync_write (
    .clk(clk),
    .rst_n(rst_n),
    .d(write_toggle),
    .q(write_toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_toggle_seen <= 1'b0;
      write_toggle_seen <= 1'b0;
    end else begin
      read_toggle_seen <= read_toggle_sync;
      write_toggle_seen <= write_toggle_sync;
    end
  end

  assign read_strobe = read_toggle_sync ^ read_toggle_seen;
  assign write_strobe = write_toggle_sync ^ write_toggle_seen;

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= 4'h8;
      override_mode <= MODE_INDEPENDENT;
      window <= 32'h000F_FFFF;
      thresh0 <= 32'd1;
      thresh1 <= 32'd4;
      thresh2 <= 32'd16;
      wdog_timeout <= '0;
      release_vector <= '0;
    end else if (write_strobe) begin
      case (command_address)
        ADDR_CONTROL: begin
          control <= write_data[3:0];
          override_mode <= write_data[2] ? MODE_TRIPLE : {1'b0, write_data[1]};
        end
        ADDR_WINDOW: window <= write_data;
        ADDR_THRESH0: thresh0 <= write_data;
        ADDR_THRESH1: thresh1 <= write_data;
        ADDR_THRESH2: thresh2 <= write_data;
        ADDR_WDOG: wdog_timeout <= write_data;
        ADDR_RELEASE: release_vector <= write_data;
        default: ;
      endcase
    end
  end

  assign override_enable = control[0];
  assign monitor_enable = control[3];

  // interrupt flags
  assign core_stopped = |(core_halted & ~halted_seen);
  assign irq_set = {wdog && !wdog_seen, group_stopped, core_stopped, mode_changed, disagree_event};
  assign irq_clear = (write_strobe && command_address == ADDR_IRQ) ? write_data[4:0] : 5'b0;
  assign irq_next = (irq & ~irq_clear) | irq_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halted_seen <= '0;
      wdog_seen <= 1'b0;
      irq <= '0;
      fault_irq <= 1'b0;
    end else begin
      halted_seen <= core_halted;
      wdog_seen <= wdog;
      irq <= irq_next;
      fault_irq <= |irq_next;
    end
  end

  // disagreement counter clears
  for (genvar core = 0; core < 3; core++) begin : g_disagree_clear
    assign disagree_clear[core] = write_strobe && command_address == ADDR_DISAGREE0 + 7'(core);
  end

  // error injection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_arm <= 1'b0;
      inject_target <= '0;
      inject_core <= '0;
      inject_word_field <= '0;
      inject_bit_field <= '0;
    end else if (write_strobe && command_address == ADDR_INJECT) begin
      inject_arm <= write_data[31];
      inject_target <= write_data[25:24];
      inject_core <= write_data[21:20];
      inject_word_field <= write_data[19:16];
      inject_bit_field <= write_data[6:0];
    end else begin
      inject_arm <= 1'b0;
    end
  end

  // The injection outputs run to all three cores and the voter, so each is a register of its own
  // that drives nothing but its port. The word and bit settle a cycle before the pulses.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_word <= '0;
      inject_bit <= '0;
    end else if (write_strobe && command_address == ADDR_INJECT) begin
      inject_word <= write_data[19:16];
      inject_bit <= write_data[6:0];
    end
  end

  always_comb begin
    case (inject_core)
      2'd0: inject_select = 3'b001;
      2'd1: inject_select = 3'b010;
      2'd2: inject_select = 3'b100;
      default: inject_select = 3'b000;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_retire <= '0;
      inject_sq <= '0;
      inject_sq_pointer <= '0;
      inject_shadow <= 1'b0;
    end else begin
      inject_retire <= (inject_arm && inject_target == TARGET_RETIRE) ? inject_select : 3'b000;
      inject_sq <= (inject_arm && inject_target == TARGET_SQ) ? inject_select : 3'b000;
      inject_sq_pointer <= (inject_arm && inject_target == TARGET_SQ_POINTER) ? inject_select : 3'b000;
      inject_shadow <= inject_arm && inject_target == TARGET_SHADOW;
    end
  end

  // read snapshot
  assign status = {14'b0, mode_sel_sampled, 2'b0, wdog, 1'b0, group_stopped, core_halted,
                   1'b0, active, override_enable, change_pending, mode};
  assign inject_value = {inject_arm, 5'b0, inject_target, 2'b0, inject_core, inject_word_field, 9'b0, inject_bit_field};

  always_comb begin
    case (command_address)
      ADDR_ID: read_value = {DESIGN_ID, metal_rev};
      ADDR_STATUS: read_value = status;
      ADDR_CONTROL: read_value = {28'b0, control};
      ADDR_IRQ: read_value = {27'b0, irq};
      ADDR_WINDOW: read_value = window;
      ADDR_THRESH0: read_value = thresh0;
      ADDR_THRESH1: read_value = thresh1;
      ADDR_THRESH2: read_value = thresh2;
      ADDR_EVENTS: read_value = events;
      ADDR_LAST_EVENTS: read_value = last_events;
      ADDR_DISAGREE0: read_value = {16'b0, disagree_count[0]};
      ADDR_DISAGREE1: read_value = {16'b0, disagree_count[1]};
      ADDR_DISAGREE2: read_value = {16'b0, disagree_count[2]};
      ADDR_WDOG: read_value = wdog_timeout;
      ADDR_RELEASE: read_value = release_vector;
      ADDR_INJECT: read_value = inject_value;
      ADDR_CYCLE: read_value = cycle_count;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot <= '0;
    end else if (read_strobe) begin
      snapshot <= read_value;
    end
  end

endmodule
