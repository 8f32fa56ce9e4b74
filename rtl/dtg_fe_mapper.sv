module dtg_fe_mapper
  import dtg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic [8:0]  beat_index,
  input  logic [63:0] beat_data,
  input  logic [15:0] reference,
  input  logic [15:0] scale,

  output logic [3:0]  col_valid,
  output logic [31:0] col_code
);

  logic        sub_valid;
  logic [1:0]  sub_slice;
  logic [15:0] sub_diff [4];
  logic [3:0]  sub_negative;
  logic [15:0] mul_scale;

  logic        mul_valid;
  logic [1:0]  mul_slice;
  logic [5:0]  mul_row [4];
  logic [3:0]  mul_over;
  logic [3:0]  mul_negative;

  // subtract
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sub_valid <= 1'b0;
    end else begin
      sub_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    sub_slice <= beat_index[1:0];
    for (int i = 0; i < 4; i++) begin
      {sub_negative[i], sub_diff[i]} <= {1'b0, beat_data[16*i +: 16]} - {1'b0, reference};
    end
  end

  // scale for the spectrum whose first column enters the multiplier
  always_ff @(posedge clk) begin
    if (beat_valid && beat_index == '0) begin
      mul_scale <= scale;
    end
  end

  // multiply
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= sub_valid;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_multiply
    logic [15:0] row;

    assign row = 16'((32'(sub_diff[i]) * 32'(mul_scale)) >> 16);

    always_ff @(posedge clk) begin
      mul_row[i] <= row[5:0];
      mul_over[i] <= row > 16'(ROWS - 1);
    end
  end

  always_ff @(posedge clk) begin
    mul_slice <= sub_slice;
    mul_negative <= sub_negative;
  end

  // clamp
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_valid <= '0;
    end else begin
      col_valid <= mul_valid ? (4'b0001 << mul_slice) : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (mul_negative[i]) begin
        col_code[8*i +: 8] <= 8'h00;
      end else if (mul_over[i]) begin
        col_code[8*i +: 8] <= {2'b10, 6'(ROWS - 1)};
      end else begin
        col_code[8*i +: 8] <= {2'b10, mul_row[i]};
      end
    end
  end

endmodule
