module dtg_dens_fifo
  import dtg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic in_last,
  input  logic [63:0] in_data,
  output logic out_valid,
  output logic out_last,
  output logic [63:0] out_data,
  input  logic out_ready,
  output logic credit
);

  // the output register holds the last of the FIFO_DEPTH entries, so the
  // front-end's credits match the storage exactly
  localparam int ENTRIES = FIFO_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int SLOTS = 2 ** POINTER_BITS;
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(ENTRIES - 1);

  logic [64:0] stored [SLOTS];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] pointer_advanced;
  logic [POINTER_BITS-1:0] pointer_when_ready;
  logic [POINTER_BITS-1:0] pointer_when_stalled;
  logic [POINTER_BITS-1:0] count;
  logic [POINTER_BITS-1:0] count_kept;
  logic [POINTER_BITS-1:0] count_loaded;
  logic [POINTER_BITS-1:0] count_when_ready;
  logic [POINTER_BITS-1:0] count_when_stalled;
  logic nonempty;
  logic load_when_stalled;
  logic load;
  logic output_clk;

  // storage
  for (genvar index = 0; index < SLOTS; index++) begin : storage
    if (index < ENTRIES) begin : entry
      logic write_enable;
      logic entry_clk;
      logic [64:0] word;

      assign write_enable = in_valid & (write_pointer == POINTER_BITS'(index));

      dtg_clock_gate u_gate (
        .clk(clk),
        .enable(write_enable),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk)
        word <= {in_last, in_data};

      assign stored[index] = word;
    end else begin : unused
      // the pointers never reach this slot
      assign stored[index] = '0;
    end
  end

  // tready arrives late in the cycle, so it only selects between two next
  // states prepared from registers
  assign nonempty = count != '0;
  assign load_when_stalled = nonempty & ~out_valid;
  assign load = out_ready ? nonempty : load_when_stalled;

  assign count_kept = in_valid ? count + 1'b1 : count;
  assign count_loaded = in_valid ? count : count - 1'b1;
  assign count_when_ready = nonempty ? count_loaded : count_kept;
  assign count_when_stalled = load_when_stalled ? count_loaded : count_kept;

  assign pointer_advanced = (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
  assign pointer_when_ready = nonempty ? pointer_advanced : read_pointer;
  assign pointer_when_stalled = load_when_stalled ? pointer_advanced : read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (in_valid)
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;

      read_pointer <= out_ready ? pointer_when_ready : pointer_when_stalled;
      count <= out_ready ? count_when_ready : count_when_stalled;
      out_valid <= out_ready ? nonempty : out_valid | load_when_stalled;

      if (load)
        out_last <= stored[read_pointer][64];

      credit <= out_valid & out_ready;
    end
  end

  // output register
  dtg_clock_gate u_output_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk)
    out_data <= stored[read_pointer][63:0];

endmodule
