module dtg_slice
  import dtg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out,

  input  logic        col_pre_valid,
  input  logic        col_pre_first,
  input  logic        col_pre_new,
  input  logic        col_valid,
  input  logic [31:0] col_code,

  input  logic [7:0]  cfg_threshold,
  input  logic [4:0]  cfg_depth,
  input  logic        cfg_clear,

  input  logic        mask_valid,
  input  logic [6:0]  mask_col,
  input  logic [63:0] mask_bits,

  output logic        ovr_valid,
  output logic        ovr_flag,

  input  logic        rdo_req,
  input  logic [6:0]  rdo_col,
  output logic        rdo_valid,
  output logic [63:0] rdo_data
);

  logic              pre_valid_q;
  logic              pre_first_q;
  logic              pre_new_q;
  logic              code_valid_q;
  logic [31:0]       code_q;
  logic [7:0]        threshold_q;
  logic [4:0]        depth_q;
  logic              clear_q;
  logic              mask_valid_q;
  logic              mask_port_clk;
  logic [6:0]        mask_col_q;
  logic [63:0]       mask_bits_q;
  logic              rdo_req_q;
  logic [6:0]        rdo_col_q;

  logic              history_read;
  logic [3:0]        history_read_slot;
  logic [4:0]        history_read_group;
  logic              count_read;
  logic [6:0]        read_column;
  logic              read_stage_valid;
  logic [6:0]        decode_column;
  logic              decode_reading;
  logic              read_aging;
  logic [3:0]        decode_slot;
  logic              add_valid;
  logic              write_valid;
  logic [6:0]        write_column;
  logic [7:0]        write_threshold;
  logic              flag_valid;
  logic              flag_first;
  logic              flag_last;
  logic [7:0]        written_limit;

  logic [31:0]       aged_code;
  logic [ROWS-1:0]   mask;
  logic [8*ROWS-1:0] count_wdata;

  logic [1:0]        update_read;
  logic [1:0]        update_write;
  logic [1:0]        readout_read;
  logic [1:0]        pair_busy;
  logic [1:0]        pair_ce;
  logic [5:0]        pair_addr [2];
  logic [255:0]      count_rdata0;
  logic [255:0]      count_rdata1;
  logic [255:0]      count_rdata2;
  logic [255:0]      count_rdata3;

  logic              hist0_ce;
  logic              hist0_we;
  logic [7:0]        hist0_addr;
  logic              hist1_ce;
  logic              hist1_we;
  logic [7:0]        hist1_addr;
  logic [127:0]      hist_wdata;
  logic [127:0]      hist0_rdata;
  logic [127:0]      hist1_rdata;

  logic              mask_ce;
  logic              mask_we;
  logic [6:0]        mask_addr;
  logic [63:0]       mask_wdata;
  logic [63:0]       mask_rdata;

  // chains are stitched after synthesis
  assign scan_out = 3'b000;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_valid_q <= 1'b0;
      code_valid_q <= 1'b0;
      clear_q <= 1'b0;
      mask_valid_q <= 1'b0;
      rdo_req_q <= 1'b0;
    end else begin
      pre_valid_q <= col_pre_valid;
      code_valid_q <= col_valid;
      clear_q <= cfg_clear;
      mask_valid_q <= mask_valid;
      rdo_req_q <= rdo_req;
    end
  end

  always_ff @(posedge clk) begin
    pre_first_q <= col_pre_first;
    pre_new_q <= col_pre_new;
    code_q <= col_code;
    threshold_q <= cfg_threshold;
    depth_q <= cfg_depth;
  end

  dtg_clock_gate u_mask_port_gate (
    .clk(clk),
    .enable(mask_valid),
    .scan_en(scan_en),
    .gated_clk(mask_port_clk)
  );

  always_ff @(posedge mask_port_clk) begin
    mask_col_q <= mask_col;
    mask_bits_q <= mask_bits;
  end

  always_ff @(posedge clk) begin
    if (rdo_req) begin
      rdo_col_q <= rdo_col;
    end
  end

  // column and spectrum sequencing
  dtg_slice_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .pre_valid(pre_valid_q),
    .pre_first(pre_first_q),
    .pre_new(pre_new_q),
    .code_valid(code_valid_q),
    .threshold(threshold_q),
    .depth(depth_q),
    .clear(clear_q),
    .history_read(history_read),
    .history_read_slot(history_read_slot),
    .history_read_group(history_read_group),
    .count_read(count_read),
    .read_column(read_column),
    .read_stage_valid(read_stage_valid),
    .read_aging(read_aging),
    .decode_column(decode_column),
    .decode_reading(decode_reading),
    .decode_slot(decode_slot),
    .add_valid(add_valid),
    .write_valid(write_valid),
    .write_column(write_column),
    .write_threshold(write_threshold),
    .flag_valid(flag_valid),
    .flag_first(flag_first),
    .flag_last(flag_last),
    .written_limit(written_limit)
  );

  // count update
  dtg_slice_update u_update (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .decode_valid(code_valid_q),
    .decode_reading(decode_reading),
    .decode_pair(decode_column[0]),
    .code(code_q),
    .aged_code(aged_code),
    .count_rdata0(count_rdata0),
    .count_rdata1(count_rdata1),
    .count_rdata2(count_rdata2),
    .count_rdata3(count_rdata3),
    .add_valid(add_valid),
    .threshold(write_threshold),
    .mask(mask),
    .flag_valid(flag_valid),
    .flag_first(flag_first),
    .flag_last(flag_last),
    .count_wdata(count_wdata),
    .ovr_valid(ovr_valid),
    .ovr_flag(ovr_flag)
  );

  // history ring
  dtg_slice_history u_history (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read(history_read),
    .read_slot(history_read_slot),
    .read_group(history_read_group),
    .column_valid(read_stage_valid),
    .column_entry(read_column[1:0]),
    .column_aging(read_aging),
    .code_valid(code_valid_q),
    .code_column(decode_column),
    .code_slot(decode_slot),
    .code(code_q),
    .hist0_ce(hist0_ce),
    .hist0_we(hist0_we),
    .hist0_addr(hist0_addr),
    .hist1_ce(hist1_ce),
    .hist1_we(hist1_we),
    .hist1_addr(hist1_addr),
    .hist_wdata(hist_wdata),
    .hist0_rdata(hist0_rdata),
    .hist1_rdata(hist1_rdata),
    .aged_code(aged_code)
  );

  // mask store
  dtg_slice_mask u_mask_store (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read(code_valid_q),
    .read_column(decode_column),
    .read_next(read_stage_valid),
    .mask_stage_valid(add_valid),
    .write_request(mask_valid_q),
    .write_column(mask_col_q),
    .write_bits(mask_bits_q),
    .mask_ce(mask_ce),
    .mask_we(mask_we),
    .mask_addr(mask_addr),
    .mask_wdata(mask_wdata),
    .mask_rdata(mask_rdata),
    .mask(mask)
  );

  // density readout
  dtg_slice_readout u_readout (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(rdo_req_q),
    .column(rdo_col_q),
    .written_limit(written_limit),
    .pair_busy(pair_busy),
    .read(readout_read),
    .count_rdata0(count_rdata0),
    .count_rdata1(count_rdata1),
    .count_rdata2(count_rdata2),
    .count_rdata3(count_rdata3),
    .rdo_valid(rdo_valid),
    .rdo_data(rdo_data)
  );

  // count store ports, pair 0 is C0 and C2, pair 1 is C1 and C3
  for (genvar pair = 0; pair < 2; pair++) begin : gen_pair
    assign update_read[pair] = count_read && read_column[0] == 1'(pair);
    assign update_write[pair] = write_valid && write_column[0] == 1'(pair);
    assign pair_busy[pair] = update_read[pair] || update_write[pair];
    assign pair_ce[pair] = pair_busy[pair] || readout_read[pair];
    assign pair_addr[pair] = update_write[pair] ? write_column[6:1] : (update_read[pair] ? read_column[6:1] : rdo_col_q[6:1]);
  end

  // checks start at the first reset, because a random start state breaks these invariants until then
  logic checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(update_read[0] && update_write[0]));
      assert (!(update_read[1] && update_write[1]));
      assert (!(readout_read[0] && pair_busy[0]));
      assert (!(readout_read[1] && pair_busy[1]));
      assert (col_valid == read_stage_valid);
    end
  end

  dtg_sram_64x256 u_count0 (
    .clk(clk),
    .ce(pair_ce[0]),
    .we(update_write[0]),
    .addr(pair_addr[0]),
    .wdata(count_wdata[255:0]),
    .rdata(count_rdata0)
  );

  dtg_sram_64x256 u_count1 (
    .clk(clk),
    .ce(pair_ce[1]),
    .we(update_write[1]),
    .addr(pair_addr[1]),
    .wdata(count_wdata[255:0]),
    .rdata(count_rdata1)
  );

  dtg_sram_64x256 u_count2 (
    .clk(clk),
    .ce(pair_ce[0]),
    .we(update_write[0]),
    .addr(pair_addr[0]),
    .wdata(count_wdata[511:256]),
    .rdata(count_rdata2)
  );

  dtg_sram_64x256 u_count3 (
    .clk(clk),
    .ce(pair_ce[1]),
    .we(update_write[1]),
    .addr(pair_addr[1]),
    .wdata(count_wdata[511:256]),
    .rdata(count_rdata3)
  );

  dtg_sram_256x128 u_hist0 (
    .clk(clk),
    .ce(hist0_ce),
    .we(hist0_we),
    .addr(hist0_addr),
    .wdata(hist_wdata),
    .rdata(hist0_rdata)
  );

  dtg_sram_256x128 u_hist1 (
    .clk(clk),
    .ce(hist1_ce),
    .we(hist1_we),
    .addr(hist1_addr),
    .wdata(hist_wdata),
    .rdata(hist1_rdata)
  );

  dtg_sram_128x64 u_mask (
    .clk(clk),
    .ce(mask_ce),
    .we(mask_we),
    .addr(mask_addr),
    .wdata(mask_wdata),
    .rdata(mask_rdata)
  );

endmodule
