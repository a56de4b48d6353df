module fault_monitor
  import kunming_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // events
  input  logic             disagree_event,
  input  logic [2:0]       disagree_cores,
  input  logic             upset,
  input  logic             voted,

  // configuration
  input  logic [31:0]      window,
  input  logic [31:0]      thresh0,
  input  logic [31:0]      thresh1,
  input  logic [31:0]      thresh2,
  input  logic [31:0]      wdog_timeout,

  // results
  output logic [1:0]       monitor_mode,
  output logic [31:0]      events,
  output logic [31:0]      last_events,
  output logic [2:0][15:0] disagree_count,
  output logic             wdog
);

  logic        upset_seen;
  logic        upset_event;
  logic [1:0]  event_count;
  logic [32:0] events_sum;
  logic [31:0] events_total;
  logic [31:0] window_remaining;
  logic        window_end;
  logic        decide;
  logic [31:0] idle_cycles;

  // event count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upset_seen <= 1'b0;
    end else begin
      upset_seen <= upset;
    end
  end

  assign upset_event = upset && !upset_seen;
  assign event_count = {1'b0, disagree_event} + {1'b0, upset_event};
  assign events_sum = {1'b0, events} + {31'b0, event_count};
  assign events_total = events_sum[32] ? '1 : events_sum[31:0];

  // window timer
  assign window_end = (window_remaining == '0);

  // The timer starts at the reset value of WINDOW, so the first window is a full one
  // and not a single cycle that would request independent mode at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_remaining <= 32'h000F_FFFF;
      events <= '0;
      last_events <= '0;
      decide <= 1'b0;
    end else if (window_end) begin
      window_remaining <= window;
      events <= '0;
      last_events <= events_total;
      decide <= 1'b1;
    end else begin
      window_remaining <= window_remaining - 32'd1;
      events <= events_total;
      decide <= 1'b0;
    end
  end

  // threshold decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      monitor_mode <= MODE_TRIPLE;
    end else if (decide) begin
      if (last_events >= thresh2) begin
        monitor_mode <= MODE_TRIPLE;
      end else if (last_events >= thresh1) begin
        monitor_mode <= MODE_DUAL;
      end else if (last_events < thresh0) begin
        monitor_mode <= MODE_INDEPENDENT;
      end
    end
  end

  // disagreements per core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disagree_count <= '0;
    end else if (disagree_event) begin
      for (int core = 0; core < 3; core++) begin
        if (disagree_cores[core] && disagree_count[core] != 16'hFFFF) begin
          disagree_count[core] <= disagree_count[core] + 16'd1;
        end
      end
    end
  end

  // watchdog
  // idle_cycles is 1 in the first cycle after a voted pulse, so wdog rises at the
  // edge that ends the WDOG-th cycle without one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= 32'd1;
      wdog <= 1'b0;
    end else if (voted) begin
      idle_cycles <= 32'd1;
      wdog <= 1'b0;
    end else begin
      if (idle_cycles != '1) begin
        idle_cycles <= idle_cycles + 32'd1;
      end
      if (wdog_timeout != '0 && idle_cycles >= wdog_timeout) begin
        wdog <= 1'b1;
      end
    end
  end

endmodule
