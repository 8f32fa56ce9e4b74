module dtg_cmd_port (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic req,
  output logic ack,
  input  logic [3:0] hold_opcode,
  input  logic [11:0] hold_address,
  input  logic [63:0] hold_data,
  output logic [3:0] status_opcode,
  output logic [25:0] status_counters,
  output logic [63:0] status_data,
  output logic cfg_cmd_valid,
  output logic [3:0] cfg_cmd_op,
  output logic [11:0] cfg_cmd_addr,
  output logic [63:0] cfg_cmd_data,
  input  logic cfg_sts_valid,
  input  logic [125:0] cfg_sts
);

  logic req_sync;
  logic busy;
  logic withdrawn;
  logic capture;
  logic complete;
  logic command_clk;
  logic status_clk;

  dtg_sync u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_sync)
  );

  assign capture = req_sync & ~busy & ~ack;
  assign complete = busy & cfg_sts_valid;

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_cmd_valid <= 1'b0;
      busy <= 1'b0;
      withdrawn <= 1'b0;
      ack <= 1'b0;
    end else begin
      cfg_cmd_valid <= capture;

      if (capture)
        busy <= 1'b1;
      else if (complete)
        busy <= 1'b0;

      // a request that falls while its command is applied is completed without
      // an acknowledge, and the next rising request is a new command
      if (capture)
        withdrawn <= 1'b0;
      else if (!req_sync)
        withdrawn <= 1'b1;

      if (complete && req_sync && !withdrawn)
        ack <= 1'b1;
      else if (!req_sync)
        ack <= 1'b0;
    end
  end

  // command copy, taken while the ring holds it stable under req
  dtg_clock_gate u_command_gate (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    cfg_cmd_op <= hold_opcode;
    cfg_cmd_addr <= hold_address;
    cfg_cmd_data <= hold_data;
  end

  // status, read by the ring while ack is high
  dtg_clock_gate u_status_gate (
    .clk(clk),
    .enable(complete),
    .scan_en(scan_en),
    .gated_clk(status_clk)
  );

  // not reset: after a core reset drops ack, the ring may still sample this
  // word for up to three of its cycles
  always_ff @(posedge status_clk) begin
    status_opcode <= cfg_sts[125:122];
    status_counters <= cfg_sts[113:88];
    status_data <= cfg_sts[63:0];
  end

endmodule
