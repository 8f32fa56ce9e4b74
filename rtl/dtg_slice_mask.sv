module dtg_slice_mask
  import dtg_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            read,
  input  logic [6:0]      read_column,
  input  logic            read_next,
  input  logic            mask_stage_valid,

  input  logic            write_request,
  input  logic [6:0]      write_column,
  input  logic [ROWS-1:0] write_bits,

  output logic            mask_ce,
  output logic            mask_we,
  output logic [6:0]      mask_addr,
  output logic [ROWS-1:0] mask_wdata,
  input  logic [ROWS-1:0] mask_rdata,

  output logic [ROWS-1:0] mask
);

  logic       sweeping;
  logic [6:0] sweep_column;
  logic       write_wait;
  logic       write_due;
  logic       write_late;
  logic       write;
  logic       drop;
  logic       read_issue;
  logic       read_done;
  logic       mask_clk;

  // zero sweep after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_column <= 7'd0;
    end else if (sweeping) begin
      sweeping <= sweep_column != 7'(SLICE_COLS - 1);
      sweep_column <= sweep_column + 7'd1;
    end
  end

  // A port write comes due in the cycle of the mask read for a column that arrived with it, and then waits one
  // cycle unless the next column follows at once. That happens only after the last column of a short spectrum,
  // which then loses its read and compares against an empty mask.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_wait <= 1'b0;
      write_due <= 1'b0;
      write_late <= 1'b0;
    end else begin
      write_wait <= write_request;
      write_due <= write_wait;
      write_late <= write_due && read && !read_next;
    end
  end

  assign write = (write_due && (!read || read_next)) || write_late;
  assign drop = write_due && read && read_next;
  assign read_issue = read && !drop;

  assign mask_ce = sweeping || write || read_issue;
  assign mask_we = sweeping || write;
  assign mask_addr = sweeping ? sweep_column : (write ? write_column : read_column);
  assign mask_wdata = sweeping ? '0 : write_bits;

  // mask bits of the column, read one cycle ahead of the compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_issue;
    end
  end

  dtg_clock_gate u_mask_gate (
    .clk(clk),
    .enable(mask_stage_valid),
    .scan_en(scan_en),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask <= mask_rdata & {ROWS{read_done}};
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
      assert (!(write && read_issue));
      assert (!(sweeping && (read || write_request || write_wait || write_due || write_late)));
      assert (!(write_due && write_late));
    end
  end

endmodule
