module dtg_fe_command
  import dtg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cfg_cmd_valid,
  input  logic [3:0]   cfg_cmd_op,
  input  logic [11:0]  cfg_cmd_addr,
  input  logic [63:0]  cfg_cmd_data,

  input  logic         apply_ready,
  input  logic         error_flag,
  input  logic [7:0]   error_count,
  input  logic         log_read_done,
  input  logic [63:0]  log_read_data,
  input  logic [8:0]   log_entry_count,
  input  logic [7:0]   log_write_pointer,

  output logic [15:0]  reference,
  output logic [15:0]  scale,
  output logic [7:0]   threshold,
  output logic [4:0]   depth,
  output logic [7:0]   duration,
  output logic [2:0]   density_shift,

  output logic         restart,
  output logic         clear_errors,
  output logic         log_read_request,
  output logic [7:0]   log_read_address,

  output logic [3:0]   mask_valid,
  output logic [6:0]   mask_col,
  output logic [63:0]  mask_bits,

  output logic         cfg_sts_valid,
  output logic [125:0] cfg_sts
);

  logic [3:0]  cmd_op;
  logic [11:0] cmd_addr;
  logic [63:0] cmd_data;
  logic        command_clk;
  logic        pending;
  logic        finish;

  logic        op_write;
  logic        op_mask;
  logic        op_log;
  logic        op_clear;
  logic        framed;
  logic        take;
  logic        apply;
  logic [4:0]  depth_value;
  logic        depth_change;
  logic [63:0] stored_value;
  logic        status_load;
  logic        status_clk;

  logic [3:0]  sts_op;
  logic        sts_error_flag;
  logic [7:0]  sts_error_count;
  logic [8:0]  sts_entry_count;
  logic [7:0]  sts_write_pointer;
  logic [63:0] sts_data;

  // command register
  // the top passes one command at a time and holds off the next until the status is back
  dtg_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (cfg_cmd_valid),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_op <= cfg_cmd_op;
    cmd_addr <= cfg_cmd_addr;
    cmd_data <= cfg_cmd_data;
  end

  assign op_write = cmd_op == OP_WRITE_REG;
  assign op_mask = cmd_op == OP_MASK_WRITE;
  assign op_log = cmd_op == OP_LOG_READ;
  assign op_clear = cmd_op == OP_CLEAR;

  // settings and restarts wait for the framing stage, the rest are taken at once
  assign framed = op_write || op_mask || op_clear;
  assign take = pending && (apply_ready || !framed);
  assign apply = take && framed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      finish <= 1'b0;
    end else begin
      pending <= cfg_cmd_valid || (pending && !take);
      finish <= take && !op_log;
    end
  end

  // registers
  always_comb begin
    if (cmd_data[4:0] < 5'd4) begin
      depth_value = 5'd4;
    end else if (cmd_data[4:0] > 5'd16) begin
      depth_value = 5'd16;
    end else begin
      depth_value = cmd_data[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference <= RESET_REFERENCE;
      scale <= RESET_SCALE;
      threshold <= RESET_THRESHOLD;
      depth <= RESET_DEPTH;
      duration <= RESET_DURATION;
      density_shift <= RESET_DENSITY_SHIFT;
    end else if (apply && op_write) begin
      case (cmd_addr)
        REG_REFERENCE: reference <= cmd_data[15:0];
        REG_SCALE: scale <= cmd_data[15:0];
        REG_THRESHOLD: threshold <= cmd_data[7:0];
        REG_DEPTH: depth <= depth_value;
        REG_DURATION: duration <= cmd_data[7:0];
        REG_DENSITY_SHIFT: density_shift <= cmd_data[2:0];
        default: ;
      endcase
    end
  end

  // restart events
  assign depth_change = op_write && cmd_addr == REG_DEPTH && depth_value != depth;
  assign restart = apply && (op_clear || depth_change);
  assign clear_errors = apply && op_clear;

  // log read
  assign log_read_request = take && op_log;
  assign log_read_address = cmd_addr[7:0];

  // mask write, data straight from the held command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_valid <= '0;
    end else begin
      mask_valid <= (apply && op_mask) ? (4'b0001 << cmd_addr[1:0]) : 4'b0000;
    end
  end

  assign mask_col = cmd_addr[8:2];
  assign mask_bits = cmd_data;

  // status, one cycle after the command has taken effect
  always_comb begin
    case (cmd_addr)
      REG_REFERENCE: stored_value = 64'(reference);
      REG_SCALE: stored_value = 64'(scale);
      REG_THRESHOLD: stored_value = 64'(threshold);
      REG_DEPTH: stored_value = 64'(depth);
      REG_DURATION: stored_value = 64'(duration);
      REG_DENSITY_SHIFT: stored_value = 64'(density_shift);
      default: stored_value = '0;
    endcase
  end

  assign status_load = finish || log_read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_sts_valid <= 1'b0;
    end else begin
      cfg_sts_valid <= status_load;
    end
  end

  dtg_clock_gate u_status_gate (
    .clk       (clk),
    .enable    (status_load),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    sts_op <= cmd_op;
    sts_error_flag <= error_flag;
    sts_error_count <= error_count;
    sts_entry_count <= log_entry_count;
    sts_write_pointer <= log_write_pointer;
    if (op_log) begin
      sts_data <= log_read_data;
    end else if (op_write) begin
      sts_data <= stored_value;
    end else begin
      sts_data <= '0;
    end
  end

  assign cfg_sts = {sts_op, 8'd0, sts_error_flag, sts_error_count, sts_entry_count, sts_write_pointer,
                    24'd0, sts_data};

endmodule
