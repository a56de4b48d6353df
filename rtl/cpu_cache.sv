module cpu_cache (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        lockstep,

  // read and capture
  input  logic        read_enable,
  input  logic [10:2] read_address,
  input  logic        capture_enable,

  // tag compare
  input  logic [31:2] compare_address,
  output logic [31:0] read_word,
  output logic        hit,
  output logic        line_match,

  // store write, the cycle after W
  input  logic        store_data_write,
  input  logic        store_tag_write,
  input  logic        store_tag_valid,
  input  logic        store_tag_trusted,
  input  logic [31:2] store_address,
  input  logic [31:0] store_data,
  input  logic [3:0]  store_strobes,

  // line fill
  input  logic        fill_select,
  input  logic        fill_write,
  input  logic        fill_last,
  input  logic [31:4] fill_line,
  input  logic [1:0]  fill_index,
  input  logic [31:0] fill_data,

  // tag sweep
  input  logic        sweep_write,
  input  logic [5:0]  sweep_address,
  input  logic        sweep_trusted
);

  logic        data_enable;
  logic        data_write;
  logic [8:0]  data_address;
  logic [31:0] data_in;
  logic [31:0] data_mask;
  logic [31:0] data_out;

  logic        tag_fill;
  logic        tag_enable;
  logic        tag_write;
  logic [5:0]  tag_address;
  logic        tag_valid;
  logic        tag_trusted;
  logic [31:0] tag_half;
  logic        half_select;
  logic [63:0] tag_in;
  logic [63:0] tag_mask;
  logic [63:0] sweep_mask;
  logic [63:0] tag_out;

  logic [63:0] tag_word;
  logic [31:0] tag_entry;
  logic        unused_tag_bits;

  // data macro
  assign data_write = fill_write || store_data_write;
  assign data_enable = data_write || read_enable;

  // the address and data pins follow fill_select, a register, rather than the late fill strobe from the memory
  // port, because no read or store write shares a cycle with a line in flight for this cache
  assign data_address = fill_select ? {fill_line[10:4], fill_index} : store_data_write ? store_address[10:2] : read_address;
  assign data_in = fill_select ? fill_data : store_data;
  assign data_mask = fill_select ? 32'hFFFF_FFFF : {{8{store_strobes[3]}}, {8{store_strobes[2]}}, {8{store_strobes[1]}}, {8{store_strobes[0]}}};

  sram_512x32 u_data (
    .clk(clk),
    .enable(data_enable),
    .write(data_write),
    .address(data_address),
    .write_data(data_in),
    .write_mask(data_mask),
    .read_data(data_out)
  );

  // tag macro, two lines a word
  assign tag_fill = fill_write && fill_last;
  assign tag_write = sweep_write || tag_fill || store_tag_write;
  assign tag_enable = tag_write || read_enable;
  assign tag_address = sweep_write ? sweep_address : fill_select ? fill_line[10:5] : store_tag_write ? store_address[10:5] : read_address[10:5];
  assign tag_valid = fill_select || store_tag_valid;
  assign tag_trusted = fill_select ? lockstep : store_tag_trusted;
  assign tag_half = {9'd0, tag_trusted, tag_valid, fill_select ? fill_line[31:11] : store_address[31:11]};
  assign half_select = fill_select ? fill_line[4] : store_address[4];
  assign sweep_mask = sweep_trusted ? {9'd0, 1'b1, 31'd0, 1'b1, 22'd0} : {10'd0, 1'b1, 31'd0, 1'b1, 21'd0};
  assign tag_in = sweep_write ? 64'd0 : {tag_half, tag_half};
  assign tag_mask = sweep_write ? sweep_mask : half_select ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};

  sram_64x64 u_tag (
    .clk(clk),
    .enable(tag_enable),
    .write(tag_write),
    .address(tag_address),
    .write_data(tag_in),
    .write_mask(tag_mask),
    .read_data(tag_out)
  );

  // capture at the macro outputs
  cpu_gated_register #(
    .WIDTH(96)
  ) u_capture (
    .clk(clk),
    .scan_en(scan_en),
    .enable(capture_enable),
    .d({tag_out, data_out}),
    .q({tag_word, read_word})
  );

  // tag compare
  assign tag_entry = compare_address[4] ? tag_word[63:32] : tag_word[31:0];
  assign line_match = tag_entry[21] && tag_entry[20:0] == compare_address[31:11];
  assign hit = line_match && (tag_entry[22] || !lockstep);

  // port sharing
  assert property (@(posedge clk) fill_write |-> fill_select);
  assert property (@(posedge clk) fill_select |-> !read_enable && !store_data_write && !store_tag_write);
  assert property (@(posedge clk) sweep_write |-> !store_tag_write);

  assign unused_tag_bits = ^{tag_entry[31:23], compare_address[10:5], compare_address[3:2]};

endmodule
