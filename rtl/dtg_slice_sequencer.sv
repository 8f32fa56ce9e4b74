module dtg_slice_sequencer
  import dtg_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       pre_valid,
  input  logic       pre_first,
  input  logic       pre_new,
  input  logic       code_valid,
  input  logic [7:0] threshold,
  input  logic [4:0] depth,
  input  logic       clear,

  output logic       history_read,
  output logic [3:0] history_read_slot,
  output logic [4:0] history_read_group,

  output logic       count_read,
  output logic [6:0] read_column,
  output logic       read_stage_valid,
  output logic       read_aging,

  output logic [6:0] decode_column,
  output logic       decode_reading,
  output logic [3:0] decode_slot,

  output logic       add_valid,

  output logic       write_valid,
  output logic [6:0] write_column,
  output logic [7:0] write_threshold,

  output logic       flag_valid,
  output logic       flag_first,
  output logic       flag_last,

  output logic [7:0] written_limit
);

  logic [6:0] next_column;
  logic [4:0] spectra;
  logic [3:0] slot;
  logic [3:0] aged_slot;
  logic       aging;
  logic       tracking;
  logic [7:0] spectrum_threshold;

  logic [6:0] column1;
  logic [4:0] spectra1;
  logic [3:0] slot1;
  logic [3:0] aged_slot1;
  logic       reading1;
  logic       aging1;
  logic       tracking1;
  logic [7:0] threshold1;

  logic       valid2;
  logic [6:0] column2;
  logic       reading2;
  logic       aging2;
  logic [3:0] slot2;
  logic       tracking2;
  logic [7:0] threshold2;

  logic [6:0] column3;
  logic       reading3;
  logic [3:0] slot3;
  logic       tracking3;
  logic [7:0] threshold3;

  logic       valid4;
  logic [6:0] column4;
  logic       tracking4;
  logic [7:0] threshold4;

  logic       valid5;
  logic [6:0] column5;
  logic       tracking5;
  logic [7:0] threshold5;

  // column entering the slice
  always_comb begin
    column1 = pre_first ? 7'd0 : next_column;
    if (pre_first) begin
      spectra1 = spectra + 5'(spectra != 5'd16);
      slot1 = slot + 4'd1;
      if (pre_new) begin
        spectra1 = 5'd0;
        slot1 = 4'd0;
      end
      aged_slot1 = slot1 - depth[3:0];
      aging1 = spectra1 >= depth;
      tracking1 = pre_new;
      threshold1 = threshold;
    end else begin
      spectra1 = spectra;
      slot1 = slot;
      aged_slot1 = aged_slot;
      aging1 = aging;
      tracking1 = tracking;
      threshold1 = spectrum_threshold;
    end
    reading1 = spectra1 != 5'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_column <= 7'd0;
      spectra <= 5'd0;
      slot <= 4'd0;
      aging <= 1'b0;
    end else if (pre_valid) begin
      next_column <= column1 + 7'd1;
      spectra <= spectra1;
      slot <= slot1;
      aging <= aging1;
    end
  end

  always_ff @(posedge clk) begin
    if (pre_valid) begin
      aged_slot <= aged_slot1;
      spectrum_threshold <= threshold1;
    end
  end

  // a restart ends the tracked spectrum, including columns still in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracking <= 1'b0;
    end else if (clear) begin
      tracking <= 1'b0;
    end else if (pre_valid) begin
      tracking <= tracking1;
    end
  end

  // aged word read, one per group of four columns
  assign history_read = pre_valid && aging1 && column1[1:0] == 2'd0;
  assign history_read_slot = aged_slot1;
  assign history_read_group = column1[6:2];

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      flag_valid <= 1'b0;
    end else begin
      valid2 <= pre_valid;
      valid4 <= code_valid;
      valid5 <= valid4;
      flag_valid <= valid5;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracking2 <= 1'b0;
      tracking3 <= 1'b0;
      tracking4 <= 1'b0;
      tracking5 <= 1'b0;
    end else begin
      tracking2 <= pre_valid && tracking1 && !clear;
      tracking3 <= tracking2 && !clear;
      tracking4 <= tracking3 && !clear;
      tracking5 <= tracking4 && !clear;
    end
  end

  // column information by stage
  always_ff @(posedge clk) begin
    column2 <= column1;
    reading2 <= reading1;
    aging2 <= aging1;
    slot2 <= slot1;
    threshold2 <= threshold1;
    column3 <= column2;
    reading3 <= reading2;
    slot3 <= slot2;
    threshold3 <= threshold2;
    column4 <= column3;
    threshold4 <= threshold3;
    column5 <= column4;
    threshold5 <= threshold4;
    flag_first <= column5 == 7'd0;
    flag_last <= column5 == 7'(SLICE_COLS - 1);
  end

  assign count_read = valid2 && reading2;
  assign read_column = column2;
  assign read_stage_valid = valid2;
  assign read_aging = aging2;

  assign decode_column = column3;
  assign decode_reading = reading3;
  assign decode_slot = slot3;

  assign add_valid = valid4;

  assign write_valid = valid5;
  assign write_column = column5;
  assign write_threshold = threshold5;

  // leading columns written by the first spectrum of the accumulation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_limit <= 8'd0;
    end else if (clear) begin
      written_limit <= 8'd0;
    end else if (valid5 && tracking5) begin
      written_limit <= {1'b0, column5} + 8'd1;
    end
  end

endmodule
