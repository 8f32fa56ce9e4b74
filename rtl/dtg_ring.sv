module dtg_ring
  import dtg_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic ring_sdi,
  input  logic ring_strobe,
  output logic ring_sdo,
  output logic req,
  input  logic ack,
  output logic [3:0] command_opcode,
  output logic [11:0] command_address,
  output logic [63:0] command_data,
  input  logic [3:0] status_opcode,
  input  logic [25:0] status_counters,
  input  logic [63:0] status_data
);

  logic [RING_BITS-1:0] shift;
  logic [RING_BITS-1:0] status_word;
  logic ack_sync;
  logic busy;
  logic accept;
  logic capture;
  logic [7:0] ignored_count;
  logic [7:0] ignored_next;
  logic command_clk;
  logic status_load;
  logic status_clk;
  logic done;
  logic [3:0] hold_opcode;
  logic [25:0] hold_counters;
  logic [63:0] hold_data;

  // handshake
  dtg_sync u_ack_sync (
    .clk(ring_clk),
    .d(ack),
    .q(ack_sync)
  );

  assign busy = req | ack_sync;
  assign accept = ring_rst_n & ring_strobe & ~busy;
  assign capture = req & ack_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      req <= 1'b0;
    else if (accept)
      req <= 1'b1;
    else if (capture)
      req <= 1'b0;
  end

  // ignored strobes
  always_comb begin
    ignored_next = ignored_count;
    if (ring_strobe && busy && ignored_count != 8'hff)
      ignored_next = ignored_count + 8'd1;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      ignored_count <= 8'd0;
    else
      ignored_count <= ignored_next;
  end

  // shift register
  assign status_word = {done, busy, hold_opcode, ignored_next, hold_counters, 24'd0, hold_data};

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      shift <= '0;
    else if (ring_strobe)
      shift <= status_word;
    else
      shift <= {shift[RING_BITS-2:0], ring_sdi};
  end

  assign ring_sdo = shift[RING_BITS-1];

  // command hold
  dtg_clock_gate u_command_gate (
    .clk(ring_clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(command_clk)
  );

  // the hold is not cleared by ring reset: the core can still sample it for a
  // few of its cycles after req falls, and a change then would tear the command
  always_ff @(posedge command_clk) begin
    command_opcode <= shift[127:124];
    command_address <= shift[123:112];
    command_data <= shift[63:0];
  end

  // status hold
  assign status_load = capture | ~ring_rst_n;

  dtg_clock_gate u_status_gate (
    .clk(ring_clk),
    .enable(status_load),
    .scan_en(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!ring_rst_n) begin
      done <= 1'b0;
      hold_opcode <= 4'd0;
      hold_counters <= 26'd0;
      hold_data <= 64'd0;
    end else begin
      done <= 1'b1;
      hold_opcode <= status_opcode;
      hold_counters <= status_counters;
      hold_data <= status_data;
    end
  end

endmodule
