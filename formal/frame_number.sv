module frame_number_check #(
  parameter int REPORT_LIMIT = 14
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  input  logic         spec_valid,
  input  logic         spec_last,
  input  logic [63:0]  spec_data,
  input  logic [3:0]   ovr_valid,
  input  logic [3:0]   ovr_flag,
  input  logic [3:0]   rdo_valid,
  input  logic [255:0] rdo_data,
  input  logic         dens_credit,
  input  logic         cfg_cmd_valid,
  input  logic [3:0]   cfg_cmd_op,
  input  logic [11:0]  cfg_cmd_addr,
  input  logic [63:0]  cfg_cmd_data
);

  logic        trig_pulse;
  logic [47:0] trig_frame;

  dtg_frontend dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (),
    .spec_valid    (spec_valid),
    .spec_last     (spec_last),
    .spec_data     (spec_data),
    .col_pre_valid (),
    .col_pre_first (),
    .col_pre_new   (),
    .col_valid     (),
    .col_code      (),
    .cfg_threshold (),
    .cfg_depth     (),
    .cfg_clear     (),
    .mask_valid    (),
    .mask_col      (),
    .mask_bits     (),
    .ovr_valid     (ovr_valid),
    .ovr_flag      (ovr_flag),
    .rdo_req       (),
    .rdo_col       (),
    .rdo_valid     (rdo_valid),
    .rdo_data      (rdo_data),
    .dens_valid    (),
    .dens_last     (),
    .dens_data     (),
    .dens_credit   (dens_credit),
    .cfg_cmd_valid (cfg_cmd_valid),
    .cfg_cmd_op    (cfg_cmd_op),
    .cfg_cmd_addr  (cfg_cmd_addr),
    .cfg_cmd_data  (cfg_cmd_data),
    .cfg_sts_valid (),
    .cfg_sts       (),
    .trig_pulse    (trig_pulse),
    .trig_frame    (trig_frame)
  );

  clock_toggle u_clock (.clk(clk));

  // functional operation from a core reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    functional: assume (!scan_en && !test_mode);
    if (!started) begin
      first_reset: assume (!rst_n);
    end
  end

  // frame number of the specification
  logic        tlast_taken;
  logic [47:0] frame_count;

  always_ff @(posedge clk) begin
    tlast_taken <= rst_n && spec_valid && spec_last;
    if (!rst_n) begin
      frame_count <= '0;
    end else if (tlast_taken) begin
      frame_count <= frame_count + 48'd1;
    end
  end

  // cycles since the last complete spectrum or reset, held at 511
  logic [8:0] recent;

  always_ff @(posedge clk) begin
    if (!rst_n || dut.spectrum_done) begin
      recent <= '0;
    end else if (recent != '1) begin
      recent <= recent + 9'd1;
    end
  end

  // complete spectrum waiting for the over report of slice 3
  logic        waiting;
  logic [47:0] waiting_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (dut.spectrum_done) begin
      waiting <= 1'b1;
      waiting_frame <= frame_count;
    end else if (ovr_valid[3]) begin
      waiting <= 1'b0;
    end
  end

  // The latency bound leaves slice 3 at most 13 cycles from the framing stage to its report, and the
  // proof allows REPORT_LIMIT.
  always_comb begin
    if (ovr_valid[3]) begin
      slice_report: assume (waiting && recent < 9'(REPORT_LIMIT));
    end
  end

  // reports on their way through the trigger
  logic [2:0]  report;
  logic [47:0] report_frame [3];

  always_ff @(posedge clk) begin
    report <= {report[1:0], ovr_valid[3]} & {3{rst_n}};
    report_frame[0] <= waiting_frame;
    report_frame[1] <= report_frame[0];
    report_frame[2] <= report_frame[1];
  end

  // frame counter
  always_ff @(posedge clk) begin
    if (started) begin
      frame_matches: assert (dut.frame_number == frame_count);
      if (dut.spectrum_done) begin
        done_on_tlast: assert (tlast_taken);
      end
      if ($past(rst_n && dut.spectrum_done)) begin
        done_advances: assert (dut.frame_number == $past(dut.frame_number) + 48'd1);
      end
    end
  end

  // trigger capture
  always_ff @(posedge clk) begin
    if (started) begin
      if (trig_pulse) begin
        trigger_reported: assert (report[2]);
        trigger_frame: assert (trig_frame == report_frame[2]);
      end else if (!$past(rst_n)) begin
        reset_frame: assert (trig_frame == '0);
      end else begin
        frame_held: assert (trig_frame == $past(trig_frame));
      end
    end
  end

  // invariants that keep the induction short
  always_ff @(posedge clk) begin
    if (started) begin
      input_register: assert ((dut.u_framing.in_valid && dut.u_framing.in_last) == tlast_taken);
      if (recent != '1) begin
        beats_since_done: assert (dut.u_framing.beat_count <= recent);
      end
      if (waiting) begin
        record_waiting: assert (dut.u_trigger.record_frame == waiting_frame);
      end
      report_input: assert (dut.u_trigger.ovr_valid_in[3] == report[0]);
      report_check: assert (dut.u_trigger.check == report[1]);
    end
  end

  for (genvar stage = 0; stage < 3; stage++) begin : g_report
    always_ff @(posedge clk) begin
      if (started && report[stage]) begin
        report_recent: assert (recent <= 9'(REPORT_LIMIT + stage));
        record_report: assert (dut.u_trigger.record_frame == report_frame[stage]);
      end
    end
  end

endmodule
