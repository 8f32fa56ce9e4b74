module dtg_fe_scaler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic        beat_last,
  input  logic        beat_map_start,
  input  logic [63:0] beat_data,
  input  logic [2:0]  density_shift,

  output logic        dens_valid,
  output logic        dens_last,
  output logic [63:0] dens_data
);

  logic [2:0]  map_shift;
  logic [2:0]  shift;
  logic [63:0] density;
  logic        data_clk;

  // shift taken with the first beat of each map
  assign shift = beat_map_start ? density_shift : map_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_shift <= '0;
    end else if (beat_valid && beat_map_start) begin
      map_shift <= density_shift;
    end
  end

  // saturating shift
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [14:0] shifted;
      shifted = {7'd0, beat_data[8*i +: 8]} << shift;
      density[8*i +: 8] = (shifted[14:8] != '0) ? 8'hff : shifted[7:0];
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dens_valid <= 1'b0;
      dens_last <= 1'b0;
    end else begin
      dens_valid <= beat_valid;
      dens_last <= beat_valid && beat_last;
    end
  end

  dtg_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    dens_data <= density;
  end

endmodule
