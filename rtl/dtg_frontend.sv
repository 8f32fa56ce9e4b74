module dtg_frontend (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic         spec_valid,
  input  logic         spec_last,
  input  logic [63:0]  spec_data,

  output logic [3:0]   col_pre_valid,
  output logic         col_pre_first,
  output logic         col_pre_new,
  output logic [3:0]   col_valid,
  output logic [31:0]  col_code,
  output logic [7:0]   cfg_threshold,
  output logic [4:0]   cfg_depth,
  output logic         cfg_clear,
  output logic [3:0]   mask_valid,
  output logic [6:0]   mask_col,
  output logic [63:0]  mask_bits,

  input  logic [3:0]   ovr_valid,
  input  logic [3:0]   ovr_flag,

  output logic [3:0]   rdo_req,
  output logic [6:0]   rdo_col,
  input  logic [3:0]   rdo_valid,
  input  logic [255:0] rdo_data,

  output logic         dens_valid,
  output logic         dens_last,
  output logic [63:0]  dens_data,
  input  logic         dens_credit,

  input  logic         cfg_cmd_valid,
  input  logic [3:0]   cfg_cmd_op,
  input  logic [11:0]  cfg_cmd_addr,
  input  logic [63:0]  cfg_cmd_data,
  output logic         cfg_sts_valid,
  output logic [125:0] cfg_sts,

  output logic         trig_pulse,
  output logic [47:0]  trig_frame
);

  logic        beat_valid;
  logic [8:0]  beat_index;
  logic        beat_new;
  logic [63:0] beat_data;
  logic        apply_ready;
  logic        framing_error;
  logic        spectrum_done;
  logic [47:0] frame_number;
  logic        error_flag;
  logic [7:0]  error_count;

  logic [15:0] reference;
  logic [15:0] scale;
  logic [7:0]  threshold;
  logic [4:0]  depth;
  logic [7:0]  duration;
  logic [2:0]  density_shift;
  logic        restart;
  logic        clear_errors;

  logic [3:0]  trig_flags;
  logic        log_read_request;
  logic [7:0]  log_read_address;
  logic        log_read_done;
  logic [63:0] log_read_data;
  logic [8:0]  log_entry_count;
  logic [7:0]  log_write_pointer;

  logic        out_valid;
  logic        out_last;
  logic        out_map_start;
  logic [63:0] out_data;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  dtg_fe_framing u_framing (
    .clk           (clk),
    .rst_n         (rst_n),
    .spec_valid    (spec_valid),
    .spec_last     (spec_last),
    .spec_data     (spec_data),
    .restart       (restart),
    .clear_errors  (clear_errors),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_new      (beat_new),
    .beat_data     (beat_data),
    .apply_ready   (apply_ready),
    .framing_error (framing_error),
    .spectrum_done (spectrum_done),
    .frame_number  (frame_number),
    .error_flag    (error_flag),
    .error_count   (error_count)
  );

  dtg_fe_mapper u_mapper (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_valid (beat_valid),
    .beat_index (beat_index),
    .beat_data  (beat_data),
    .reference  (reference),
    .scale      (scale),
    .col_valid  (col_valid),
    .col_code   (col_code)
  );

  dtg_fe_distribute u_distribute (
    .clk           (clk),
    .rst_n         (rst_n),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_new      (beat_new),
    .threshold     (threshold),
    .depth         (depth),
    .restart       (restart),
    .framing_error (framing_error),
    .col_pre_valid (col_pre_valid),
    .col_pre_first (col_pre_first),
    .col_pre_new   (col_pre_new),
    .cfg_threshold (cfg_threshold),
    .cfg_depth     (cfg_depth),
    .cfg_clear     (cfg_clear)
  );

  dtg_fe_command u_command (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_cmd_valid     (cfg_cmd_valid),
    .cfg_cmd_op        (cfg_cmd_op),
    .cfg_cmd_addr      (cfg_cmd_addr),
    .cfg_cmd_data      (cfg_cmd_data),
    .apply_ready       (apply_ready),
    .error_flag        (error_flag),
    .error_count       (error_count),
    .log_read_done     (log_read_done),
    .log_read_data     (log_read_data),
    .log_entry_count   (log_entry_count),
    .log_write_pointer (log_write_pointer),
    .reference         (reference),
    .scale             (scale),
    .threshold         (threshold),
    .depth             (depth),
    .duration          (duration),
    .density_shift     (density_shift),
    .restart           (restart),
    .clear_errors      (clear_errors),
    .log_read_request  (log_read_request),
    .log_read_address  (log_read_address),
    .mask_valid        (mask_valid),
    .mask_col          (mask_col),
    .mask_bits         (mask_bits),
    .cfg_sts_valid     (cfg_sts_valid),
    .cfg_sts           (cfg_sts)
  );

  dtg_fe_trigger u_trigger (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ovr_valid     (ovr_valid),
    .ovr_flag      (ovr_flag),
    .spectrum_done (spectrum_done),
    .spectrum_new  (beat_new),
    .frame_number  (frame_number),
    .duration      (duration),
    .trig_pulse    (trig_pulse),
    .trig_frame    (trig_frame),
    .trig_flags    (trig_flags)
  );

  dtg_fe_log u_trigger_log (
    .clk           (clk),
    .rst_n         (rst_n),
    .write         (trig_pulse),
    .write_data    ({12'd0, trig_flags, trig_frame}),
    .read_request  (log_read_request),
    .read_address  (log_read_address),
    .read_done     (log_read_done),
    .read_data     (log_read_data),
    .entry_count   (log_entry_count),
    .write_pointer (log_write_pointer)
  );

  dtg_fe_readout u_readout (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rdo_req        (rdo_req),
    .rdo_col        (rdo_col),
    .rdo_valid      (rdo_valid),
    .rdo_data       (rdo_data),
    .dens_credit    (dens_credit),
    .beat_valid     (out_valid),
    .beat_last      (out_last),
    .beat_map_start (out_map_start),
    .beat_data      (out_data)
  );

  dtg_fe_scaler u_scaler (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .beat_valid     (out_valid),
    .beat_last      (out_last),
    .beat_map_start (out_map_start),
    .beat_data      (out_data),
    .density_shift  (density_shift),
    .dens_valid     (dens_valid),
    .dens_last      (dens_last),
    .dens_data      (dens_data)
  );

endmodule
