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

  // counter clears, one cycle each, from a register write
  input  logic [2:0]       disagree_clear,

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
  logic [1:0]  event_step;
  logic        window_end;
  logic        decide;
  logic        decide_late;

  // window timer, with a zero flag for each byte
  logic [31:0] window_remaining;
  logic [3:0]  remaining_zero;
  logic [3:0]  borrow;

  // event count, with an all-ones flag for each upper byte
  logic [3:0]  events_full;
  logic [3:0]  events_carry;
  logic [7:0]  events_low;
  logic        events_over;
  logic [31:0] events_total;
  logic [3:0]  events_total_full;

  // threshold compares, by byte
  logic [2:0][3:0] thresh_above;
  logic [2:0][3:0] thresh_equal;
  logic [2:0]      reached;

  // watchdog
  logic [31:0] idle_cycles;
  logic [3:0]  idle_full;
  logic [3:0]  idle_carry;
  logic [31:0] idle_next;
  logic [3:0]  idle_next_full;
  logic [3:0]  idle_above;
  logic [3:0]  idle_equal;
  logic        timeout_set;

  // disagreement counters
  logic        disagree_seen;
  logic [2:0]  disagree_seen_cores;
  logic [2:0]  disagree_low_full;

  // Wide counts and compares are cut into bytes, and every carry, borrow or compare that crosses
  // a byte goes through a register. A 32-bit prefix chain would otherwise be built as one ripple.
  function automatic logic byte_at_least(input logic [3:0] above, input logic [3:0] equal);
    byte_at_least = above[3] || (equal[3] && (above[2] || (equal[2] && (above[1] || (equal[1] && (above[0] || equal[0]))))));
  endfunction

  // event step
  // The step is registered before the sum, so an event is counted one cycle after it happens and
  // each window counts the WINDOW+1 cycles that end one cycle before its end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upset_seen <= 1'b0;
      event_step <= 2'd0;
    end else begin
      upset_seen <= upset;
      event_step <= event_count;
    end
  end

  assign upset_event = upset && !upset_seen;
  assign event_count = {1'b0, disagree_event} + {1'b0, upset_event};

  // window timer
  assign window_end = &remaining_zero;

  assign borrow = {&remaining_zero[2:0], &remaining_zero[1:0], remaining_zero[0], 1'b1};

  // The timer starts at the reset value of WINDOW, so the first window is a full one
  // and not a single cycle that would request independent mode at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_remaining <= 32'h000F_FFFF;
      remaining_zero <= 4'b1000;
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (window_end) begin
          window_remaining[8 * index +: 8] <= window[8 * index +: 8];
          remaining_zero[index] <= (window[8 * index +: 8] == 8'd0);
        end else if (borrow[index]) begin
          window_remaining[8 * index +: 8] <= window_remaining[8 * index +: 8] - 8'd1;
          remaining_zero[index] <= (window_remaining[8 * index +: 8] == 8'd1);
        end
      end
    end
  end

  // event count
  // The low byte adds the step, and each upper byte adds the carry that its flags pass up.
  assign events_low = events[7:0] + {6'b0, event_step};

  assign events_carry[0] = 1'b1;
  assign events_carry[1] = (&events[7:1]) && (event_step[1] || (event_step[0] && events[0]));
  assign events_carry[2] = events_carry[1] && events_full[1];
  assign events_carry[3] = events_carry[1] && events_full[1] && events_full[2];
  assign events_over = events_carry[3] && events_full[3];

  always_comb begin

    events_total[7:0] = events_low;
    events_total_full = events_full;
    for (int index = 1; index < 4; index++) begin
      if (events_carry[index]) begin
        events_total[8 * index +: 8] = events[8 * index +: 8] + 8'd1;
        events_total_full[index] = (events[8 * index +: 8] == 8'hFE);
      end else begin
        events_total[8 * index +: 8] = events[8 * index +: 8];
      end
    end
    if (events_over) begin
      events_total = '1;
      events_total_full = 4'b1111;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
      events_full <= 4'b0000;
      last_events <= '0;
      decide <= 1'b0;
    end else if (window_end) begin
      events <= '0;
      events_full <= 4'b0000;
      last_events <= events_total;
      decide <= 1'b1;
    end else begin
      events <= events_total;
      events_full <= events_total_full;
      decide <= 1'b0;
    end
  end

  // threshold decision, compared by byte and applied a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_late <= 1'b0;
      thresh_above <= '0;
      thresh_equal <= '0;
    end else begin
      decide_late <= decide;
      if (decide) begin
        for (int index = 0; index < 4; index++) begin
          thresh_above[2][index] <= last_events[8 * index +: 8] > thresh2[8 * index +: 8];
          thresh_equal[2][index] <= last_events[8 * index +: 8] == thresh2[8 * index +: 8];
          thresh_above[1][index] <= last_events[8 * index +: 8] > thresh1[8 * index +: 8];
          thresh_equal[1][index] <= last_events[8 * index +: 8] == thresh1[8 * index +: 8];
          thresh_above[0][index] <= last_events[8 * index +: 8] > thresh0[8 * index +: 8];
          thresh_equal[0][index] <= last_events[8 * index +: 8] == thresh0[8 * index +: 8];
        end
      end
    end
  end

  for (genvar level = 0; level < 3; level++) begin : g_reached
    assign reached[level] = byte_at_least(thresh_above[level], thresh_equal[level]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      monitor_mode <= MODE_TRIPLE;
    end else if (decide_late) begin
      if (reached[2]) begin
        monitor_mode <= MODE_TRIPLE;
      end else if (reached[1]) begin
        monitor_mode <= MODE_DUAL;
      end else if (!reached[0]) begin
        monitor_mode <= MODE_INDEPENDENT;
      end
    end
  end

  // disagreements per core
  // The low byte's all-ones flag is registered and carries into the high byte.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disagree_seen <= 1'b0;
      disagree_seen_cores <= '0;
    end else begin
      disagree_seen <= disagree_event;
      disagree_seen_cores <= disagree_cores;
    end
  end

  // A write clears a core's counter; a disagreement of that core counted at the same edge is
  // counted after the clear, so the counter then reads 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disagree_count <= '0;
      disagree_low_full <= '0;
    end else begin
      for (int core = 0; core < 3; core++) begin
        if (disagree_clear[core]) begin
          disagree_count[core] <= {15'd0, disagree_seen && disagree_seen_cores[core]};
          disagree_low_full[core] <= 1'b0;
        end else if (disagree_seen && disagree_seen_cores[core]
                     && !(disagree_low_full[core] && disagree_count[core][15:8] == 8'hFF)) begin
          disagree_count[core][7:0] <= disagree_count[core][7:0] + 8'd1;
          disagree_low_full[core] <= (disagree_count[core][7:0] == 8'hFE);
          if (disagree_low_full[core]) begin
            disagree_count[core][15:8] <= disagree_count[core][15:8] + 8'd1;
          end
        end
      end
    end
  end

  // watchdog
  // idle_cycles is 1 in the first cycle after a voted pulse, so wdog rises at the edge that ends
  // the WDOG-th cycle without one. The byte compares are made on the count of the next cycle and
  // registered, so they describe the current count when wdog is decided. WDOG is taken a cycle
  // late, with its zero test, so that both compare one value.
  assign idle_carry = {&idle_full[2:0], &idle_full[1:0], idle_full[0], 1'b1};

  always_comb begin
    idle_next = idle_cycles;
    idle_next_full = idle_full;
    if (voted) begin
      idle_next = 32'd1;
      idle_next_full = 4'b0000;
    end else if (!(&idle_full)) begin
      for (int index = 0; index < 4; index++) begin
        if (idle_carry[index]) begin
          idle_next[8 * index +: 8] = idle_cycles[8 * index +: 8] + 8'd1;
          idle_next_full[index] = (idle_cycles[8 * index +: 8] == 8'hFE);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= 32'd1;
      idle_full <= 4'b0000;
      idle_above <= 4'b0000;
      idle_equal <= 4'b1110;
      timeout_set <= 1'b0;
      wdog <= 1'b0;
    end else begin
      idle_cycles <= idle_next;
      idle_full <= idle_next_full;
      for (int index = 0; index < 4; index++) begin
        idle_above[index] <= idle_next[8 * index +: 8] > wdog_timeout[8 * index +: 8];
        idle_equal[index] <= idle_next[8 * index +: 8] == wdog_timeout[8 * index +: 8];
      end
      timeout_set <= (wdog_timeout != '0);
      if (voted) begin
        wdog <= 1'b0;
      end else if (timeout_set && byte_at_least(idle_above, idle_equal)) begin
        wdog <= 1'b1;
      end
    end
  end

endmodule
