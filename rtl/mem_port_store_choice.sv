module mem_port_store_choice
  import kunming_pkg::*;
(
  input  logic [2:0]                  members,
  input  logic [2:0]                  head_valid,
  input  logic [2:0][SQ_ENTRY_W-1:0]  head,

  output logic                        valid,
  output logic [SQ_ENTRY_W-1:0]       entry,
  output logic [2:0]                  pop,
  output logic                        uncorrectable,

  // target of the chosen entry
  output logic                        entry_gpio,
  output logic                        entry_empty
);

  logic [2:0] present;
  logic [2:0] parity_ok;
  logic       equal01;
  logic       equal02;
  logic       equal12;
  logic [SQ_ENTRY_W-1:0] majority;
  logic [2:0] head_gpio;
  logic [2:0] head_empty;
  logic       majority_gpio;
  logic       majority_empty;
  logic [2:0] source;

  assign present = members & head_valid;
  assign pop = present;

  // even parity over the whole entry
  always_comb begin
    for (int core = 0; core < 3; core++) begin
      parity_ok[core] = ~^head[core];
    end
  end

  assign equal01 = (head[0] == head[1]);
  assign equal02 = (head[0] == head[2]);
  assign equal12 = (head[1] == head[2]);

  // targets decoded beside the parity trees
  assign majority = (head[0] & head[1]) | (head[0] & head[2]) | (head[1] & head[2]);

  always_comb begin
    for (int core = 0; core < 3; core++) begin
      head_gpio[core] = (head[core][Q_ADDR_HI:12] == GPIO_BASE[31:12]);
      head_empty[core] = (head[core][Q_STRB_HI:Q_STRB_LO] == 4'b0000);
    end
  end

  assign majority_gpio = (majority[Q_ADDR_HI:12] == GPIO_BASE[31:12]);
  assign majority_empty = (majority[Q_STRB_HI:Q_STRB_LO] == 4'b0000);

  always_comb begin
    valid = 1'b0;
    source = 3'b000;
    uncorrectable = 1'b0;
    unique case (present)
      3'b111: begin
        valid = 1'b1;
      end

      3'b011: begin
        if (parity_ok[0] && (!parity_ok[1] || equal01)) begin
          valid = 1'b1;
          source = 3'b001;
        end else if (parity_ok[1] && !parity_ok[0]) begin
          valid = 1'b1;
          source = 3'b010;
        end else begin
          uncorrectable = 1'b1;
        end
      end

      3'b101: begin
        if (parity_ok[0] && (!parity_ok[2] || equal02)) begin
          valid = 1'b1;
          source = 3'b001;
        end else if (parity_ok[2] && !parity_ok[0]) begin
          valid = 1'b1;
          source = 3'b100;
        end else begin
          uncorrectable = 1'b1;
        end
      end

      3'b110: begin
        if (parity_ok[1] && (!parity_ok[2] || equal12)) begin
          valid = 1'b1;
          source = 3'b010;
        end else if (parity_ok[2] && !parity_ok[1]) begin
          valid = 1'b1;
          source = 3'b100;
        end else begin
          uncorrectable = 1'b1;
        end
      end

      3'b001: begin
        valid = parity_ok[0];
        source = 3'b001;
        uncorrectable = !parity_ok[0];
      end

      3'b010: begin
        valid = parity_ok[1];
        source = 3'b010;
        uncorrectable = !parity_ok[1];
      end

      3'b100: begin
        valid = parity_ok[2];
        source = 3'b100;
        uncorrectable = !parity_ok[2];
      end

      default: begin
        valid = 1'b0;
      end
    endcase
  end

  always_comb begin
    entry = majority;
    entry_gpio = majority_gpio;
    entry_empty = majority_empty;
    for (int core = 0; core < 3; core++) begin
      if (source[core]) begin
        entry = head[core];
        entry_gpio = head_gpio[core];
        entry_empty = head_empty[core];
      end
    end
  end

endmodule
