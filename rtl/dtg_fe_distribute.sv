module dtg_fe_distribute
  import dtg_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       beat_valid,
  input  logic [8:0] beat_index,
  input  logic       beat_new,
  input  logic [7:0] threshold,
  input  logic [4:0] depth,
  input  logic       restart,
  input  logic       framing_error,

  output logic [3:0] col_pre_valid,
  output logic       col_pre_first,
  output logic       col_pre_new,
  output logic [7:0] cfg_threshold,
  output logic [4:0] cfg_depth,
  output logic       cfg_clear
);

  logic first_columns;

  assign first_columns = beat_index < 9'd4;

  // column announcements, PRE_LEAD cycles ahead of the mapper's codes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_pre_valid <= '0;
      col_pre_first <= 1'b0;
      col_pre_new <= 1'b0;
      cfg_clear <= 1'b0;
    end else begin
      col_pre_valid <= beat_valid ? (4'b0001 << beat_index[1:0]) : 4'b0000;
      col_pre_first <= beat_valid && first_columns;
      col_pre_new <= beat_valid && first_columns && beat_new;
      cfg_clear <= restart || framing_error;
    end
  end

  // spectrum settings move with the announcement of column 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_threshold <= RESET_THRESHOLD;
      cfg_depth <= RESET_DEPTH;
    end else if (beat_valid && beat_index == '0) begin
      cfg_threshold <= threshold;
      cfg_depth <= depth;
    end
  end

endmodule
