module dtg_top
  import dtg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_sdi,
  input  logic ring_strobe,
  output logic ring_sdo,
  input  logic [63:0] s_axis_spec_tdata,
  input  logic s_axis_spec_tvalid,
  input  logic s_axis_spec_tlast,
  output logic [63:0] m_axis_dens_tdata,
  output logic m_axis_dens_tvalid,
  output logic m_axis_dens_tlast,
  input  logic m_axis_dens_tready,
  output logic trig_pulse,
  output logic [47:0] trig_frame,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic core_reset_n;
  logic ring_reset_n;

  logic spec_valid;
  logic spec_last;
  logic [63:0] spec_data;

  logic [SLICES-1:0] col_pre_valid;
  logic col_pre_first;
  logic col_pre_new;
  logic [SLICES-1:0] col_valid;
  logic [31:0] col_code;
  logic [7:0] cfg_threshold;
  logic [4:0] cfg_depth;
  logic cfg_clear;
  logic [SLICES-1:0] mask_valid;
  logic [6:0] mask_col;
  logic [63:0] mask_bits;
  logic [SLICES-1:0] rdo_req;
  logic [6:0] rdo_col;
  logic dens_valid;
  logic dens_last;
  logic [63:0] dens_data;
  logic dens_credit;
  logic cfg_cmd_valid;
  logic [3:0] cfg_cmd_op;
  logic [11:0] cfg_cmd_addr;
  logic [63:0] cfg_cmd_data;
  logic cfg_sts_valid;
  logic [125:0] cfg_sts;
  logic frontend_trig_pulse;
  logic [47:0] frontend_trig_frame;

  logic [SLICES-1:0] slice_col_pre_valid;
  logic slice_col_pre_first;
  logic slice_col_pre_new;
  logic [SLICES-1:0] slice_col_valid;
  logic [31:0] slice_col_code;
  logic [7:0] slice_cfg_threshold;
  logic [4:0] slice_cfg_depth;
  logic slice_cfg_clear;
  logic [SLICES-1:0] slice_mask_valid;
  logic [6:0] slice_mask_col;
  logic [63:0] slice_mask_bits;
  logic [SLICES-1:0] slice_rdo_req;
  logic [6:0] slice_rdo_col;

  logic [SLICES-1:0] ovr_valid;
  logic [SLICES-1:0] ovr_flag;
  logic [SLICES-1:0] rdo_valid;
  logic [64*SLICES-1:0] rdo_data;

  logic [SLICES-1:0] frontend_ovr_valid;
  logic [SLICES-1:0] frontend_ovr_flag;
  logic [SLICES-1:0] frontend_rdo_valid;
  logic [64*SLICES-1:0] frontend_rdo_data;

  logic fifo_valid;
  logic fifo_last;
  logic [63:0] fifo_data;

  logic req;
  logic ack;
  logic [3:0] hold_opcode;
  logic [11:0] hold_address;
  logic [63:0] hold_data;
  logic [3:0] status_opcode;
  logic [25:0] status_counters;
  logic [63:0] status_data;

  logic mask_enable;
  logic mask_clk;
  logic dens_clk;

  logic [2:0] slice_scan_out [SLICES];
  logic [1:0] frontend_scan_out;

  // reset synchronizers
  dtg_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_async(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_reset_n)
  );

  dtg_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_async(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(ring_reset_n)
  );

  // spectrum input, west
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      spec_valid <= 1'b0;
    else
      spec_valid <= s_axis_spec_tvalid;
  end

  always_ff @(posedge clk) begin
    spec_last <= s_axis_spec_tlast;
    spec_data <= s_axis_spec_tdata;
  end

  // front-end
  dtg_frontend u_frontend (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[13:12]),
    .scan_out(frontend_scan_out),
    .spec_valid(spec_valid),
    .spec_last(spec_last),
    .spec_data(spec_data),
    .col_pre_valid(col_pre_valid),
    .col_pre_first(col_pre_first),
    .col_pre_new(col_pre_new),
    .col_valid(col_valid),
    .col_code(col_code),
    .cfg_threshold(cfg_threshold),
    .cfg_depth(cfg_depth),
    .cfg_clear(cfg_clear),
    .mask_valid(mask_valid),
    .mask_col(mask_col),
    .mask_bits(mask_bits),
    .ovr_valid(frontend_ovr_valid),
    .ovr_flag(frontend_ovr_flag),
    .rdo_req(rdo_req),
    .rdo_col(rdo_col),
    .rdo_valid(frontend_rdo_valid),
    .rdo_data(frontend_rdo_data),
    .dens_valid(dens_valid),
    .dens_last(dens_last),
    .dens_data(dens_data),
    .dens_credit(dens_credit),
    .cfg_cmd_valid(cfg_cmd_valid),
    .cfg_cmd_op(cfg_cmd_op),
    .cfg_cmd_addr(cfg_cmd_addr),
    .cfg_cmd_data(cfg_cmd_data),
    .cfg_sts_valid(cfg_sts_valid),
    .cfg_sts(cfg_sts),
    .trig_pulse(frontend_trig_pulse),
    .trig_frame(frontend_trig_frame)
  );

  // code, settings, mask and readout requests to the slices
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      slice_col_pre_valid <= '0;
      slice_col_valid <= '0;
      slice_cfg_clear <= 1'b0;
      slice_mask_valid <= '0;
      slice_rdo_req <= '0;
    end else begin
      slice_col_pre_valid <= col_pre_valid;
      slice_col_valid <= col_valid;
      slice_cfg_clear <= cfg_clear;
      slice_mask_valid <= mask_valid;
      slice_rdo_req <= rdo_req;
    end
  end

  always_ff @(posedge clk) begin
    slice_col_pre_first <= col_pre_first;
    slice_col_pre_new <= col_pre_new;
    slice_col_code <= col_code;
    slice_cfg_threshold <= cfg_threshold;
    slice_cfg_depth <= cfg_depth;
    slice_rdo_col <= rdo_col;
  end

  assign mask_enable = |mask_valid;

  dtg_clock_gate u_mask_gate (
    .clk(clk),
    .enable(mask_enable),
    .scan_en(scan_en),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    slice_mask_col <= mask_col;
    slice_mask_bits <= mask_bits;
  end

  // slices
  dtg_slice u_slice0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2:0]),
    .scan_out(slice_scan_out[0]),
    .col_pre_valid(slice_col_pre_valid[0]),
    .col_pre_first(slice_col_pre_first),
    .col_pre_new(slice_col_pre_new),
    .col_valid(slice_col_valid[0]),
    .col_code(slice_col_code),
    .cfg_threshold(slice_cfg_threshold),
    .cfg_depth(slice_cfg_depth),
    .cfg_clear(slice_cfg_clear),
    .mask_valid(slice_mask_valid[0]),
    .mask_col(slice_mask_col),
    .mask_bits(slice_mask_bits),
    .ovr_valid(ovr_valid[0]),
    .ovr_flag(ovr_flag[0]),
    .rdo_req(slice_rdo_req[0]),
    .rdo_col(slice_rdo_col),
    .rdo_valid(rdo_valid[0]),
    .rdo_data(rdo_data[63:0])
  );

  dtg_slice u_slice1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:3]),
    .scan_out(slice_scan_out[1]),
    .col_pre_valid(slice_col_pre_valid[1]),
    .col_pre_first(slice_col_pre_first),
    .col_pre_new(slice_col_pre_new),
    .col_valid(slice_col_valid[1]),
    .col_code(slice_col_code),
    .cfg_threshold(slice_cfg_threshold),
    .cfg_depth(slice_cfg_depth),
    .cfg_clear(slice_cfg_clear),
    .mask_valid(slice_mask_valid[1]),
    .mask_col(slice_mask_col),
    .mask_bits(slice_mask_bits),
    .ovr_valid(ovr_valid[1]),
    .ovr_flag(ovr_flag[1]),
    .rdo_req(slice_rdo_req[1]),
    .rdo_col(slice_rdo_col),
    .rdo_valid(rdo_valid[1]),
    .rdo_data(rdo_data[127:64])
  );

  dtg_slice u_slice2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[8:6]),
    .scan_out(slice_scan_out[2]),
    .col_pre_valid(slice_col_pre_valid[2]),
    .col_pre_first(slice_col_pre_first),
    .col_pre_new(slice_col_pre_new),
    .col_valid(slice_col_valid[2]),
    .col_code(slice_col_code),
    .cfg_threshold(slice_cfg_threshold),
    .cfg_depth(slice_cfg_depth),
    .cfg_clear(slice_cfg_clear),
    .mask_valid(slice_mask_valid[2]),
    .mask_col(slice_mask_col),
    .mask_bits(slice_mask_bits),
    .ovr_valid(ovr_valid[2]),
    .ovr_flag(ovr_flag[2]),
    .rdo_req(slice_rdo_req[2]),
    .rdo_col(slice_rdo_col),
    .rdo_valid(rdo_valid[2]),
    .rdo_data(rdo_data[191:128])
  );

  dtg_slice u_slice3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:9]),
    .scan_out(slice_scan_out[3]),
    .col_pre_valid(slice_col_pre_valid[3]),
    .col_pre_first(slice_col_pre_first),
    .col_pre_new(slice_col_pre_new),
    .col_valid(slice_col_valid[3]),
    .col_code(slice_col_code),
    .cfg_threshold(slice_cfg_threshold),
    .cfg_depth(slice_cfg_depth),
    .cfg_clear(slice_cfg_clear),
    .mask_valid(slice_mask_valid[3]),
    .mask_col(slice_mask_col),
    .mask_bits(slice_mask_bits),
    .ovr_valid(ovr_valid[3]),
    .ovr_flag(ovr_flag[3]),
    .rdo_req(slice_rdo_req[3]),
    .rdo_col(slice_rdo_col),
    .rdo_valid(rdo_valid[3]),
    .rdo_data(rdo_data[255:192])
  );

  // spectrum flags and readout data back to the front-end
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      frontend_ovr_valid <= '0;
      frontend_rdo_valid <= '0;
    end else begin
      frontend_ovr_valid <= ovr_valid;
      frontend_rdo_valid <= rdo_valid;
    end
  end

  always_ff @(posedge clk)
    frontend_ovr_flag <= ovr_flag;

  for (genvar slice = 0; slice < SLICES; slice++) begin : readout_lane
    logic lane_clk;
    logic [63:0] lane_data;

    dtg_clock_gate u_gate (
      .clk(clk),
      .enable(rdo_valid[slice]),
      .scan_en(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk)
      lane_data <= rdo_data[64*slice +: 64];

    assign frontend_rdo_data[64*slice +: 64] = lane_data;
  end

  // density output, east
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      fifo_valid <= 1'b0;
    else
      fifo_valid <= dens_valid;
  end

  dtg_clock_gate u_dens_gate (
    .clk(clk),
    .enable(dens_valid),
    .scan_en(scan_en),
    .gated_clk(dens_clk)
  );

  always_ff @(posedge dens_clk) begin
    fifo_last <= dens_last;
    fifo_data <= dens_data;
  end

  dtg_dens_fifo u_dens_fifo (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(fifo_valid),
    .in_last(fifo_last),
    .in_data(fifo_data),
    .out_valid(m_axis_dens_tvalid),
    .out_last(m_axis_dens_tlast),
    .out_data(m_axis_dens_tdata),
    .out_ready(m_axis_dens_tready),
    .credit(dens_credit)
  );

  // trigger output, north
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      trig_pulse <= 1'b0;
    else
      trig_pulse <= frontend_trig_pulse;
  end

  always_ff @(posedge clk)
    trig_frame <= frontend_trig_frame;

  // register ring and its core port
  dtg_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .scan_en(scan_en),
    .ring_sdi(ring_sdi),
    .ring_strobe(ring_strobe),
    .ring_sdo(ring_sdo),
    .req(req),
    .ack(ack),
    .command_opcode(hold_opcode),
    .command_address(hold_address),
    .command_data(hold_data),
    .status_opcode(status_opcode),
    .status_counters(status_counters),
    .status_data(status_data)
  );

  dtg_cmd_port u_cmd_port (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .req(req),
    .ack(ack),
    .hold_opcode(hold_opcode),
    .hold_address(hold_address),
    .hold_data(hold_data),
    .status_opcode(status_opcode),
    .status_counters(status_counters),
    .status_data(status_data),
    .cfg_cmd_valid(cfg_cmd_valid),
    .cfg_cmd_op(cfg_cmd_op),
    .cfg_cmd_addr(cfg_cmd_addr),
    .cfg_cmd_data(cfg_cmd_data),
    .cfg_sts_valid(cfg_sts_valid),
    .cfg_sts(cfg_sts)
  );

  // scan chains; the top's own two are stitched after synthesis
  assign scan_out[2:0] = slice_scan_out[0];
  assign scan_out[5:3] = slice_scan_out[1];
  assign scan_out[8:6] = slice_scan_out[2];
  assign scan_out[11:9] = slice_scan_out[3];
  assign scan_out[13:12] = frontend_scan_out;
  assign scan_out[15:14] = 2'b00;

endmodule
