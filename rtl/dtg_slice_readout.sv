module dtg_slice_readout
  import dtg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         request,
  input  logic [6:0]   column,
  input  logic [7:0]   written_limit,
  input  logic [1:0]   pair_busy,

  output logic [1:0]   read,
  input  logic [255:0] count_rdata0,
  input  logic [255:0] count_rdata1,
  input  logic [255:0] count_rdata2,
  input  logic [255:0] count_rdata3,

  output logic         rdo_valid,
  output logic [63:0]  rdo_data
);

  logic         unwritten;
  logic         zero;
  logic         first_try;
  logic         second_try;
  logic         read_now;
  logic         capture;
  logic         capture_pair;
  logic [2:0]   delay;
  logic         active;
  logic [2:0]   beat;
  logic         stream_zero;
  logic         buffer_clk;
  logic         tail_clk;
  logic         data_clk;
  logic [511:0] buffer;
  logic [63:0]  tail;

  // a column that the first spectrum has not written yet reads as zero without a read
  assign unwritten = {1'b0, column} >= written_limit;

  always_ff @(posedge clk) begin
    if (request) begin
      zero <= unwritten;
    end
  end

  // The read takes the first of the two cycles after the request in which the update leaves the pair idle. The
  // update never holds a pair for two cycles in a row unless a short spectrum ended just before, and every
  // column then still reads as zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_try <= 1'b0;
      second_try <= 1'b0;
      capture <= 1'b0;
    end else begin
      first_try <= request && !unwritten;
      second_try <= first_try && pair_busy[column[0]];
      capture <= read_now;
    end
  end

  assign read_now = (first_try && !pair_busy[column[0]]) || second_try;

  // own copy of the pair for the wide capture mux, away from the port enables
  always_ff @(posedge clk) begin
    capture_pair <= column[0];
  end
  assign read[0] = read_now && !column[0];
  assign read[1] = read_now && column[0];

  dtg_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer <= capture_pair ? {count_rdata3, count_rdata1} : {count_rdata2, count_rdata0};
  end

  // beats leave RDO_LAT cycles after the request at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay <= 3'd0;
      active <= 1'b0;
      beat <= 3'd0;
    end else begin
      delay <= {delay[1:0], request};
      if (delay[2]) begin
        active <= 1'b1;
        beat <= 3'd0;
      end else if (active) begin
        active <= beat != 3'(BEATS_PER_COLUMN - 1);
        beat <= beat + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (delay[2]) begin
      stream_zero <= zero;
    end
  end

  // The last beat moves to its own register so that the next column can load the buffer one cycle earlier.
  dtg_clock_gate u_tail_gate (
    .clk(clk),
    .enable(active && beat == 3'(BEATS_PER_COLUMN - 2)),
    .scan_en(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail <= buffer[511 -: 64];
  end

  dtg_clock_gate u_data_gate (
    .clk(clk),
    .enable(active),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (stream_zero) begin
      rdo_data <= 64'd0;
    end else if (beat == 3'(BEATS_PER_COLUMN - 1)) begin
      rdo_data <= tail;
    end else begin
      rdo_data <= buffer[64*beat +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdo_valid <= 1'b0;
    end else begin
      rdo_valid <= active;
    end
  end

  // checks start at the first reset, because a random start state breaks these invariants until then
  logic checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(second_try && pair_busy[column[0]]));
      assert (!(request && (delay != 3'd0 || (active && beat < 3'd4))));
    end
  end

endmodule
