module cpu_store_queue
  import kunming_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // entry from W
  input  logic                  push,
  input  logic [31:0]           push_address,
  input  logic [31:0]           push_data,
  input  logic [3:0]            push_strobes,
  output logic                  full,
  output logic                  empty,

  // verdicts and recovery
  input  logic                  vote,
  input  logic                  flush,
  input  logic                  clear,

  // store port
  output logic                  head_valid,
  output logic [SQ_ENTRY_W-1:0] head_entry,
  input  logic                  pop,

  // error injection
  input  logic                  inject_entry,
  input  logic                  inject_pointer,
  input  logic [6:0]            inject_bit,
  output logic                  error
);

  // one-hot pointers, each with an even parity bit that is only ever rotated with it
  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] vote_pointer;
  logic [DEPTH-1:0] tail;
  logic             head_parity;
  logic             vote_parity;
  logic             tail_parity;

  logic [DEPTH-1:0] head_next;
  logic [DEPTH-1:0] vote_pointer_next;
  logic [DEPTH-1:0] tail_next;
  logic             tail_parity_next;

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] voted;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] voted_next;

  logic [SQ_ENTRY_W-1:0] entries [DEPTH];
  logic [SQ_ENTRY_W-1:0] new_entry;
  logic [SQ_ENTRY_W-1:0] entry_flip;
  logic [DEPTH-1:0]      pointer_flip;

  logic pop_accept;
  logic vote_accept;
  logic push_accept;
  logic pointer_fault;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] pointer);
    rotate = {pointer[DEPTH-2:0], pointer[DEPTH-1]};
  endfunction

  assign new_entry[Q_STRB_HI:Q_STRB_LO] = push_strobes;
  assign new_entry[Q_DATA_HI:Q_DATA_LO] = push_data;
  assign new_entry[Q_ADDR_HI:Q_ADDR_LO] = push_address;
  assign new_entry[Q_PARITY] = ^{push_strobes, push_data, push_address};

  assign entry_flip = SQ_ENTRY_W'(1) << inject_bit;
  assign pointer_flip = DEPTH'(1) << inject_bit[2:0];

  // status
  assign full = |(tail & valid);
  assign empty = !(|valid);
  // A queue whose pointers failed their check offers no head, so that the memory port sends the
  // other members' stores and never a stale entry that this pointer happens to select.
  assign head_valid = |(head & valid & voted) && !pointer_fault && !error;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head[i]) begin
        head_entry = head_entry | entries[i];
      end
    end
  end

  // pointer and flag updates
  assign pop_accept = pop && head_valid;
  assign vote_accept = vote && |(vote_pointer & valid & ~voted);
  assign push_accept = push && !full;

  always_comb begin
    valid_next = valid;
    voted_next = voted;
    head_next = head;
    vote_pointer_next = vote_pointer;
    tail_next = tail;
    tail_parity_next = tail_parity;

    if (pop_accept) begin
      valid_next = valid_next & ~head;
      voted_next = voted_next & ~head;
      head_next = rotate(head);
    end

    if (vote_accept) begin
      voted_next = voted_next | vote_pointer;
      vote_pointer_next = rotate(vote_pointer);
    end

    if (push_accept) begin
      valid_next = valid_next | tail;
      tail_next = rotate(tail);
    end

    if (inject_pointer) begin
      head_next = head_next ^ pointer_flip;
    end

    // unvoted entries go, and the tail falls back to the oldest of them
    if (flush) begin
      valid_next = valid_next & voted_next;
      tail_next = vote_pointer_next;
      tail_parity_next = vote_parity;
    end

    if (clear) begin
      valid_next = '0;
      voted_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= DEPTH'(1);
      vote_pointer <= DEPTH'(1);
      tail <= DEPTH'(1);
      head_parity <= 1'b1;
      vote_parity <= 1'b1;
      tail_parity <= 1'b1;
      valid <= '0;
      voted <= '0;
    end else if (clear) begin
      head <= DEPTH'(1);
      vote_pointer <= DEPTH'(1);
      tail <= DEPTH'(1);
      head_parity <= 1'b1;
      vote_parity <= 1'b1;
      tail_parity <= 1'b1;
      valid <= '0;
      voted <= '0;
    end else begin
      head <= head_next;
      vote_pointer <= vote_pointer_next;
      tail <= tail_next;
      tail_parity <= tail_parity_next;
      valid <= valid_next;
      voted <= voted_next;
    end
  end

  // pointer check
  assign pointer_fault = (^head != head_parity) || (^vote_pointer != vote_parity) || (^tail != tail_parity);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else if (clear) begin
      error <= 1'b0;
    end else if (pointer_fault) begin
      error <= 1'b1;
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  write_new;
    logic                  write_flip;
    logic [SQ_ENTRY_W-1:0] entry_d;

    assign write_new = push_accept && tail[i];
    assign write_flip = inject_entry && head[i] && valid[i];
    assign entry_d = write_new ? new_entry : entries[i] ^ entry_flip;

    cpu_gated_register #(
      .WIDTH(SQ_ENTRY_W)
    ) u_entry (
      .clk(clk),
      .scan_en(scan_en),
      .enable(write_new || write_flip),
      .d(entry_d),
      .q(entries[i])
    );
  end

endmodule
