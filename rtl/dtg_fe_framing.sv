module dtg_fe_framing
  import dtg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        spec_valid,
  input  logic        spec_last,
  input  logic [63:0] spec_data,

  input  logic        restart,
  input  logic        clear_errors,

  output logic        beat_valid,
  output logic [8:0]  beat_index,
  output logic        beat_new,
  output logic [63:0] beat_data,

  output logic        apply_ready,
  output logic        framing_error,
  output logic        spectrum_done,
  output logic [47:0] frame_number,
  output logic        error_flag,
  output logic [7:0]  error_count
);

  typedef enum logic [2:0] {
    STATE_INIT,
    STATE_SYNC,
    STATE_IDLE,
    STATE_RECV,
    STATE_DISCARD
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        in_valid;
  logic        in_last;
  logic [63:0] in_data;
  logic [7:0]  init_count;
  logic [8:0]  beat_count;
  logic        last_index;
  logic        new_pending;
  logic        spectrum_new;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= spec_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_last <= spec_last;
    in_data <= spec_data;
  end

  // spectrum states
  assign last_index = &beat_count;

  always_comb begin
    state_next = state;
    beat_valid = 1'b0;
    framing_error = 1'b0;
    spectrum_done = 1'b0;
    case (state)
      STATE_INIT: begin
        if (init_count == 8'(INIT_CYCLES - 1)) begin
          state_next = STATE_SYNC;
        end
      end
      STATE_SYNC: begin
        if (in_valid && in_last) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_IDLE: begin
        if (in_valid) begin
          beat_valid = 1'b1;
          if (in_last) begin
            framing_error = 1'b1;
          end else begin
            state_next = STATE_RECV;
          end
        end
      end
      STATE_RECV: begin
        if (in_valid) begin
          if (in_last) begin
            beat_valid = 1'b1;
            spectrum_done = last_index;
            framing_error = !last_index;
            state_next = STATE_IDLE;
          end else if (last_index) begin
            framing_error = 1'b1;
            state_next = STATE_DISCARD;
          end else begin
            beat_valid = 1'b1;
          end
        end
      end
      default: begin
        if (in_valid && in_last) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  // a command may land once no spectrum stays open past this cycle
  assign apply_ready = (state != STATE_INIT) && (state_next != STATE_RECV);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_INIT;
      init_count <= '0;
      beat_count <= '0;
    end else begin
      state <= state_next;
      if (state == STATE_INIT) begin
        init_count <= init_count + 8'd1;
      end
      if (state_next != STATE_RECV) begin
        beat_count <= '0;
      end else if (beat_valid) begin
        beat_count <= beat_count + 9'd1;
      end
    end
  end

  // accumulation start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_pending <= 1'b1;
      spectrum_new <= 1'b1;
    end else begin
      if (beat_valid && beat_count == '0) begin
        spectrum_new <= new_pending;
      end
      if (restart || framing_error) begin
        new_pending <= 1'b1;
      end else if (beat_valid && beat_count == '0) begin
        new_pending <= 1'b0;
      end
    end
  end

  assign beat_index = beat_count;
  assign beat_new = (beat_count == '0) ? new_pending : spectrum_new;
  assign beat_data = in_data;

  // frame counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_number <= '0;
    end else if (in_valid && in_last) begin
      frame_number <= frame_number + 48'd1;
    end
  end

  // framing errors
  // a CLEAR applied at the end of a spectrum that is itself in error leaves both cleared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flag <= 1'b0;
      error_count <= '0;
    end else if (clear_errors) begin
      error_flag <= 1'b0;
      error_count <= '0;
    end else if (framing_error) begin
      error_flag <= 1'b1;
      if (error_count != 8'hff) begin
        error_count <= error_count + 8'd1;
      end
    end
  end

endmodule
