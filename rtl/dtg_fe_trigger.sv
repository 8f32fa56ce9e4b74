module dtg_fe_trigger
  import dtg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  ovr_valid,
  input  logic [3:0]  ovr_flag,

  input  logic        spectrum_done,
  input  logic        spectrum_new,
  input  logic [47:0] frame_number,
  input  logic [7:0]  duration,

  output logic        trig_pulse,
  output logic [47:0] trig_frame,
  output logic [3:0]  trig_flags
);

  logic [3:0]  ovr_valid_in;
  logic [3:0]  ovr_flag_in;
  logic [2:0]  held_flags;
  logic [3:0]  flags;
  logic        over;

  logic [47:0] record_frame;
  logic        record_new;
  logic [7:0]  record_duration;

  logic        check;
  logic        check_over;
  logic        check_step;
  logic [3:0]  check_flags;
  logic [7:0]  run_count;
  logic        fire;
  logic        entry_enable;
  logic        entry_clk;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ovr_valid_in <= '0;
    end else begin
      ovr_valid_in <= ovr_valid;
    end
  end

  always_ff @(posedge clk) begin
    ovr_flag_in <= ovr_flag;
  end

  // record of the last complete spectrum
  always_ff @(posedge clk) begin
    if (spectrum_done) begin
      record_frame <= frame_number;
      record_new <= spectrum_new;
      record_duration <= duration;
    end
  end

  // slice flags
  // slice 3 owns column 511, so its flag arrives last and only for a complete spectrum
  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (ovr_valid_in[s]) begin
        held_flags[s] <= ovr_flag_in[s];
      end
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_flags
    assign flags[s] = ovr_valid_in[s] ? ovr_flag_in[s] : held_flags[s];
  end
  assign flags[3] = ovr_flag_in[3];
  assign over = |flags;

  // duration timer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      run_count <= '0;
    end else begin
      check <= ovr_valid_in[3];
      if (ovr_valid_in[3]) begin
        if (!over) begin
          run_count <= '0;
        end else if (record_new) begin
          run_count <= 8'd1;
        end else if (run_count != 8'hff) begin
          run_count <= run_count + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ovr_valid_in[3]) begin
      check_over <= over;
      check_flags <= flags;
      check_step <= record_new || run_count != 8'hff;
    end
  end

  // trigger
  // a count held at 255 does not fire again, so a duration of 255 triggers once per run
  assign fire = check && check_over && check_step && run_count == record_duration && record_duration != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trig_pulse <= 1'b0;
    end else begin
      trig_pulse <= fire;
    end
  end

  // log entry register, loaded only by a trigger or reset
  assign entry_enable = fire || !rst_n;

  dtg_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (entry_enable),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      trig_frame <= '0;
      trig_flags <= '0;
    end else begin
      trig_frame <= record_frame;
      trig_flags <= check_flags;
    end
  end

endmodule
