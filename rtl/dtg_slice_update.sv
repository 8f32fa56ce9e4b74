module dtg_slice_update
  import dtg_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                decode_valid,
  input  logic                decode_reading,
  input  logic                decode_pair,
  input  logic [31:0]         code,
  input  logic [31:0]         aged_code,
  input  logic [255:0]        count_rdata0,
  input  logic [255:0]        count_rdata1,
  input  logic [255:0]        count_rdata2,
  input  logic [255:0]        count_rdata3,

  input  logic                add_valid,

  input  logic [7:0]          threshold,
  input  logic [ROWS-1:0]     mask,

  input  logic                flag_valid,
  input  logic                flag_first,
  input  logic                flag_last,

  output logic [8*ROWS-1:0]   count_wdata,
  output logic                ovr_valid,
  output logic                ovr_flag
);

  logic              decode_clk;
  logic              add_clk;
  logic [8*ROWS-1:0] count_read;
  logic [8*ROWS-1:0] count_old;
  logic [3:0]        balance [ROWS];
  logic [3:0]        balance_old [ROWS];
  logic [ROWS-1:0]   over;
  logic              column_over;

  dtg_clock_gate u_decode_gate (
    .clk(clk),
    .enable(decode_valid),
    .scan_en(scan_en),
    .gated_clk(decode_clk)
  );

  dtg_clock_gate u_add_gate (
    .clk(clk),
    .enable(add_valid),
    .scan_en(scan_en),
    .gated_clk(add_clk)
  );

  // count word of the column, zero for the first spectrum of an accumulation
  assign count_read = decode_pair ? {count_rdata3, count_rdata1} : {count_rdata2, count_rdata0};

  always_ff @(posedge decode_clk) begin
    count_old <= count_read & {(8 * ROWS){decode_reading}};
  end

  // Hit decode. Counting new hits and the complement of aged hits in one sum gives new minus aged plus 4, which
  // saves the subtractor in this stage. The add stage takes the 4 off again.
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      balance[row] = 4'd0;
      for (int bin = 0; bin < 4; bin++) begin
        balance[row] = balance[row] + 4'(code[8*bin+7] && code[8*bin +: 6] == 6'(row));
        balance[row] = balance[row] + 4'(!(aged_code[8*bin+7] && aged_code[8*bin +: 6] == 6'(row)));
      end
    end
  end

  always_ff @(posedge decode_clk) begin
    balance_old <= balance;
  end

  // update add
  always_ff @(posedge add_clk) begin
    for (int row = 0; row < ROWS; row++) begin
      count_wdata[8*row +: 8] <= count_old[8*row +: 8] + 8'(balance_old[row]) - 8'd4;
    end
  end

  // threshold compare, mask and column OR
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      over[row] = mask[row] && count_wdata[8*row +: 8] > threshold;
    end
  end

  always_ff @(posedge clk) begin
    column_over <= |over;
  end

  // spectrum over flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ovr_valid <= 1'b0;
      ovr_flag <= 1'b0;
    end else begin
      ovr_valid <= flag_valid && flag_last;
      if (flag_valid) begin
        ovr_flag <= (ovr_flag && !flag_first) || column_over;
      end
    end
  end

endmodule
