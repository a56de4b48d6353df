module kunming
  import kunming_pkg::*;
#(
  // two entries bring the cell count nearest the planned 33,500
  parameter int SQ_DEPTH = 2
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [1:0] mode_sel,
  input  wire       upset_in,
  output wire       fault_irq,
  output wire       wdog,
  input  wire       scan_en,
  input  wire       test_mode,
  input  wire       spi_sck,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  inout  wire [15:0] gpio,
  output wire       mem_clk,
  inout  wire [7:0] mem_ad,
  output wire [1:0] mem_cs_n,
  output wire       mem_we_n,
  output wire       mem_ale,
  input  wire       mem_wait
);

  // pad side
  logic                        clk_core;
  logic                        rst_n_core;
  logic [1:0]                  mode_sel_core;
  logic                        upset_in_core;
  logic                        scan_en_core;
  logic                        test_mode_core;
  logic                        spi_sck_core;
  logic                        spi_cs_n_core;
  logic                        spi_mosi_core;
  logic                        mem_wait_core;
  logic                        fault_irq_core;
  logic                        wdog_core;
  logic                        spi_miso_core;
  logic                        mem_clk_core;
  logic [1:0]                  mem_cs_n_core;
  logic                        mem_we_n_core;
  logic                        mem_ale_core;
  logic [7:0]                  mem_ad_out;
  logic [7:0]                  mem_ad_oe;
  logic [7:0]                  mem_ad_in;
  logic [15:0]                 gpio_in;
  logic [15:0]                 gpio_out;
  logic [15:0]                 gpio_oe;
  logic [15:8]                 gpio_pad_out;
  logic [15:0]                 gpio_pad_oe;

  // scan ports, named for the chain stitching script
  logic                        scan_in_0;
  logic                        scan_in_1;
  logic                        scan_in_2;
  logic                        scan_in_3;
  logic                        scan_in_4;
  logic                        scan_in_5;
  logic                        scan_in_6;
  logic                        scan_in_7;
  logic                        scan_out_0;
  logic                        scan_out_1;
  logic                        scan_out_2;
  logic                        scan_out_3;
  logic                        scan_out_4;
  logic                        scan_out_5;
  logic                        scan_out_6;
  logic                        scan_out_7;

  // clocks and resets
  logic                        rst_sync_n;
  logic                        spi_clk;
  logic                        spi_frame_rst_n;
  logic                        spi_rst_n;
  logic                        bus_launch;
  logic                        bus_sample;
  logic [1:0]                  mode_sel_sync;
  logic                        upset_sync;

  // cores
  logic [2:0]                  core_idle;
  logic [2:0]                  core_halted;
  logic [2:0]                  core_sq_error;
  logic [2:0]                  ihit;
  logic [2:0]                  dhit;
  logic [2:0]                  group_ihit;
  logic [2:0]                  group_dhit;
  logic [2:0][BUNDLE_W-1:0]    retire_bundle;
  logic [2:0]                  verdict_valid;
  logic [2:0]                  verdict_ok;
  logic [2:0]                  verdict_store;
  logic [2:0]                  rd_req;
  logic [2:0][1:0]             rd_kind;
  logic [2:0][31:0]            rd_addr;
  logic [2:0]                  rd_taken;
  logic [2:0]                  fill_valid;
  logic [2:0][1:0]             fill_index;
  logic [2:0][31:0]            fill_data;
  logic [2:0]                  fill_last;
  logic [2:0]                  sq_head_valid;
  logic [2:0][SQ_ENTRY_W-1:0]  sq_head;
  logic [2:0]                  sq_pop;

  // mode control
  logic [1:0]                  mode;
  logic [2:0]                  active;
  logic [2:0]                  lockstep;
  logic [2:0][1:0]             hart_id_read;
  logic [2:0]                  hold_fetch;
  logic [2:0]                  flush;
  logic [2:0]                  sq_clear;
  logic [2:0]                  sweep_start;
  logic [2:0]                  sweep_trusted;
  logic [2:0]                  load_state;
  logic [2:0]                  restart;
  logic [31:0]                 restart_pc;
  logic                        scrub_start;
  logic                        reject_clear;
  logic                        mode_changed;
  logic                        change_pending;
  logic                        group_stopped;
  logic                        disagree_event;
  logic [2:0]                  disagree_cores;
  logic [1:0]                  mode_sel_sampled;

  // voter
  logic                        disagree;
  logic [2:0]                  disagree_mask;
  logic                        rollback;
  logic                        voter_empty;
  logic                        voted;
  logic                        voted_uncached;
  logic                        scrub_busy;
  logic                        shadow_error;
  logic [STATE_W-1:0]          resync_state;
  logic [63:0]                 cycle_count;

  // memory port
  logic                        req_disagree;
  logic [2:0]                  req_disagree_mask;
  logic                        req_rollback;
  logic                        store_uncorrectable;
  logic                        mem_idle;

  // monitor and registers
  logic                        override_enable;
  logic [1:0]                  override_mode;
  logic                        monitor_enable;
  logic [1:0]                  monitor_mode;
  logic [31:0]                 release_vector;
  logic [31:0]                 window;
  logic [31:0]                 thresh0;
  logic [31:0]                 thresh1;
  logic [31:0]                 thresh2;
  logic [31:0]                 wdog_timeout;
  logic [31:0]                 events;
  logic [31:0]                 last_events;
  logic [2:0][15:0]            disagree_count;
  logic [2:0]                  disagree_clear;
  logic [2:0]                  inject_retire;
  logic [2:0]                  inject_sq;
  logic [2:0]                  inject_sq_pointer;
  logic                        inject_shadow;
  logic [3:0]                  inject_word;
  logic [6:0]                  inject_bit;

  // input pads
  pad_in u_pad_clk (
    .pad(clk),
    .to_core(clk_core)
  );

  pad_in u_pad_rst_n (
    .pad(rst_n),
    .to_core(rst_n_core)
  );

  pad_in u_pad_mode_sel_0 (
    .pad(mode_sel[0]),
    .to_core(mode_sel_core[0])
  );

  pad_in u_pad_mode_sel_1 (
    .pad(mode_sel[1]),
    .to_core(mode_sel_core[1])
  );

  pad_in u_pad_upset_in (
    .pad(upset_in),
    .to_core(upset_in_core)
  );

  pad_in u_pad_scan_en (
    .pad(scan_en),
    .to_core(scan_en_core)
  );

  pad_in u_pad_test_mode (
    .pad(test_mode),
    .to_core(test_mode_core)
  );

  pad_in u_pad_spi_sck (
    .pad(spi_sck),
    .to_core(spi_sck_core)
  );

  pad_in u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .to_core(spi_cs_n_core)
  );

  pad_in u_pad_spi_mosi (
    .pad(spi_mosi),
    .to_core(spi_mosi_core)
  );

  pad_in u_pad_mem_wait (
    .pad(mem_wait),
    .to_core(mem_wait_core)
  );

  // output pads
  pad_out u_pad_fault_irq (
    .pad(fault_irq),
    .from_core(fault_irq_core)
  );

  pad_out u_pad_wdog (
    .pad(wdog),
    .from_core(wdog_core)
  );

  pad_out u_pad_spi_miso (
    .pad(spi_miso),
    .from_core(spi_miso_core)
  );

  pad_out u_pad_mem_clk (
    .pad(mem_clk),
    .from_core(mem_clk_core)
  );

  pad_out u_pad_mem_cs_n_0 (
    .pad(mem_cs_n[0]),
    .from_core(mem_cs_n_core[0])
  );

  pad_out u_pad_mem_cs_n_1 (
    .pad(mem_cs_n[1]),
    .from_core(mem_cs_n_core[1])
  );

  pad_out u_pad_mem_we_n (
    .pad(mem_we_n),
    .from_core(mem_we_n_core)
  );

  pad_out u_pad_mem_ale (
    .pad(mem_ale),
    .from_core(mem_ale_core)
  );

  // memory bus pads
  pad_bus u_pad_mem_ad_0 (
    .pad(mem_ad[0]),
    .from_core(mem_ad_out[0]),
    .output_enable(mem_ad_oe[0]),
    .to_core(mem_ad_in[0])
  );

  pad_bus u_pad_mem_ad_1 (
    .pad(mem_ad[1]),
    .from_core(mem_ad_out[1]),
    .output_enable(mem_ad_oe[1]),
    .to_core(mem_ad_in[1])
  );

  pad_bus u_pad_mem_ad_2 (
    .pad(mem_ad[2]),
    .from_core(mem_ad_out[2]),
    .output_enable(mem_ad_oe[2]),
    .to_core(mem_ad_in[2])
  );

  pad_bus u_pad_mem_ad_3 (
    .pad(mem_ad[3]),
    .from_core(mem_ad_out[3]),
    .output_enable(mem_ad_oe[3]),
    .to_core(mem_ad_in[3])
  );

  pad_bus u_pad_mem_ad_4 (
    .pad(mem_ad[4]),
    .from_core(mem_ad_out[4]),
    .output_enable(mem_ad_oe[4]),
    .to_core(mem_ad_in[4])
  );

  pad_bus u_pad_mem_ad_5 (
    .pad(mem_ad[5]),
    .from_core(mem_ad_out[5]),
    .output_enable(mem_ad_oe[5]),
    .to_core(mem_ad_in[5])
  );

  pad_bus u_pad_mem_ad_6 (
    .pad(mem_ad[6]),
    .from_core(mem_ad_out[6]),
    .output_enable(mem_ad_oe[6]),
    .to_core(mem_ad_in[6])
  );

  pad_bus u_pad_mem_ad_7 (
    .pad(mem_ad[7]),
    .from_core(mem_ad_out[7]),
    .output_enable(mem_ad_oe[7]),
    .to_core(mem_ad_in[7])
  );

  // gpio pads
  pad_inout u_pad_gpio_0 (
    .pad(gpio[0]),
    .from_core(gpio_out[0]),
    .output_enable(gpio_pad_oe[0]),
    .to_core(scan_in_0)
  );

  pad_inout u_pad_gpio_1 (
    .pad(gpio[1]),
    .from_core(gpio_out[1]),
    .output_enable(gpio_pad_oe[1]),
    .to_core(scan_in_1)
  );

  pad_inout u_pad_gpio_2 (
    .pad(gpio[2]),
    .from_core(gpio_out[2]),
    .output_enable(gpio_pad_oe[2]),
    .to_core(scan_in_2)
  );

  pad_inout u_pad_gpio_3 (
    .pad(gpio[3]),
    .from_core(gpio_out[3]),
    .output_enable(gpio_pad_oe[3]),
    .to_core(scan_in_3)
  );

  pad_inout u_pad_gpio_4 (
    .pad(gpio[4]),
    .from_core(gpio_out[4]),
    .output_enable(gpio_pad_oe[4]),
    .to_core(scan_in_4)
  );

  pad_inout u_pad_gpio_5 (
    .pad(gpio[5]),
    .from_core(gpio_out[5]),
    .output_enable(gpio_pad_oe[5]),
    .to_core(scan_in_5)
  );

  pad_inout u_pad_gpio_6 (
    .pad(gpio[6]),
    .from_core(gpio_out[6]),
    .output_enable(gpio_pad_oe[6]),
    .to_core(scan_in_6)
  );

  pad_inout u_pad_gpio_7 (
    .pad(gpio[7]),
    .from_core(gpio_out[7]),
    .output_enable(gpio_pad_oe[7]),
    .to_core(scan_in_7)
  );

  pad_inout u_pad_gpio_8 (
    .pad(gpio[8]),
    .from_core(gpio_pad_out[8]),
    .output_enable(gpio_pad_oe[8]),
    .to_core(gpio_in[8])
  );

  pad_inout u_pad_gpio_9 (
    .pad(gpio[9]),
    .from_core(gpio_pad_out[9]),
    .output_enable(gpio_pad_oe[9]),
    .to_core(gpio_in[9])
  );

  pad_inout u_pad_gpio_10 (
    .pad(gpio[10]),
    .from_core(gpio_pad_out[10]),
    .output_enable(gpio_pad_oe[10]),
    .to_core(gpio_in[10])
  );

  pad_inout u_pad_gpio_11 (
    .pad(gpio[11]),
    .from_core(gpio_pad_out[11]),
    .output_enable(gpio_pad_oe[11]),
    .to_core(gpio_in[11])
  );

  pad_inout u_pad_gpio_12 (
    .pad(gpio[12]),
    .from_core(gpio_pad_out[12]),
    .output_enable(gpio_pad_oe[12]),
    .to_core(gpio_in[12])
  );

  pad_inout u_pad_gpio_13 (
    .pad(gpio[13]),
    .from_core(gpio_pad_out[13]),
    .output_enable(gpio_pad_oe[13]),
    .to_core(gpio_in[13])
  );

  pad_inout u_pad_gpio_14 (
    .pad(gpio[14]),
    .from_core(gpio_pad_out[14]),
    .output_enable(gpio_pad_oe[14]),
    .to_core(gpio_in[14])
  );

  pad_inout u_pad_gpio_15 (
    .pad(gpio[15]),
    .from_core(gpio_pad_out[15]),
    .output_enable(gpio_pad_oe[15]),
    .to_core(gpio_in[15])
  );

  // supply pads
  (* keep *)
  pad_vdd u_pad_vdd_0 ();

  (* keep *)
  pad_vdd u_pad_vdd_1 ();

  (* keep *)
  pad_vdd u_pad_vdd_2 ();

  (* keep *)
  pad_vdd u_pad_vdd_3 ();

  (* keep *)
  pad_vdd u_pad_vdd_4 ();

  (* keep *)
  pad_vdd u_pad_vdd_5 ();

  (* keep *)
  pad_vdd u_pad_vdd_6 ();

  (* keep *)
  pad_vdd u_pad_vdd_7 ();

  (* keep *)
  pad_vss u_pad_vss_0 ();

  (* keep *)
  pad_vss u_pad_vss_1 ();

  (* keep *)
  pad_vss u_pad_vss_2 ();

  (* keep *)
  pad_vss u_pad_vss_3 ();

  (* keep *)
  pad_vss u_pad_vss_4 ();

  (* keep *)
  pad_vss u_pad_vss_5 ();

  (* keep *)
  pad_vss u_pad_vss_6 ();

  (* keep *)
  pad_vss u_pad_vss_7 ();

  (* keep *)
  pad_vss u_pad_vss_8 ();

  (* keep *)
  pad_iovdd u_pad_iovdd_0 ();

  (* keep *)
  pad_iovdd u_pad_iovdd_1 ();

  (* keep *)
  pad_iovdd u_pad_iovdd_2 ();

  (* keep *)
  pad_iovdd u_pad_iovdd_3 ();

  (* keep *)
  pad_iovdd u_pad_iovdd_4 ();

  (* keep *)
  pad_iovdd u_pad_iovdd_5 ();

  (* keep *)
  pad_iovss u_pad_iovss_0 ();

  (* keep *)
  pad_iovss u_pad_iovss_1 ();

  (* keep *)
  pad_iovss u_pad_iovss_2 ();

  (* keep *)
  pad_iovss u_pad_iovss_3 ();

  (* keep *)
  pad_iovss u_pad_iovss_4 ();

  (* keep *)
  pad_iovss u_pad_iovss_5 ();

  // test mode
  // gpio[15:8] carry the scan outputs and gpio[7:0] the scan inputs. The scan_out nets
  // are tied low here and reconnected to the chain ends when the chains are stitched.
  assign scan_out_0 = 1'b0;
  assign scan_out_1 = 1'b0;
  assign scan_out_2 = 1'b0;
  assign scan_out_3 = 1'b0;
  assign scan_out_4 = 1'b0;
  assign scan_out_5 = 1'b0;
  assign scan_out_6 = 1'b0;
  assign scan_out_7 = 1'b0;

  assign gpio_in[0] = scan_in_0;
  assign gpio_in[1] = scan_in_1;
  assign gpio_in[2] = scan_in_2;
  assign gpio_in[3] = scan_in_3;
  assign gpio_in[4] = scan_in_4;
  assign gpio_in[5] = scan_in_5;
  assign gpio_in[6] = scan_in_6;
  assign gpio_in[7] = scan_in_7;

  assign gpio_pad_oe[7:0] = gpio_oe[7:0] & {8{~test_mode_core}};
  assign gpio_pad_oe[15:8] = gpio_oe[15:8] | {8{test_mode_core}};

  (* keep *)
  test_mux u_test_mux_0 (
    .functional(gpio_out[8]),
    .scan(scan_out_0),
    .select(test_mode_core),
    .out(gpio_pad_out[8])
  );

  (* keep *)
  test_mux u_test_mux_1 (
    .functional(gpio_out[9]),
    .scan(scan_out_1),
    .select(test_mode_core),
    .out(gpio_pad_out[9])
  );

  (* keep *)
  test_mux u_test_mux_2 (
    .functional(gpio_out[10]),
    .scan(scan_out_2),
    .select(test_mode_core),
    .out(gpio_pad_out[10])
  );

  (* keep *)
  test_mux u_test_mux_3 (
    .functional(gpio_out[11]),
    .scan(scan_out_3),
    .select(test_mode_core),
    .out(gpio_pad_out[11])
  );

  (* keep *)
  test_mux u_test_mux_4 (
    .functional(gpio_out[12]),
    .scan(scan_out_4),
    .select(test_mode_core),
    .out(gpio_pad_out[12])
  );

  (* keep *)
  test_mux u_test_mux_5 (
    .functional(gpio_out[13]),
    .scan(scan_out_5),
    .select(test_mode_core),
    .out(gpio_pad_out[13])
  );

  (* keep *)
  test_mux u_test_mux_6 (
    .functional(gpio_out[14]),
    .scan(scan_out_6),
    .select(test_mode_core),
    .out(gpio_pad_out[14])
  );

  (* keep *)
  test_mux u_test_mux_7 (
    .functional(gpio_out[15]),
    .scan(scan_out_7),
    .select(test_mode_core),
    .out(gpio_pad_out[15])
  );

  // synchronizers
  // mode_sel is sampled while rst_n is low, so its synchronizer is kept out of reset.
  sync_2ff u_sync_mode_sel_0 (
    .clk(clk_core),
    .rst_n(1'b1),
    .d(mode_sel_core[0]),
    .q(mode_sel_sync[0])
  );

  sync_2ff u_sync_mode_sel_1 (
    .clk(clk_core),
    .rst_n(1'b1),
    .d(mode_sel_core[1]),
    .q(mode_sel_sync[1])
  );

  sync_2ff u_sync_upset (
    .clk(clk_core),
    .rst_n(rst_sync_n),
    .d(upset_in_core),
    .q(upset_sync)
  );

  // clocks and resets
  clock_reset u_clkrst (
    .clk(clk_core),
    .rst_n(rst_n_core),
    .spi_sck(spi_sck_core),
    .spi_cs_n(spi_cs_n_core),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core),
    .rst_sync_n(rst_sync_n),
    .spi_clk(spi_clk),
    .spi_frame_rst_n(spi_frame_rst_n),
    .spi_rst_n(spi_rst_n),
    .bus_launch(bus_launch),
    .bus_sample(bus_sample),
    .mem_clk_out(mem_clk_core)
  );

  // cores
  cpu #(
    .HART_ID(0),
    .SQ_DEPTH(SQ_DEPTH)
  ) u_cpu0 (
    .clk(clk_core),
    .rst_n(rst_sync_n),
    .scan_en(scan_en_core),
    .lockstep(lockstep[0]),
    .hart_id_read(hart_id_read[0]),
    .hold_fetch(hold_fetch[0]),
    .flush(flush[0]),
    .sq_clear(sq_clear[0]),
    .sweep_start(sweep_start[0]),
    .sweep_trusted(sweep_trusted[0]),
    .load_state(load_state[0]),
    .restart(restart[0]),
    .restart_pc(restart_pc),
    .resync_state(resync_state),
    .cycle_count(cycle_count),
    .idle(core_idle[0]),
    .halted(core_halted[0]),
    .sq_error(core_sq_error[0]),
    .ihit(ihit[0]),
    .dhit(dhit[0]),
    .group_ihit(group_ihit[0]),
    .group_dhit(group_dhit[0]),
    .retire_bundle(retire_bundle[0]),
    .verdict_valid(verdict_valid[0]),
    .verdict_ok(verdict_ok[0]),
    .verdict_store(verdict_store[0]),
    .rd_req(rd_req[0]),
    .rd_kind(rd_kind[0]),
    .rd_addr(rd_addr[0]),
    .rd_taken(rd_taken[0]),
    .fill_valid(fill_valid[0]),
    .fill_index(fill_index[0]),
    .fill_data(fill_data[0]),
    .fill_last(fill_last[0]),
    .sq_head_valid(sq_head_valid[0]),
    .sq_head(sq_head[0]),
    .sq_pop(sq_pop[0]),
    .inject_retire(inject_retire[0]),
    .inject_sq(inject_sq[0]),
    .inject_sq_pointer(inject_sq_pointer[0]),
    .inject_bit(inject_bit)
  );

  cpu #(
    .HART_ID(1),
    .SQ_DEPTH(SQ_DEPTH)
  ) u_cpu1 (
    .clk(clk_core),
    .rst_n(rst_sync_n),
    .scan_en(scan_en_core),
    .lockstep(lockstep[1]),
    .hart_id_read(hart_id_read[1]),
    .hold_fetch(hold_fetch[1]),
    .flush(flush[1]),
    .sq_clear(sq_clear[1]),
    .sweep_start(sweep_start[1]),
    .sweep_trusted(sweep_trusted[1]),
    .load_state(load_state[1]),
    .restart(restart[1]),
    .restart_pc(restart_pc),
    .resync_state(resync_state),
    .cycle_count(cycle_count),
    .idle(core_idle[1]),
    .halted(core_halted[1]),
    .sq_error(core_sq_error[1]),
    .ihit(ihit[1]),
    .dhit(dhit[1]),
    .group_ihit(group_ihit[1]),
    .group_dhit(group_dhit[1]),
    .retire_bundle(retire_bundle[1]),
    .verdict_valid(verdict_valid[1]),
    .verdict_ok(verdict_ok[1]),
    .verdict_store(verdict_store[1]),
    .rd_req(rd_req[1]),
    .rd_kind(rd_kind[1]),
    .rd_addr(rd_addr[1]),
    .rd_taken(rd_taken[1]),
    .fill_valid(fill_valid[1]),
    .fill_index(fill_index[1]),
    .fill_data(fill_data[1]),
    .fill_last(fill_last[1]),
    .sq_head_valid(sq_head_valid[1]),
    .sq_head(sq_head[1]),
    .sq_pop(sq_pop[1]),
    .inject_retire(inject_retire[1]),
    .inject_sq(inject_sq[1]),
    .inject_sq_pointer(inject_sq_pointer[1]),
    .inject_bit(inject_bit)
  );

  cpu #(
    .HART_ID(2),
    .SQ_DEPTH(SQ_DEPTH)
  ) u_cpu2 (
    .clk(clk_core),
    .rst_n(rst_sync_n),
    .scan_en(scan_en_core),
    .lockstep(lockstep[2]),
    .hart_id_read(hart_id_read[2]),
    .hold_fetch(hold_fetch[2]),
    .flush(flush[2]),
    .sq_clear(sq_clear[2]),
    .sweep_start(sweep_start[2]),
    .sweep_trusted(sweep_trusted[2]),
    .load_state(load_state[2]),
    .restart(restart[2]),
    .restart_pc(restart_pc),
    .resync_state(resync_state),
    .cycle_count(cycle_count),
    .idle(core_idle[2]),
    .halted(core_halted[2]),
    .sq_error(core_sq_error[2]),
    .ihit(ihit[2]),
    .dhit(dhit[2]),
    .group_ihit(group_ihit[2]),
    .group_dhit(group_dhit[2]),
    .retire_bundle(retire_bundle[2]),
    .verdict_valid(verdict_valid[2]),
    .verdict_ok(verdict_ok[2]),
    .verdict_store(verdict_store[2]),
    .rd_req(rd_req[2]),
    .rd_kind(rd_kind[2]),
    .rd_addr(rd_addr[2]),
    .rd_taken(rd_taken[2]),
    .fill_valid(fill_valid[2]),
    .fill_index(fill_index[2]),
    .fill_data(fill_data[2]),
    .fill_last(fill_last[2]),
    .sq_head_valid(sq_head_valid[2]),
    .sq_head(sq_head[2]),
    .sq_pop(sq_pop[2]),
    .inject_retire(inject_retire[2]),
    .inject_sq(inject_sq[2]),
    .inject_sq_pointer(inject_sq_pointer[2]),
    .inject_bit(inject_bit)
  );

  // voter
  voter u_voter (
    .clk(clk_core),
    .rst_n(rst_sync_n),
    .scan_en(scan_en_core),
    .mode(mode),
    .active(active),
    .retire_bundle(retire_bundle),
    .verdict_valid(verdict_valid),
    .verdict_ok(verdict_ok),
    .verdict_store(verdict_store),
    .disagree(disagree),
    .disagree_mask(disagree_mask),
    .rollback(rollback),
    .voter_empty(voter_empty),
    .voted(voted),
    .voted_uncached(voted_uncached),
    .scrub_start(scrub_start),
    .scrub_busy(scrub_busy),
    .shadow_error(shadow_error),
    .reject_clear(reject_clear),
    .resync_state(resync_state),
    .cycle_count(cycle_count),
    .inject_shadow(inject_shadow),
    .inject_word(inject_word),
    .inject_bit(inject_bit[5:0])
  );

  // mode control
  mode_ctrl u_mode (
    .clk(clk_core),
    .rst_n(rst_sync_n),
    .mode_sel(mode_sel_sync),
    .override_enable(override_enable),
    .override_mode(override_mode),
    .monitor_enable(monitor_enable),
    .monitor_mode(monitor_mode),
    .release_vector(release_vector),
    .core_idle(core_idle),
    .core_halted(core_halted),
    .core_sq_error(core_sq_error),
    .disagree(disagree),
    .disagree_mask(disagree_mask),
    .rollback(rollback),
    .voter_empty(voter_empty),
    .scrub_busy(scrub_busy),
    .shadow_error(shadow_error),
    .req_disagree(req_disagree),
    .req_disagree_mask(req_disagree_mask),
    .req_rollback(req_rollback),
    .store_uncorrectable(store_uncorrectable),
    .mem_idle(mem_idle),
    .ihit(ihit),
    .dhit(dhit),
    .group_ihit(group_ihit),
    .group_dhit(group_dhit),
    .mode(mode),
    .active(active),
    .lockstep(lockstep),
    .hart_id_read(hart_id_read),
    .hold_fetch(hold_fetch),
    .flush(flush),
    .sq_clear(sq_clear),
    .sweep_start(sweep_start),
    .sweep_trusted(sweep_trusted),
    .load_state(load_state),
    .restart(restart),
    .restart_pc(restart_pc),
    .scrub_start(scrub_start),
    .reject_clear(reject_clear),
    .mode_changed(mode_changed),
    .change_pending(change_pending),
    .group_stopped(group_stopped),
    .disagree_event(disagree_event),
    .disagree_cores(disagree_cores),
    .mode_sel_sampled(mode_sel_sampled)
  );

  // fault monitor
  fault_monitor u_monitor (
    .clk(clk_core),
    .rst_n(rst_sync_n),
    .disagree_event(disagree_event),
    .disagree_cores(disagree_cores),
    .upset(upset_sync),
    .voted(voted),
    .disagree_clear(disagree_clear),
    .window(window),
    .thresh0(thresh0),
    .thresh1(thresh1),
    .thresh2(thresh2),
    .wdog_timeout(wdog_timeout),
    .monitor_mode(monitor_mode),
    .events(events),
    .last_events(last_events),
    .disagree_count(disagree_count),
    .wdog(wdog_core)
  );

  // memory port
  // The bus outputs go from this unit's registers straight to their pads, with no
  // gate between, so that their delays to the south pads stay matched.
  mem_port u_mem (
    .clk(clk_core),
    .rst_n(rst_sync_n),
    .scan_en(scan_en_core),
    .mode(mode),
    .active(active),
    .rd_req(rd_req),
    .rd_kind(rd_kind),
    .rd_addr(rd_addr),
    .rd_taken(rd_taken),
    .fill_valid(fill_valid),
    .fill_index(fill_index),
    .fill_data(fill_data),
    .fill_last(fill_last),
    .sq_head_valid(sq_head_valid),
    .sq_head(sq_head),
    .sq_pop(sq_pop),
    .voted_uncached(voted_uncached),
    .restarted(reject_clear),
    .req_disagree(req_disagree),
    .req_disagree_mask(req_disagree_mask),
    .req_rollback(req_rollback),
    .store_uncorrectable(store_uncorrectable),
    .mem_idle(mem_idle),
    .bus_launch(bus_launch),
    .bus_sample(bus_sample),
    .mem_ad_out(mem_ad_out),
    .mem_ad_oe(mem_ad_oe),
    .mem_ad_in(mem_ad_in),
    .mem_cs_n(mem_cs_n_core),
    .mem_we_n(mem_we_n_core),
    .mem_ale(mem_ale_core),
    .mem_wait(mem_wait_core),
    .gpio_in(gpio_in),
    .gpio_out(gpio_out),
    .gpio_oe(gpio_oe)
  );

  // spi registers
  spi_regs u_spi (
    .clk(clk_core),
    .rst_n(rst_sync_n),
    .spi_clk(spi_clk),
    .spi_frame_rst_n(spi_frame_rst_n),
    .spi_rst_n(spi_rst_n),
    .spi_mosi(spi_mosi_core),
    .spi_miso(spi_miso_core),
    .mode(mode),
    .change_pending(change_pending),
    .active(active),
    .core_halted(core_halted),
    .group_stopped(group_stopped),
    .wdog(wdog_core),
    .mode_sel_sampled(mode_sel_sampled),
    .cycle_count(cycle_count[31:0]),
    .disagree_event(disagree_event),
    .mode_changed(mode_changed),
    .events(events),
    .last_events(last_events),
    .disagree_count(disagree_count),
    .override_enable(override_enable),
    .override_mode(override_mode),
    .monitor_enable(monitor_enable),
    .window(window),
    .thresh0(thresh0),
    .thresh1(thresh1),
    .thresh2(thresh2),
    .wdog_timeout(wdog_timeout),
    .release_vector(release_vector),
    .inject_retire(inject_retire),
    .inject_sq(inject_sq),
    .inject_sq_pointer(inject_sq_pointer),
    .inject_shadow(inject_shadow),
    .inject_word(inject_word),
    .inject_bit(inject_bit),
    .fault_irq(fault_irq_core),
    .disagree_clear(disagree_clear)
  );

endmodule
