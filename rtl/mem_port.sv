module mem_port
  import kunming_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [1:0]                  mode,
  input  logic [2:0]                  active,
  input  logic                        mode_changed,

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
  output logic                        mem_ad_oe,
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

endmodule
