module dtg_fe_readout
  import dtg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic [3:0]   rdo_req,
  output logic [6:0]   rdo_col,
  input  logic [3:0]   rdo_valid,
  input  logic [255:0] rdo_data,
  input  logic         dens_credit,

  output logic         beat_valid,
  output logic         beat_last,
  output logic         beat_map_start,
  output logic [63:0]  beat_data
);

  localparam int BEAT_BITS = $clog2(BEATS_PER_COLUMN);
  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH + 1);

  logic [8:0]             request_column;
  logic [2:0]             request_gap;
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_in;
  logic                   issue;

  logic [3:0]             rdo_valid_in;
  logic [63:0]            slice_data [4];
  logic [3:0]             slice_clk;
  logic [BEAT_BITS-1:0]   out_beat;
  logic [8:0]             out_column;
  logic                   last_column;
  logic                   first_beat;

  // column requests
  // one request per eight cycles keeps the four return buses apart, and credits
  // for a whole column keep the density FIFO from overflowing
  assign issue = credits >= CREDIT_BITS'(BEATS_PER_COLUMN) && request_gap == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= dens_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_column <= '0;
      request_gap <= '0;
      credits <= CREDIT_BITS'(FIFO_DEPTH);
      rdo_req <= '0;
      rdo_col <= '0;
    end else begin
      credits <= credits + CREDIT_BITS'(credit_in) - (issue ? CREDIT_BITS'(BEATS_PER_COLUMN) : '0);
      if (issue) begin
        request_column <= request_column + 9'd1;
        request_gap <= 3'd7;
        rdo_req <= 4'b0001 << request_column[1:0];
        rdo_col <= request_column[8:2];
      end else begin
        if (request_gap != '0) begin
          request_gap <= request_gap - 3'd1;
        end
        rdo_req <= '0;
      end
    end
  end

  // return input registers, one gated bank per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdo_valid_in <= '0;
    end else begin
      rdo_valid_in <= rdo_valid;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_return
    dtg_clock_gate u_gate (
      .clk       (clk),
      .enable    (rdo_valid[s]),
      .scan_en   (scan_en),
      .gated_clk (slice_clk[s])
    );

    logic [63:0] data_in;

    always_ff @(posedge slice_clk[s]) begin
      data_in <= rdo_data[64*s +: 64];
    end

    assign slice_data[s] = data_in & {64{rdo_valid_in[s]}};
  end

  // merge in map order
  assign beat_data = slice_data[0] | slice_data[1] | slice_data[2] | slice_data[3];

  assign beat_valid = |rdo_valid_in;
  assign beat_last = last_column && out_beat == BEAT_BITS'(BEATS_PER_COLUMN - 1);
  assign beat_map_start = first_beat;

  // position in the map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_beat <= '0;
      out_column <= '0;
      last_column <= 1'b0;
      first_beat <= 1'b1;
    end else if (beat_valid) begin
      out_beat <= out_beat + BEAT_BITS'(1);
      first_beat <= beat_last;
      if (out_beat == BEAT_BITS'(BEATS_PER_COLUMN - 1)) begin
        out_column <= out_column + 9'd1;
        last_column <= out_column == 9'd510;
      end
    end
  end

endmodule
