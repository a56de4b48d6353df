module mem_port_read_vote (
  input  logic [2:0]        members,
  input  logic [2:0]        rd_req,
  input  logic [2:0][1:0]   rd_kind,
  input  logic [2:0][31:0]  rd_addr,

  // voted request
  output logic              request,
  output logic [1:0]        kind,
  output logic [31:0]       address,
  output logic [2:0]        source,

  // disagreement
  output logic              disagree,
  output logic [2:0]        disagree_mask,
  output logic              rollback
);

  logic [2:0][34:0] vector;
  logic [34:0]      chosen;
  logic [2:0]       source_core;
  logic             equal01;
  logic             equal02;
  logic             equal12;

  // kind and address count only while the core requests, so idle members always agree
  always_comb begin
    for (int core = 0; core < 3; core++) begin
      vector[core] = rd_req[core] ? {1'b1, rd_kind[core], rd_addr[core]} : '0;
    end
  end

  assign equal01 = (vector[0] == vector[1]);
  assign equal02 = (vector[0] == vector[2]);
  assign equal12 = (vector[1] == vector[2]);

  always_comb begin
    source_core = 3'b000;
    disagree = 1'b0;
    disagree_mask = 3'b000;
    rollback = 1'b0;
    unique case (members)
      3'b111: begin
        if (equal01) begin
          source_core = 3'b001;
          disagree = !equal02;
          disagree_mask = equal02 ? 3'b000 : 3'b100;
        end else if (equal02) begin
          source_core = 3'b001;
          disagree = 1'b1;
          disagree_mask = 3'b010;
        end else if (equal12) begin
          source_core = 3'b010;
          disagree = 1'b1;
          disagree_mask = 3'b001;
        end else begin
          disagree = 1'b1;
          disagree_mask = members;
          rollback = 1'b1;
        end
      end

      3'b011: begin
        source_core = equal01 ? 3'b001 : 3'b000;
        disagree = !equal01;
        rollback = !equal01;
        disagree_mask = equal01 ? 3'b000 : members;
      end

      3'b101: begin
        source_core = equal02 ? 3'b001 : 3'b000;
        disagree = !equal02;
        rollback = !equal02;
        disagree_mask = equal02 ? 3'b000 : members;
      end

      3'b110: begin
        source_core = equal12 ? 3'b010 : 3'b000;
        disagree = !equal12;
        rollback = !equal12;
        disagree_mask = equal12 ? 3'b000 : members;
      end

      3'b001: source_core = 3'b001;
      3'b010: source_core = 3'b010;
      3'b100: source_core = 3'b100;
      default: source_core = 3'b000;
    endcase
  end

  always_comb begin
    chosen = '0;
    for (int core = 0; core < 3; core++) begin
      if (source_core[core]) begin
        chosen = vector[core];
      end
    end
  end

  assign source = chosen[34] ? source_core : 3'b000;

  assign request = chosen[34];
  assign kind = chosen[33:32];
  assign address = chosen[31:0];

endmodule
