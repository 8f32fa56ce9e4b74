`timescale 1ns / 1ps

module dtg_tb;

  import dtg_pkg::*;
  import dtg_model_pkg::*;

  // reset timing at the pins, in cycles of the reset's own clock
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_MIN = 8;
  localparam int RESET_ARRIVAL = 4;
  localparam int ACCEPT_AFTER_RISE = 4;

  // INIT ends 160 cycles after the core leaves reset, seen at the pins two cycles earlier;
  // no TLAST is sent while that end is uncertain
  localparam int INIT_QUIET_LO = 157;
  localparam int INIT_QUIET_HI = 168;
  localparam int INIT_DONE_AT = 162;

  // command crossing, in core cycles from the ring edge that strobes
  localparam int CAPTURE_LO = 1;
  localparam int CAPTURE_HI = 22;
  localparam int COMPLETE_MAX = 10;
  localparam int SETTLE_CYCLES = 130;
  localparam int RESET_SEEN_MARGIN = 45;

  localparam int TRIGGER_LATENCY_LIMIT = 19;
  localparam int DENSITY_LOOKBACK = FIFO_DEPTH - ROWS / 8 + 1;
  localparam int MAP_BEATS = COLS * ROWS / 8;
  localparam int LIVENESS_CYCLES = 1500;

  // the first frame number with bit 21 set, 2,097,152 TLASTs after reset
  localparam logic [47:0] CARRY_FRAME = 48'h20_0000;

  localparam int COMMAND_WAIT_CORE = 0;
  localparam int COMMAND_WAIT_CAPTURE = 1;
  localparam int COMMAND_WAIT_INIT = 2;
  localparam int COMMAND_WAIT_END = 3;
  localparam int COMMAND_DONE = 4;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // clocks and run options
  real period_ns;
  real ring_period_ns;
  int core_reset_min;
  real ring_phase_ns;
  int ring_pause_periods;
  string test_name;
  int seed;
  longint watchdog_cycles;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic ring_sdi;
  logic ring_strobe;
  logic ring_sdo;
  logic [63:0] s_axis_spec_tdata;
  logic s_axis_spec_tvalid;
  logic s_axis_spec_tlast;
  logic [63:0] m_axis_dens_tdata;
  logic m_axis_dens_tvalid;
  logic m_axis_dens_tlast;
  logic m_axis_dens_tready;
  logic trig_pulse;
  logic [47:0] trig_frame;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  dtg_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_sdi(ring_sdi),
    .ring_strobe(ring_strobe),
    .ring_sdo(ring_sdo),
    .s_axis_spec_tdata(s_axis_spec_tdata),
    .s_axis_spec_tvalid(s_axis_spec_tvalid),
    .s_axis_spec_tlast(s_axis_spec_tlast),
    .m_axis_dens_tdata(m_axis_dens_tdata),
    .m_axis_dens_tvalid(m_axis_dens_tvalid),
    .m_axis_dens_tlast(m_axis_dens_tlast),
    .m_axis_dens_tready(m_axis_dens_tready),
    .trig_pulse(trig_pulse),
    .trig_frame(trig_frame),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  longint cycle;
  longint ring_cycle;

  // errors
  int error_count;
  bit finishing;
  bit bench_started;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // clocks, started once the bench state is set
  task automatic run_clock();
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic run_ring_clock();
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
      if (ring_pause_periods > 0) begin
        #(ring_period_ns * real'(ring_pause_periods));
        ring_pause_periods = 0;
      end
    end
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // the reference model
  dtg_model model;

  // stimulus patterns
  typedef struct {
    logic [15:0] reference;
    logic [15:0] scale;
    int hit_percent;
    int row_lo;
    int row_hi;
    int wide_percent;
    int hot_count;
    int hot_column [8];
    int hot_row [8];
    int hot_bins [8];
    int hot_step [8];
  } pattern_t;

  pattern_t patterns [32];

  // input stream descriptors: beats with TLAST at last_at (-1 for none) or on every beat, or idle
  // cycles, or idle up to the cycle resume_at when that is not negative
  typedef struct {
    bit idle;
    int beats;
    int last_at;
    bit every_last;
    int pattern;
    longint resume_at;
  } segment_t;

  segment_t segments [$];
  segment_t segment;
  bit segment_active;
  int segment_position;
  int gap_percent;
  int long_gap_percent;
  bit stream_strict;
  bit reset_access;
  int probe_offset;
  int gap_remaining;

  // windows in which no spectrum may open or close, so that a command's arrival is unambiguous
  longint guard_lo [$];
  longint guard_hi [$];

  // core reset state
  bit core_reset_request;
  int core_reset_length;
  int core_reset_counter;
  bit core_in_reset;
  longint core_reset_fall;
  longint core_reset_rise;
  bit core_seen_reset;
  bit core_has_run;

  // ring reset state
  bit ring_reset_request;
  int ring_reset_length;
  int ring_reset_counter;
  bit ring_in_reset;
  longint ring_reset_fall;
  longint ring_reset_rise;
  bit ring_seen_reset;
  bit ring_reset_poke;

  // trigger expectations
  longint expected_trigger_time [$];
  logic [47:0] expected_trigger_frame [$];
  logic [47:0] expected_frame_out;
  logic [47:0] fired_frames [$];
  int trigger_count;
  int trigger_latency_max;
  int trigger_latency_last;
  int spectra_complete;

  // density stream checking
  longint density_beat;
  longint density_pop_time [64];
  longint density_first_valid [64];
  logic [ROWS*8-1:0] density_column_data;
  logic [7:0] density_map_shifts;
  bit density_previous_stall;
  logic [63:0] density_previous_data;
  logic density_previous_last;
  longint density_stream_start;
  longint density_quiet_since;
  longint density_columns_checked;
  longint density_maps_done;
  int tready_mode;
  int tready_low_remaining;
  bit tready_hold_at_last;
  int tready_last_hold;

  // commands through the core
  typedef struct {
    int identity;
    logic [3:0] opcode;
    logic [11:0] address;
    logic [63:0] data;
    longint strobe_cycle;
    int state;
    longint capture_lo;
    longint capture_hi;
    longint complete_lo;
    longint complete_hi;
    longint applied_sequence;
    logic [63:0] status_data;
  } command_t;

  command_t core_queue [$];
  command_t core_command;
  bit core_command_active;
  longint core_free_lo;
  longint core_free_hi;
  int command_identity;
  int commands_applied;
  int commands_held_init;
  int commands_held_end;
  int commands_retaken;

  // ring side view of the handshake
  bit ring_pending;
  int ring_pending_identity;
  longint ring_settle_hi;
  longint ring_complete_lo;
  bit ring_pending_maybe_idle;
  logic [125:0] cut_status [$];
  logic [125:0] ring_pending_status [$];
  logic [127:0] status_hold_value [$];
  logic [127:0] status_hold_care [$];
  int ignored_count;

  // shift register candidates as value and care masks
  logic [127:0] sr_value [$];
  logic [127:0] sr_care [$];
  logic [127:0] sdi_history;
  int shifts_since_load;
  logic [127:0] last_loaded_status;

  // ring driver
  typedef struct {
    logic [3:0] opcode;
    logic [11:0] address;
    logic [63:0] data;
    bit expect_ignored;
    bit double_strobe;
    bit no_shift;
    int pad;
  } ring_item_t;

  ring_item_t ring_items [$];
  ring_item_t ring_item;
  bit ring_item_active;
  int ring_phase;
  int ring_bits_left;
  int ring_pad_left;
  logic [127:0] ring_word;
  int ring_strobes;
  int ring_ignored_seen;
  longint ring_strobe_due;

  // shadow of the settings a test has written, for making stimulus
  logic [15:0] host_reference;
  logic [15:0] host_scale;

  // workload figures
  longint workload_first_start;
  longint workload_last_start;
  int workload_starts;

  // utility functions

  function automatic longint max_time(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic int random_range(int lo, int hi);
    if (hi <= lo)
      return lo;
    return lo + int'($urandom % (hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // magnitude that maps to row under reference and scale
  function automatic logic [15:0] magnitude_for_row(logic [15:0] reference, logic [15:0] scale, int row);
    longint lo;
    longint hi;
    longint value;
    if (scale == 0)
      return reference;
    lo = ((longint'(row) << 16) + scale - 1) / scale;
    if (row >= ROWS - 1)
      hi = lo + 255;
    else
      hi = ((longint'(row + 1) << 16) + scale - 1) / scale - 1;
    if (hi < lo)
      hi = lo;
    value = longint'(reference) + lo + longint'($urandom % (hi - lo + 1));
    if (value > 65535)
      value = 65535;
    return 16'(value);
  endfunction

  function automatic logic [15:0] magnitude_below(logic [15:0] reference);
    if (reference == 0)
      return 16'h0000;
    return 16'($urandom % reference);
  endfunction

  function automatic logic [63:0] make_beat(int pattern_index, int column);
    logic [63:0] data;
    pattern_t pattern;
    pattern = patterns[pattern_index];
    for (int bin = 0; bin < 4; bin++) begin
      logic [15:0] magnitude;
      if (chance(pattern.wide_percent))
        magnitude = 16'($urandom);
      else if (chance(pattern.hit_percent))
        magnitude = magnitude_for_row(pattern.reference, pattern.scale, random_range(pattern.row_lo, pattern.row_hi));
      else if (pattern.reference != 0)
        magnitude = magnitude_below(pattern.reference);
      else
        magnitude = magnitude_for_row(pattern.reference, pattern.scale, random_range(pattern.row_lo, pattern.row_hi));
      data[16*bin +: 16] = magnitude;
    end
    for (int index = 0; index < pattern.hot_count; index++)
      if (pattern.hot_column[index] == column)
        for (int bin = 0; bin < pattern.hot_bins[index]; bin++)
          data[16*bin +: 16] = magnitude_for_row(pattern.reference, pattern.scale,
                                                 pattern.hot_row[index] + bin * pattern.hot_step[index]);
    return data;
  endfunction

  function automatic void set_pattern(int index, int hit_percent, int row_lo, int row_hi, int wide_percent);
    patterns[index].reference = host_reference;
    patterns[index].scale = host_scale;
    patterns[index].hit_percent = hit_percent;
    patterns[index].row_lo = row_lo;
    patterns[index].row_hi = row_hi;
    patterns[index].wide_percent = wide_percent;
    patterns[index].hot_count = 0;
  endfunction

  function automatic void add_hot(int index, int column, int row, int bin_count);
    int slot;
    slot = patterns[index].hot_count;
    patterns[index].hot_column[slot] = column;
    patterns[index].hot_row[slot] = row;
    patterns[index].hot_bins[slot] = bin_count;
    patterns[index].hot_step[slot] = 0;
    patterns[index].hot_count = slot + 1;
  endfunction

  // four bins of a column in rows row, row + step, row + 2 step and row + 3 step
  function automatic void add_hot_rows(int index, int column, int row, int step);
    add_hot(index, column, row, 4);
    patterns[index].hot_step[patterns[index].hot_count - 1] = step;
  endfunction

  function automatic void queue_beats(int beats, int last_at, int pattern);
    segment_t item;
    item.idle = 1'b0;
    item.beats = beats;
    item.last_at = last_at;
    item.every_last = 1'b0;
    item.pattern = pattern;
    item.resume_at = -1;
    segments.push_back(item);
  endfunction

  function automatic void queue_spectrum(int pattern);
    queue_beats(COLS, COLS - 1, pattern);
  endfunction

  // one-beat frames of zero magnitudes, each a short spectrum
  function automatic void queue_frames(int frames);
    queue_beats(frames, -1, 0);
    segments[$].every_last = 1'b1;
  endfunction

  function automatic void queue_idle(int cycles);
    segment_t item;
    item.idle = 1'b1;
    item.beats = cycles;
    item.last_at = -1;
    item.every_last = 1'b0;
    item.pattern = 0;
    item.resume_at = -1;
    segments.push_back(item);
  endfunction

  // the next segment starts in cycle t
  function automatic void queue_idle_until(longint t);
    segment_t item;
    item.idle = 1'b1;
    item.beats = 0;
    item.last_at = -1;
    item.every_last = 1'b0;
    item.pattern = 0;
    item.resume_at = t;
    segments.push_back(item);
  endfunction

  // input stream

  function automatic bit core_accepting(longint t);
    return core_seen_reset && !core_in_reset && t >= core_reset_rise + ACCEPT_AFTER_RISE;
  endfunction

  function automatic bit guarded(longint t);
    for (int index = 0; index < guard_lo.size(); index++)
      if (t >= guard_lo[index] && t <= guard_hi[index])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void prune_guards(longint t);
    for (int index = guard_lo.size() - 1; index >= 0; index--)
      if (guard_hi[index] < t) begin
        guard_lo.delete(index);
        guard_hi.delete(index);
      end
  endfunction

  function automatic bit in_init_quiet(longint t);
    return core_seen_reset && t >= core_reset_rise + INIT_QUIET_LO && t <= core_reset_rise + INIT_QUIET_HI;
  endfunction

  // true when no beat that opens or closes a spectrum can fall in [lo, hi], assuming no gaps
  function automatic bit stream_boundary_free(longint lo, longint hi);
    longint t;
    if (!stream_strict)
      return 1'b1;
    t = cycle + 1;
    if (segment_active) begin
      if (segment.idle)
        t += segment.beats - segment_position;
      else begin
        longint end_time;
        end_time = t + segment.beats - segment_position - 1;
        if (end_time >= lo && end_time <= hi)
          return 1'b0;
        t = end_time + 1;
      end
    end
    foreach (segments[index]) begin
      if (t > hi)
        break;
      if (segments[index].idle && segments[index].resume_at >= 0)
        t = max_time(t, segments[index].resume_at);
      else if (segments[index].idle)
        t += segments[index].beats;
      else begin
        if (t >= lo && t <= hi)
          return 1'b0;
        t += segments[index].beats - 1;
        if (t >= lo && t <= hi)
          return 1'b0;
        t += 1;
      end
    end
    return 1'b1;
  endfunction

  // drive the input for cycle t and feed the model
  task automatic drive_input(longint t);
    logic [63:0] data;
    logic last;
    bit send;
    bit boundary;
    send = 1'b0;
    data = '0;
    last = 1'b0;
    if (probe_offset > 0 && core_seen_reset && !core_in_reset && t == core_reset_rise + probe_offset) begin
      // a lone TLAST just outside the uncertain end of INIT
      probe_offset = 0;
      s_axis_spec_tvalid = 1'b1;
      s_axis_spec_tdata = 64'($urandom);
      s_axis_spec_tlast = 1'b1;
      take_beat(t, s_axis_spec_tdata, 1'b1);
      return;
    end
    if (reset_access && core_seen_reset && !core_in_reset &&
        (t == core_reset_rise + ACCEPT_AFTER_RISE - 1 || t == core_reset_rise + ACCEPT_AFTER_RISE)) begin
      // a TLAST in the last ignored cycle and in the first cycle that takes a beat
      s_axis_spec_tvalid = 1'b1;
      s_axis_spec_tdata = 64'($urandom);
      s_axis_spec_tlast = 1'b1;
      if (core_accepting(t))
        take_beat(t, s_axis_spec_tdata, 1'b1);
      return;
    end
    while (!segment_active && segments.size() > 0) begin
      segment = segments.pop_front();
      segment_active = 1'b1;
      segment_position = 0;
      if (segment.idle && segment.resume_at >= 0) begin
        if (segment.resume_at < t)
          fail($sformatf("bench: a stream segment due in cycle %0d started late", segment.resume_at));
        segment.beats = int'(segment.resume_at - t);
        segment_active = segment.beats > 0;
      end
    end
    if (segment_active) begin
      if (segment.idle) begin
        segment_position++;
        if (segment_position >= segment.beats)
          segment_active = 1'b0;
      end
      else begin
        last = segment.every_last || segment.last_at == segment_position;
        data = segment.every_last ? 64'd0 : make_beat(segment.pattern, segment_position % COLS);
        boundary = 1'b0;
        if (core_accepting(t)) begin
          if (model.state == FRAMING_IDLE || last)
            boundary = 1'b1;
          if (model.state == FRAMING_RECEIVE && model.beat_index == COLS - 1)
            boundary = 1'b1;
        end
        send = 1'b1;
        if (gap_remaining > 0) begin
          gap_remaining--;
          send = 1'b0;
        end
        else if (chance(gap_percent)) begin
          send = 1'b0;
          if (chance(long_gap_percent))
            gap_remaining = random_range(5, 60);
        end
        if (send && boundary && guarded(t)) begin
          send = 1'b0;
          if (stream_strict && model.state == FRAMING_RECEIVE)
            fail("bench: a guarded spectrum end fell in a strict stream");
        end
        if (send && last && in_init_quiet(t))
          send = 1'b0;
        if (send) begin
          segment_position++;
          if (segment_position >= segment.beats)
            segment_active = 1'b0;
        end
      end
    end
    s_axis_spec_tvalid = send;
    s_axis_spec_tdata = send ? data : 64'($urandom) << 32 | 64'($urandom);
    s_axis_spec_tlast = send ? last : 1'($urandom);
    if (send && core_accepting(t))
      take_beat(t, data, last);
  endtask

  task automatic take_beat(longint t, logic [63:0] data, logic last);
    beat_result_t result;
    result = model.beat(t, data, last);
    if (result.spectrum_start) begin
      if (workload_starts == 0)
        workload_first_start = t;
      workload_last_start = t;
      workload_starts++;
    end
    if (result.complete)
      spectra_complete++;
    if (result.trigger) begin
      expected_trigger_time.push_back(t);
      expected_trigger_frame.push_back(result.frame);
    end
    if (result.spectrum_end && core_command_active && core_command.state == COMMAND_WAIT_END)
      apply_command(t, t);
  endtask

  // commands on the core side

  function automatic bit harmless_after_reset(command_t command);
    case (command.opcode)
      OP_WRITE_REG:
        case (command.address)
          REG_REFERENCE: return command.data[15:0] == RESET_REFERENCE;
          REG_SCALE: return command.data[15:0] == RESET_SCALE;
          REG_THRESHOLD: return command.data[7:0] == RESET_THRESHOLD;
          REG_DEPTH: return command.data[4:0] <= 5'd4;
          REG_DURATION: return command.data[7:0] == RESET_DURATION;
          REG_DENSITY_SHIFT: return command.data[2:0] == RESET_DENSITY_SHIFT;
          default: return 1'b1;
        endcase
      OP_MASK_WRITE: return command.data == 0;
      default: return 1'b1;
    endcase
  endfunction

  task automatic apply_command(longint apply_lo, longint apply_hi);
    core_command.status_data = model.command(apply_lo, apply_hi, core_command.opcode, core_command.address,
                                             core_command.data);
    core_command.applied_sequence = model.field_sequence;
    core_command.complete_lo = apply_lo + 1;
    core_command.complete_hi = apply_hi + COMPLETE_MAX;
    core_command.state = COMMAND_DONE;
    commands_applied++;
    core_free_lo = core_command.complete_lo;
    core_free_hi = core_command.complete_hi;
    if (ring_pending && ring_pending_identity == core_command.identity) begin
      ring_complete_lo = core_command.complete_lo;
      ring_settle_hi = core_command.complete_hi + SETTLE_CYCLES;
    end
    // a request queued behind this command is taken once it completes
    if (core_queue.size() > 0) begin
      guard_lo.push_back(core_free_lo + CAPTURE_LO - 2);
      guard_hi.push_back(core_free_hi + CAPTURE_HI + 2);
    end
  endtask

  // these do not wait for a spectrum boundary, so the stream needs no guard around them
  function automatic bit applied_at_once(logic [3:0] opcode);
    return opcode == OP_NOP || opcode == OP_LOG_READ || opcode > OP_CLEAR;
  endfunction

  task automatic decide_command(longint t);
    if (applied_at_once(core_command.opcode))
      apply_command(core_command.capture_lo, core_command.capture_hi);
    else if (model.in_init()) begin
      core_command.state = COMMAND_WAIT_INIT;
      commands_held_init++;
    end
    else if (model.spectrum_open()) begin
      core_command.state = COMMAND_WAIT_END;
      commands_held_end++;
    end
    else
      apply_command(core_command.capture_lo, core_command.capture_hi);
  endtask

  task automatic command_step(longint t);
    if (!core_command_active && core_queue.size() > 0 && core_queue[0].strobe_cycle <= t &&
        core_free_hi < NEVER) begin
      core_command = core_queue.pop_front();
      core_command_active = 1'b1;
      core_command.capture_lo = max_time(core_command.strobe_cycle, core_free_lo) + CAPTURE_LO;
      core_command.capture_hi = max_time(core_command.strobe_cycle, core_free_hi) + CAPTURE_HI;
      core_command.state = COMMAND_WAIT_CAPTURE;
      core_free_lo = NEVER;
      core_free_hi = NEVER;
    end
    if (!core_command_active)
      return;
    if (core_command.state == COMMAND_WAIT_CAPTURE && t >= core_command.capture_lo && core_accepting(t))
      decide_command(t);
    if (core_command.state == COMMAND_DONE && t > core_command.complete_hi) begin
      if (ring_pending && ring_pending_identity == core_command.identity) begin
        model.status_candidates(core_command.complete_lo, core_command.complete_hi,
                                core_command.applied_sequence, core_command.opcode, core_command.address,
                                core_command.status_data, ring_pending_status);
        foreach (cut_status[index]) begin
          bit known;
          known = 1'b0;
          foreach (ring_pending_status[other])
            if (ring_pending_status[other] == cut_status[index])
              known = 1'b1;
          if (!known)
            ring_pending_status.push_back(cut_status[index]);
        end
        cut_status.delete();
      end
      core_command_active = 1'b0;
    end
  endtask

  // a core reset drops the core's copy, and a request still high is taken again after the reset
  task automatic command_core_reset(longint t);
    bit tied;
    bit retaken;
    bit ambiguous;
    tied = ring_pending && ring_pending_identity == core_command.identity && (core_command_active || t <= ring_settle_hi);
    retaken = 1'b0;
    ambiguous = 1'b0;
    if (tied && core_command_active && core_command.state != COMMAND_DONE)
      retaken = 1'b1;
    else if (tied) begin
      retaken = core_command.complete_lo >= t + 2;
      ambiguous = !retaken && core_command.complete_hi + RESET_SEEN_MARGIN > t;
    end
    cut_status.delete();
    if (ambiguous) begin
      // the ring may or may not have taken the acknowledge, so the command may be applied again
      if (!harmless_after_reset(core_command))
        fail("bench: a core reset meets a handshake at an uncertain point with a command that matters");
      model.status_candidates(core_command.complete_lo, core_command.complete_hi < t + 2 ? core_command.complete_hi : t + 2,
                              core_command.applied_sequence, core_command.opcode, core_command.address,
                              core_command.status_data, cut_status);
      ring_pending_maybe_idle = 1'b1;
      retaken = 1'b1;
    end
    core_command_active = 1'b0;
    if (retaken) begin
      command_t again;
      again = core_command;
      again.strobe_cycle = NEVER;
      commands_retaken++;
      again.state = COMMAND_WAIT_CORE;
      core_queue.push_front(again);
      ring_complete_lo = NEVER;
      ring_settle_hi = NEVER;
    end
    core_free_lo = NEVER;
    core_free_hi = NEVER;
  endtask

  // the retaken request is captured as the core leaves reset
  task automatic command_core_release(longint t);
    if (core_queue.size() > 0 && core_queue[0].strobe_cycle == NEVER)
      core_queue[0].strobe_cycle = t + ACCEPT_AFTER_RISE;
    core_free_lo = t + ACCEPT_AFTER_RISE - 1;
    core_free_hi = t + ACCEPT_AFTER_RISE;
  endtask

  // core clock step: outputs of cycle t, then inputs of cycle t

  task automatic core_step();
    longint t;
    bit handshake;
    bit judging;
    bit grace;
    t = cycle;

    // core reset pin
    if (core_reset_request && !core_in_reset) begin
      core_reset_request = 1'b0;
      core_in_reset = 1'b1;
      core_reset_counter = core_reset_length;
      core_reset_fall = t;
      core_seen_reset = 1'b1;
      rst_n = 1'b0;
      command_core_reset(t);
      model.reset(t);
    end
    else if (core_in_reset) begin
      core_reset_counter--;
      if (core_reset_counter <= 0) begin
        core_in_reset = 1'b0;
        core_reset_rise = t;
        rst_n = 1'b1;
        command_core_release(t);
      end
    end
    judging = core_seen_reset && t >= core_reset_fall + RESET_ARRIVAL;
    if (core_accepting(t))
      core_has_run = 1'b1;
    grace = core_has_run && t >= core_reset_fall && t < core_reset_fall + RESET_ARRIVAL;

    // density ready
    if (tready_low_remaining > 0) begin
      tready_low_remaining--;
      m_axis_dens_tready = 1'b0;
    end
    else if (tready_hold_at_last && m_axis_dens_tvalid && m_axis_dens_tlast && tready_last_hold > 0) begin
      tready_last_hold--;
      m_axis_dens_tready = 1'b0;
    end
    else begin
      case (tready_mode)
        0: m_axis_dens_tready = 1'b1;
        1: m_axis_dens_tready = chance(90);
        2: m_axis_dens_tready = chance(50);
        default: m_axis_dens_tready = chance(20);
      endcase
      if (tready_mode == 3 && chance(2))
        tready_low_remaining = random_range(50, 900);
    end
    handshake = m_axis_dens_tvalid && m_axis_dens_tready;

    // trigger output
    if (judging || grace)
      check_trigger(t, grace);

    // density output
    if (judging || grace)
      check_density(t, handshake, grace);

    // reset values while the logic is in reset
    if (judging && (core_in_reset || t < core_reset_rise + ACCEPT_AFTER_RISE) && t >= core_reset_fall + RESET_ARRIVAL) begin
      if (m_axis_dens_tvalid !== 1'b0)
        fail("m_axis_dens_tvalid is high while the core is in reset");
    end

    // input beat and model
    drive_input(t);
    if (core_seen_reset && !core_in_reset && t == core_reset_rise + INIT_DONE_AT) begin
      model.init_done();
      if (core_command_active && core_command.state == COMMAND_WAIT_INIT)
        apply_command(core_reset_rise + INIT_QUIET_LO, core_reset_rise + INIT_QUIET_HI);
    end
    command_step(t);
    prune_guards(t - 2);
  endtask

  task automatic check_trigger(longint t, bit grace);
    if (grace) begin
      // the reset has not reached the logic yet, so a due trigger may still appear
      if (trig_pulse === 1'b1) begin
        if (expected_trigger_time.size() > 0 && trig_frame === expected_trigger_frame[0]) begin
          void'(expected_trigger_time.pop_front());
          expected_frame_out = expected_trigger_frame.pop_front();
        end
        else
          fail($sformatf("trig_pulse with frame %0d while the reset arrives, none was due", trig_frame));
      end
      else if (trig_frame !== expected_frame_out && trig_frame !== 48'd0)
        fail($sformatf("trig_frame %0d while the reset arrives, expected %0d or 0", trig_frame, expected_frame_out));
      return;
    end
    if (core_in_reset || t < core_reset_rise + ACCEPT_AFTER_RISE) begin
      expected_trigger_time.delete();
      expected_trigger_frame.delete();
      expected_frame_out = '0;
      if (trig_pulse !== 1'b0 || trig_frame !== 48'd0)
        fail($sformatf("trigger outputs %b %0d in reset, expected 0 and 0", trig_pulse, trig_frame));
      return;
    end
    if (trig_pulse === 1'b1) begin
      if (expected_trigger_time.size() == 0)
        fail($sformatf("trig_pulse with frame %0d, no trigger was due", trig_frame));
      else begin
        longint latency;
        latency = t - expected_trigger_time[0];
        if (trig_frame !== expected_trigger_frame[0])
          fail($sformatf("trig_frame %0d with the pulse, expected %0d", trig_frame, expected_trigger_frame[0]));
        if (latency < 1 || latency > TRIGGER_LATENCY_LIMIT)
          fail($sformatf("trigger latency %0d cycles", latency));
        if (latency > trigger_latency_max)
          trigger_latency_max = int'(latency);
        trigger_latency_last = int'(latency);
        expected_frame_out = expected_trigger_frame[0];
        fired_frames.push_back(expected_trigger_frame[0]);
        void'(expected_trigger_time.pop_front());
        void'(expected_trigger_frame.pop_front());
        trigger_count++;
      end
    end
    else if (trig_pulse !== 1'b0)
      fail("trig_pulse is unknown");
    else if (trig_frame !== expected_frame_out)
      fail($sformatf("trig_frame %0d between triggers, expected %0d", trig_frame, expected_frame_out));
    if (expected_trigger_time.size() > 0 && t - expected_trigger_time[0] > TRIGGER_LATENCY_LIMIT) begin
      fail($sformatf("no trigger for frame %0d within %0d cycles of its TLAST", expected_trigger_frame[0],
                     TRIGGER_LATENCY_LIMIT));
      void'(expected_trigger_time.pop_front());
      void'(expected_trigger_frame.pop_front());
    end
  endtask

  task automatic check_density(longint t, bit handshake, bit grace);
    bit in_reset;
    in_reset = !grace && (core_in_reset || t < core_reset_rise + ACCEPT_AFTER_RISE);
    if (in_reset) begin
      density_beat = 0;
      density_stream_start = t;
      density_previous_stall = 1'b0;
      density_quiet_since = t;
      density_map_shifts = '0;
      for (int index = 0; index < 64; index++)
        density_first_valid[index] = -1;
      return;
    end
    if (m_axis_dens_tvalid !== 1'b0 && m_axis_dens_tvalid !== 1'b1) begin
      fail("m_axis_dens_tvalid is unknown");
      return;
    end

    // AXI4-Stream: a beat is held until it is taken
    if (density_previous_stall && !grace) begin
      if (m_axis_dens_tvalid !== 1'b1)
        fail("m_axis_dens_tvalid fell before the beat was taken");
      else if (m_axis_dens_tdata !== density_previous_data || m_axis_dens_tlast !== density_previous_last)
        fail("a density beat changed before it was taken");
    end
    density_previous_stall = m_axis_dens_tvalid && !m_axis_dens_tready;
    density_previous_data = m_axis_dens_tdata;
    density_previous_last = m_axis_dens_tlast;

    if (m_axis_dens_tvalid && density_first_valid[density_beat % 64] < 0)
      density_first_valid[density_beat % 64] = t;

    // progress while the stream is ready
    if (!m_axis_dens_tready || handshake)
      density_quiet_since = t;
    else if (t - density_quiet_since > LIVENESS_CYCLES) begin
      fail($sformatf("no density beat for %0d cycles with tready high", LIVENESS_CYCLES));
      density_quiet_since = t;
    end

    if (!handshake)
      return;
    begin
      int beat_in_column;
      int column;
      beat_in_column = int'(density_beat % (ROWS / 8));
      column = int'((density_beat / (ROWS / 8)) % COLS);
      if (m_axis_dens_tlast !== (density_beat % MAP_BEATS == MAP_BEATS - 1))
        fail($sformatf("m_axis_dens_tlast %b on beat %0d of a map", m_axis_dens_tlast, density_beat % MAP_BEATS));
      density_column_data[64*beat_in_column +: 64] = m_axis_dens_tdata;
      density_pop_time[density_beat % 64] = t;
      if (m_axis_dens_tlast === 1'b1 && tready_hold_at_last)
        tready_last_hold = random_range(20, 400);
      if (beat_in_column == ROWS / 8 - 1) begin
        longint first_beat;
        longint window_lo;
        longint window_hi;
        logic [7:0] matched;
        first_beat = density_beat - (ROWS / 8 - 1);
        window_lo = first_beat >= DENSITY_LOOKBACK ? density_pop_time[(first_beat - DENSITY_LOOKBACK) % 64] :
                    density_stream_start;
        window_hi = density_first_valid[first_beat % 64];
        if (column == 0)
          density_map_shifts = model.shift_candidates(window_lo, window_hi);
        if (model.window_lost(column, window_lo))
          fail($sformatf("bench: the versions of column %0d no longer reach back to cycle %0d", column, window_lo));
        matched = model.column_matches(column, window_lo, window_hi, density_column_data, density_map_shifts);
        if (matched == 0) begin
          int shift;
          logic [ROWS*8-1:0] expected;
          shift = 0;
          for (int index = 7; index >= 0; index--)
            if (density_map_shifts[index])
              shift = index;
          expected = model.density_word(model.column_state(column), 3'(shift));
          fail($sformatf("density column %0d (read in cycles %0d to %0d, map shifts %b) matches no state of the window",
                         column, window_lo, window_hi, density_map_shifts));
          for (int row_group = 0; row_group < ROWS / 8; row_group++)
            if (expected[64*row_group +: 64] !== density_column_data[64*row_group +: 64]) begin
              $display("  beat %0d observed %h, newest model state %h", row_group,
                       density_column_data[64*row_group +: 64], expected[64*row_group +: 64]);
              break;
            end
        end
        else
          density_map_shifts = matched;
        density_columns_checked++;
        if (column == COLS - 1)
          density_maps_done++;
        for (int index = 0; index < ROWS / 8; index++)
          density_first_valid[(first_beat + index) % 64] = -1;
      end
      density_beat++;
    end
  endtask

  always @(negedge clk)
    if (bench_started && !finishing)
      core_step();

  // ring clock step

  function automatic void sr_load_status(bit ignored);
    logic [127:0] value;
    logic [127:0] care;
    sr_value.delete();
    sr_care.delete();
    for (int index = 0; index < status_hold_value.size(); index++) begin
      value = status_hold_value[index];
      care = status_hold_care[index];
      value[126] = ignored;
      care[126] = 1'b1;
      value[121:114] = 8'(ignored_count);
      care[121:114] = '1;
      sr_value.push_back(value);
      sr_care.push_back(care);
      last_loaded_status = value;
    end
    shifts_since_load = 0;
  endfunction

  function automatic void sr_shift(logic bit_in);
    for (int index = 0; index < sr_value.size(); index++) begin
      sr_value[index] = {sr_value[index][126:0], bit_in};
      sr_care[index] = {sr_care[index][126:0], 1'b1};
    end
    // merge candidates that have become equal
    for (int index = sr_value.size() - 1; index > 0; index--)
      for (int other = 0; other < index; other++)
        if (sr_value[index] == sr_value[other] && sr_care[index] == sr_care[other]) begin
          sr_value.delete(index);
          sr_care.delete(index);
          break;
        end
    sdi_history = {sdi_history[126:0], bit_in};
    shifts_since_load++;
  endfunction

  function automatic void sr_clear();
    sr_value.delete();
    sr_care.delete();
    sr_value.push_back('0);
    sr_care.push_back('1);
    sdi_history = '0;
    shifts_since_load = 128;
  endfunction

  function automatic void status_hold_set_zero();
    status_hold_value.delete();
    status_hold_care.delete();
    status_hold_value.push_back('0);
    status_hold_care.push_back('1);
  endfunction

  function automatic void status_hold_from_pending();
    status_hold_value.delete();
    status_hold_care.delete();
    if (ring_pending_status.size() == 0)
      fail("bench: the status of an acknowledged command is not known yet");
    foreach (ring_pending_status[index]) begin
      status_hold_value.push_back({1'b1, 1'b0, ring_pending_status[index][125:122], 8'b0,
                                   ring_pending_status[index][113:0]});
      status_hold_care.push_back({1'b1, 1'b0, 4'hf, 8'h00, {114{1'b1}}});
    end
  endfunction

  function automatic longint strobe_core_cycle(int ring_cycles_ahead);
    return cycle + longint'(((real'(ring_cycles_ahead) + 0.5) * ring_period_ns) / period_ns) + 1;
  endfunction

  function automatic bit ring_busy_certain(longint strobe_time);
    return ring_pending && !ring_pending_maybe_idle && strobe_time < ring_complete_lo;
  endfunction

  // when a held command's spectrum end is known in advance, so is the end of its handshake
  function automatic longint predicted_settle();
    if (!ring_pending)
      return 0;
    if (ring_settle_hi < NEVER)
      return ring_settle_hi;
    if (stream_strict && core_command_active && core_command.identity == ring_pending_identity &&
        core_command.state == COMMAND_WAIT_END && segment_active && !segment.idle)
      return cycle + 2 + longint'(segment.beats - segment_position) + COMPLETE_MAX + SETTLE_CYCLES;
    return NEVER;
  endfunction

  function automatic bit ring_idle_certain(longint strobe_time);
    return !ring_pending || strobe_time > predicted_settle();
  endfunction

  // decide, before shifting, whether the strobe that follows will be unambiguous
  function automatic bit ring_item_ready();
    longint strobe_time;
    int ahead;
    ahead = ring_item.pad + (ring_item.no_shift ? 0 : 128);
    strobe_time = strobe_core_cycle(ahead);
    if (ring_in_reset || (ring_seen_reset && ring_cycle < ring_reset_rise + ACCEPT_AFTER_RISE))
      return 1'b0;
    if (ring_item.expect_ignored)
      return ring_busy_certain(strobe_time + 2);
    if (!ring_idle_certain(strobe_time - 2))
      return 1'b0;
    if (!ring_item.no_shift && !applied_at_once(ring_item.opcode) &&
        !stream_boundary_free(strobe_time + CAPTURE_LO - 3, strobe_time + CAPTURE_HI + 3))
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic ring_strobe_edge(longint strobe_time, bit second);
    bit busy;
    command_t command;
    ring_strobes++;
    busy = second || ring_pending;
    if (!second && ring_pending && !ring_busy_certain(strobe_time) && !ring_idle_certain(strobe_time))
      fail("bench: strobe while the handshake state is uncertain");
    if (ring_pending && ring_idle_certain(strobe_time) && !second) begin
      ring_pending = 1'b0;
      status_hold_from_pending();
      busy = 1'b0;
    end
    if (busy) begin
      if (ignored_count < 255)
        ignored_count++;
      ring_ignored_seen++;
      sr_load_status(1'b1);
      return;
    end
    command.identity = ++command_identity;
    if (shifts_since_load >= 128) begin
      command.opcode = sdi_history[127:124];
      command.address = sdi_history[123:112];
      command.data = sdi_history[63:0];
    end
    else begin
      logic [127:0] word;
      if (sr_value.size() != 1 || sr_care[0] != '1)
        fail("bench: strobe of a shift register that the bench does not know");
      word = sr_value[0];
      command.opcode = word[127:124];
      command.address = word[123:112];
      command.data = word[63:0];
    end
    command.strobe_cycle = strobe_time;
    command.state = COMMAND_WAIT_CORE;
    core_queue.push_back(command);
    ring_pending = 1'b1;
    ring_pending_identity = command.identity;
    ring_pending_maybe_idle = 1'b0;
    ring_pending_status.delete();
    ring_complete_lo = NEVER;
    ring_settle_hi = NEVER;
    sr_load_status(1'b0);
    if (!applied_at_once(command.opcode)) begin
      guard_lo.push_back(strobe_time + CAPTURE_LO - 3);
      guard_hi.push_back(strobe_time + CAPTURE_HI + 3);
    end
  endtask

  task automatic ring_step();
    bit judging;
    longint strobe_time;
    logic bit_in;

    // ring reset pin
    if (ring_reset_request && !ring_in_reset) begin
      ring_reset_request = 1'b0;
      ring_in_reset = 1'b1;
      ring_reset_counter = ring_reset_length;
      ring_reset_fall = ring_cycle;
      ring_seen_reset = 1'b1;
      ring_rst_n = 1'b0;
    end
    else if (ring_in_reset) begin
      ring_reset_counter--;
      if (ring_reset_counter <= 0) begin
        ring_in_reset = 1'b0;
        ring_reset_rise = ring_cycle;
        ring_rst_n = 1'b1;
      end
    end
    if (ring_seen_reset && ring_cycle == ring_reset_fall + RESET_ARRIVAL - 1) begin
      // the ring logic is in reset from here: its command, status and request are gone
      sr_clear();
      status_hold_set_zero();
      ignored_count = 0;
      ring_pending = 1'b0;
      ring_item_active = 1'b0;
    end
    judging = ring_seen_reset && ring_cycle >= ring_reset_fall + RESET_ARRIVAL;

    // shift register output
    if (judging) begin
      for (int index = sr_value.size() - 1; index >= 0; index--)
        if (sr_care[index][127] && sr_value[index][127] !== ring_sdo) begin
          sr_value.delete(index);
          sr_care.delete(index);
        end
      if (sr_value.size() == 0) begin
        fail($sformatf("ring_sdo %b does not match the expected shift register, %0d shifts after the strobe that loaded %h",
                       ring_sdo, shifts_since_load, last_loaded_status));
        sr_value.push_back('0);
        sr_care.push_back('0);
      end
    end

    // inputs for this ring cycle
    ring_strobe = 1'b0;
    bit_in = 1'($urandom);
    if (ring_in_reset || (ring_seen_reset && ring_cycle < ring_reset_rise + ACCEPT_AFTER_RISE)) begin
      // ignored: strobes and shifts while the ring is in reset and for four cycles after
      if (ring_reset_poke && ring_cycle >= ring_reset_fall + RESET_ARRIVAL) begin
        ring_strobe = 1'($urandom);
        ring_sdi = 1'($urandom);
      end
      else
        ring_sdi = 1'b0;
      return;
    end
    if (ring_seen_reset && ring_cycle < ring_reset_fall + RESET_ARRIVAL) begin
      ring_sdi = 1'b0;
      return;
    end

    if (!ring_item_active && ring_items.size() > 0) begin
      ring_item = ring_items[0];
      if (ring_item_ready()) begin
        void'(ring_items.pop_front());
        ring_item_active = 1'b1;
        ring_pad_left = ring_item.pad;
        ring_bits_left = ring_item.no_shift ? 0 : 128;
        ring_word = {ring_item.opcode, ring_item.address, 48'($urandom) << 16 | 48'($urandom), ring_item.data};
        ring_phase = 0;
        ring_strobe_due = strobe_core_cycle(ring_pad_left + ring_bits_left);
        if (!ring_item.no_shift && !ring_item.expect_ignored && !applied_at_once(ring_item.opcode)) begin
          guard_lo.push_back(ring_strobe_due + CAPTURE_LO - 3);
          guard_hi.push_back(ring_strobe_due + CAPTURE_HI + 3);
        end
      end
    end

    if (ring_item_active) begin
      if (ring_pad_left > 0) begin
        ring_pad_left--;
        ring_sdi = bit_in;
        sr_shift(bit_in);
      end
      else if (ring_bits_left > 0) begin
        ring_bits_left--;
        bit_in = ring_word[ring_bits_left];
        ring_sdi = bit_in;
        sr_shift(bit_in);
      end
      else begin
        ring_strobe = 1'b1;
        ring_sdi = 1'($urandom);
        strobe_time = strobe_core_cycle(0);
        ring_strobe_edge(strobe_time, ring_phase == 1);
        if (ring_item.double_strobe && ring_phase == 0)
          ring_phase = 1;
        else
          ring_item_active = 1'b0;
      end
    end
    else begin
      ring_sdi = bit_in;
      sr_shift(bit_in);
    end

    // the acknowledge has been taken once the handshake has settled
    if (ring_pending && strobe_core_cycle(1) > ring_settle_hi) begin
      ring_pending = 1'b0;
      status_hold_from_pending();
    end
  endtask

  always @(negedge ring_clk)
    if (bench_started && !finishing)
      ring_step();

  // test program tasks

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_stream_done();
    while (segments.size() > 0 || segment_active)
      @(posedge clk);
  endtask

  task automatic wait_ring_done();
    while (ring_items.size() > 0 || ring_item_active || ring_pending || core_command_active || core_queue.size() > 0)
      @(posedge clk);
  endtask

  task automatic send(logic [3:0] opcode, logic [11:0] address, logic [63:0] data);
    ring_item_t item;
    item = '{default: '0};
    item.opcode = opcode;
    item.address = address;
    item.data = data;
    item.pad = chance(30) ? random_range(1, 40) : 0;
    if (opcode == OP_WRITE_REG && address == REG_REFERENCE)
      host_reference = data[15:0];
    if (opcode == OP_WRITE_REG && address == REG_SCALE)
      host_scale = data[15:0];
    ring_items.push_back(item);
  endtask

  task automatic send_item(ring_item_t item);
    ring_items.push_back(item);
  endtask

  task automatic write_register(logic [11:0] address, logic [63:0] value);
    send(OP_WRITE_REG, address, value);
  endtask

  task automatic core_reset(int length);
    @(posedge clk);
    core_reset_length = length;
    core_reset_request = 1'b1;
    while (core_reset_request || core_in_reset)
      @(posedge clk);
    host_reference = RESET_REFERENCE;
    host_scale = RESET_SCALE;
  endtask

  task automatic ring_reset(int length);
    @(posedge ring_clk);
    ring_reset_length = length;
    ring_reset_request = 1'b1;
    while (ring_reset_request || ring_in_reset)
      @(posedge ring_clk);
  endtask

  // junk in INIT, quiet while INIT ends, then one TLAST for SYNC
  task automatic resync_input(int pattern);
    queue_beats(20, 6, pattern);
    queue_idle(INIT_QUIET_HI + 10);
    queue_beats(9, 8, pattern);
    queue_idle(4);
  endtask

  task automatic finish_run();
    ring_item_t item;
    wait_stream_done();
    wait_ring_done();
    item = '{default: '0};
    send_item(item);
    wait_ring_done();
    wait_ring_cycles(135);
    wait_cycles(40);
  endtask

  // tests

  task automatic wait_resets_done();
    while (core_reset_request || core_in_reset || ring_reset_request || ring_in_reset)
      @(posedge clk);
    wait_cycles(ACCEPT_AFTER_RISE + 2);
  endtask

  task automatic wait_strobe();
    int strobes_seen;
    strobes_seen = ring_strobes;
    while (ring_strobes == strobes_seen)
      @(posedge ring_clk);
  endtask

  task automatic wait_shift_start();
    while (!ring_item_active)
      @(posedge ring_clk);
  endtask

  task automatic wait_beats_sent();
    wait_stream_done();
    wait_cycles(2);
  endtask

  task automatic wait_open_spectrum(int beat_index);
    while (!(model.spectrum_open() && model.beat_index >= beat_index))
      @(posedge clk);
  endtask

  function automatic logic [63:0] row_bits(int row_lo, int row_hi);
    logic [63:0] bits;
    bits = '0;
    for (int row = row_lo; row <= row_hi; row++)
      bits[row] = 1'b1;
    return bits;
  endfunction

  task automatic configure(logic [15:0] reference, logic [15:0] scale, int threshold, int depth, int duration,
                           int shift);
    write_register(REG_REFERENCE, 64'(reference));
    write_register(REG_SCALE, 64'(scale));
    write_register(REG_THRESHOLD, 64'(threshold));
    write_register(REG_DEPTH, 64'(depth));
    write_register(REG_DURATION, 64'(duration));
    write_register(REG_DENSITY_SHIFT, 64'(shift));
  endtask

  task automatic print_figures();
    if (workload_starts > 1)
      $display("FIGURE spectrum_cycles %0d", (workload_last_start - workload_first_start) / (workload_starts - 1));
    $display("FIGURE trigger_latency_cycles %0d", trigger_latency_max);
  endtask

  task automatic print_latency();
    $display("largest trigger latency %0d cycles", trigger_latency_max);
  endtask

  // sustained back-to-back spectra
  task automatic test_workload();
    int spectra;
    int complete_before;
    int order [$];
    spectra = 40;
    wait_resets_done();
    resync_input(0);
    configure(16'h1000, 16'h0100, 6, 4, 2, 2);
    send(OP_MASK_WRITE, 12'd5, row_bits(40, 47));
    send(OP_MASK_WRITE, 12'd130, row_bits(40, 47));
    send(OP_MASK_WRITE, 12'd259, row_bits(40, 47));
    send(OP_MASK_WRITE, 12'd508, row_bits(40, 47));
    wait_ring_done();
    wait_stream_done();

    // a hot cell needs hits in two of the last four spectra to pass the threshold
    set_pattern(0, 30, 0, ROWS - 1, 3);
    set_pattern(1, 30, 0, ROWS - 1, 3);
    add_hot(1, 5, 41, 4);
    set_pattern(2, 30, 0, ROWS - 1, 3);
    add_hot(2, 130, 47, 3);
    add_hot(2, 508, 40, 4);
    add_hot(2, 411, 10, 4);
    set_pattern(3, 30, 0, ROWS - 1, 3);
    add_hot(3, 6, 41, 4);
    add_hot(3, 259, 44, 4);
    add_hot(3, 100, 44, 4);
    stream_strict = 1'b1;
    tready_mode = 1;
    workload_starts = 0;
    complete_before = spectra_complete;
    for (int index = 0; index < spectra; index++) begin
      int choice;
      choice = random_range(0, 9);
      queue_spectrum(choice < 3 ? 0 : choice < 7 ? 1 : choice < 9 ? 2 : 3);
    end

    // settings and reads while the spectra stream
    write_register(REG_THRESHOLD, 64'd7);
    send(OP_MASK_WRITE, 12'd6, row_bits(40, 47));
    write_register(REG_THRESHOLD, 64'd6);
    write_register(REG_DURATION, 64'd1);
    send(OP_LOG_READ, 12'd0, 64'd0);
    write_register(REG_DENSITY_SHIFT, 64'd3);
    send(OP_LOG_READ, 12'd1, 64'd0);
    write_register(REG_DURATION, 64'd1);
    send(OP_LOG_READ, 12'd2, 64'd0);
    wait_stream_done();
    if (spectra_complete - complete_before != spectra)
      fail($sformatf("%0d of %0d workload spectra were complete", spectra_complete - complete_before, spectra));
    stream_strict = 1'b0;
    send(OP_LOG_READ, 12'd3, 64'd0);
    send(OP_NOP, 12'd0, 64'd0);
    finish_run();
    print_figures();
  endtask

  // ring protocol and command decode
  task automatic test_ring();
    ring_item_t item;
    wait_resets_done();

    // full configuration with the input idle in SYNC, then the first spectrum uses it
    configure(16'h0800, 16'h0200, 3, 5, 1, 1);
    send(OP_MASK_WRITE, 12'd200, row_bits(0, 63));
    send(OP_MASK_WRITE, 12'd7, row_bits(20, 30));
    wait_ring_done();
    set_pattern(1, 25, 0, ROWS - 1, 2);
    add_hot(1, 200, 12, 4);
    set_pattern(2, 25, 0, ROWS - 1, 2);
    queue_beats(9, 8, 2);
    queue_spectrum(1);
    queue_spectrum(2);
    wait_stream_done();
    wait_cycles(40);
    if (trigger_count != 1)
      fail($sformatf("the first spectrum after configuration gave %0d triggers, expected 1", trigger_count));

    // a strobe while the request waits for a boundary, then a back-to-back shift
    stream_strict = 1'b1;
    for (int index = 0; index < 8; index++)
      queue_spectrum(index % 2);
    wait_open_spectrum(10);
    write_register(REG_THRESHOLD, 64'd2);
    write_register(REG_DURATION, 64'd2);
    send(OP_MASK_WRITE, 12'd201, row_bits(0, 3));
    wait_stream_done();
    wait_ring_done();
    stream_strict = 1'b0;

    // a command while beats are discarded after a long spectrum
    queue_beats(COLS, -1, 1);
    queue_beats(150, -1, 2);
    wait_beats_sent();
    write_register(REG_THRESHOLD, 64'd255);
    wait_ring_done();
    queue_beats(20, 19, 2);
    queue_spectrum(1);
    wait_stream_done();

    // a log read while the input is stopped inside a spectrum, then a busy strobe
    write_register(REG_THRESHOLD, 64'd2);
    write_register(REG_DURATION, 64'd1);
    wait_ring_done();
    queue_beats(200, -1, 1);
    wait_beats_sent();
    send(OP_LOG_READ, 12'd0, 64'd0);
    wait_ring_done();
    write_register(REG_DURATION, 64'd3);
    wait_strobe();
    item = '{default: '0};
    item.opcode = OP_WRITE_REG;
    item.address = REG_THRESHOLD;
    item.data = 64'd0;
    item.expect_ignored = 1'b1;
    send_item(item);
    send_item(item);
    // the ignored-strobe count saturates
    item = '{default: '0};
    item.no_shift = 1'b1;
    item.expect_ignored = 1'b1;
    for (int index = 0; index < 258; index++)
      send_item(item);
    while (ring_items.size() > 0 || ring_item_active)
      @(posedge clk);
    queue_beats(COLS - 200, COLS - 201, 1);
    queue_spectrum(1);
    queue_spectrum(1);
    wait_stream_done();
    wait_ring_done();

    // a strobe held over two edges is two strobes
    item = '{default: '0};
    item.opcode = OP_WRITE_REG;
    item.address = REG_DURATION;
    item.data = 64'd1;
    item.double_strobe = 1'b1;
    send_item(item);
    wait_ring_done();

    // decode: unknown address, depth clamps, unused opcodes, ignored address bits
    write_register(12'h102, 64'd0);
    write_register(12'h802, 64'd0);
    write_register(REG_DEPTH, 64'd0);
    write_register(REG_DEPTH, 64'h3f);
    write_register(REG_DEPTH, 64'h25);
    send(4'd7, 12'd2, 64'd0);
    send(4'd15, 12'hfff, 64'hffff_ffff_ffff_ffff);
    send(OP_MASK_WRITE, {3'b101, 9'd300}, row_bits(0, 63));
    send(OP_LOG_READ, {4'ha, 8'd0}, 64'd0);
    send(OP_LOG_READ, 12'd255, 64'd0);
    wait_ring_done();
    set_pattern(3, 25, 0, ROWS - 1, 2);
    add_hot(3, 300, 50, 4);
    queue_spectrum(3);
    queue_spectrum(2);
    queue_spectrum(3);
    send(OP_NOP, 12'd0, 64'd0);
    finish_run();
    print_latency();
  endtask

  // ring reset in each cycle of the handshake
  task automatic test_ring_reset();
    ring_item_t item;
    wait_resets_done();
    resync_input(0);
    configure(16'h1000, 16'h0100, 255, 4, 1, 0);
    send(OP_MASK_WRITE, 12'd100, row_bits(0, 63));
    wait_ring_done();
    wait_stream_done();
    set_pattern(1, 20, 0, ROWS - 1, 2);
    add_hot(1, 100, 30, 4);

    // with the input idle the command completes at once, so each offset meets another phase
    for (int offset = 0; offset < 12; offset++) begin
      write_register(REG_THRESHOLD, offset % 2 == 0 ? 64'd2 : 64'd255);
      wait_strobe();
      wait_ring_cycles(offset);
      ring_reset_poke = offset % 3 == 1;
      ring_reset(RING_RESET_MIN);
      item = '{default: '0};
      item.no_shift = 1'b1;
      send_item(item);
      wait_ring_done();
      ring_reset_poke = 1'b0;
      queue_spectrum(1);
      queue_spectrum(1);
      wait_stream_done();
    end

    // a ring reset in the middle of a shift, with spectra streaming
    gap_percent = 1;
    for (int index = 0; index < 6; index++)
      queue_spectrum(1);
    write_register(REG_DURATION, 64'd2);
    wait_shift_start();
    wait_ring_cycles(60);
    ring_reset(RING_RESET_MIN + 3);
    ring_items.delete();
    write_register(REG_DURATION, 64'd2);
    wait_ring_done();
    wait_stream_done();

    // a request held for a boundary is applied, and a command after the ring reset is not lost
    gap_percent = 0;
    queue_beats(100, -1, 1);
    wait_beats_sent();
    write_register(REG_THRESHOLD, 64'd2);
    wait_strobe();
    wait_ring_cycles(4);
    ring_reset(RING_RESET_MIN);
    write_register(REG_DURATION, 64'd1);
    wait_strobe();
    wait_ring_cycles(20);
    queue_beats(COLS - 100, COLS - 101, 1);
    queue_idle(60);
    for (int index = 0; index < 3; index++)
      queue_spectrum(1);
    wait_stream_done();
    wait_ring_done();

    // both resets together at their minimum length in mid-traffic
    for (int index = 0; index < 3; index++)
      queue_spectrum(1);
    write_register(REG_THRESHOLD, 64'd255);
    wait_ring_cycles(90);
    fork
      core_reset(core_reset_min);
      ring_reset(RING_RESET_MIN);
    join
    segments.delete();
    segment_active = 1'b0;
    ring_items.delete();
    resync_input(0);
    wait_ring_done();
    configure(16'h1000, 16'h0100, 2, 4, 1, 0);
    send(OP_MASK_WRITE, 12'd100, row_bits(0, 63));
    wait_ring_done();
    wait_stream_done();
    for (int index = 0; index < 3; index++)
      queue_spectrum(1);
    finish_run();
    print_latency();
  endtask

  // core reset in each phase of a handshake
  task automatic core_reset_after_strobe(int offset, logic [15:0] reference);
    write_register(REG_REFERENCE, 64'(reference));
    wait_strobe();
    wait_cycles(offset);
    core_reset(core_reset_min);
    segments.delete();
    segment_active = 1'b0;
    resync_input(2);
    host_reference = RESET_REFERENCE;
    wait_ring_done();
    set_pattern(3, 40, 0, ROWS - 1, 10);
    queue_spectrum(3);
    wait_stream_done();
    wait_cycles(random_range(100, 900));
  endtask

  task automatic test_core_reset();
    int fired_before;
    int held_offsets [8];
    int at_once_offsets [12];
    wait_resets_done();
    resync_input(0);
    set_pattern(0, 30, 0, ROWS - 1, 5);
    set_pattern(2, 30, 0, ROWS - 1, 5);
    wait_stream_done();
    reset_access = 1'b1;

    // held for a boundary: the request is still high after the reset and is applied again
    held_offsets = '{0, 1, 2, 3, 5, 8, 13, 21};
    for (int index = 0; index < 8; index++) begin
      queue_beats(150, -1, 0);
      wait_beats_sent();
      core_reset_after_strobe(held_offsets[index], 16'h2000 + 16'(index) * 16'h0100);
    end

    // applied at once: the acknowledge may or may not be taken, so the command written is the reset value
    at_once_offsets = '{2, 5, 8, 11, 14, 17, 20, 25, 30, 40, 50, 60};
    for (int index = 0; index < 12; index++)
      core_reset_after_strobe(at_once_offsets[index], RESET_REFERENCE);

    // long after the handshake: the setting is lost with the reset
    core_reset_after_strobe(3 * SETTLE_CYCLES, 16'h3000);

    // a core reset in mid-traffic, just after a TLAST that triggers
    configure(16'h1000, 16'h0100, 2, 4, 1, 1);
    send(OP_MASK_WRITE, 12'd100, row_bits(0, 63));
    wait_ring_done();
    set_pattern(1, 30, 0, ROWS - 1, 5);
    add_hot(1, 100, 30, 4);
    tready_mode = 1;
    for (int index = 0; index < 4; index++)
      queue_spectrum(index % 2 == 0 ? 1 : 0);
    while (spectra_complete == 0 || model.spectrum_open() || trigger_count == 0)
      @(posedge clk);
    queue_spectrum(0);
    queue_spectrum(1);
    wait_stream_done();
    wait_cycles(random_range(2, 12));
    core_reset(core_reset_min);

    // right after the reset: a TLAST that INIT swallows, then a block that SYNC discards, then a spectrum
    segments.delete();
    segment_active = 1'b0;
    probe_offset = INIT_QUIET_LO - 2;
    while (probe_offset != 0)
      @(posedge clk);
    queue_beats(COLS, COLS - 1, 1);
    queue_spectrum(1);
    queue_spectrum(0);
    wait_stream_done();
    wait_cycles(2000);

    // a TLAST just after INIT ends synchronizes, and the spectrum after it counts
    core_reset(core_reset_min);
    segments.delete();
    segment_active = 1'b0;
    probe_offset = INIT_QUIET_HI + 1;
    while (probe_offset != 0)
      @(posedge clk);
    queue_spectrum(1);
    queue_spectrum(0);
    wait_stream_done();
    wait_cycles(1500);
    core_reset(core_reset_min);
    resync_input(0);

    // the reset cleared the mask of column 100, so its hot cell fires nothing until it is written again
    configure(16'h1000, 16'h0100, 2, 4, 1, 0);
    wait_ring_done();
    wait_stream_done();
    fired_before = trigger_count;
    queue_spectrum(1);
    queue_spectrum(1);
    wait_stream_done();
    wait_cycles(30);
    if (trigger_count != fired_before)
      fail("a mask written before the core reset still fires");

    // the frame count after the accesses: triggers now report it
    send(OP_MASK_WRITE, 12'd100, row_bits(0, 63));
    wait_ring_done();
    for (int index = 0; index < 4; index++)
      queue_spectrum(index % 2 == 0 ? 1 : 0);
    reset_access = 1'b0;

    // commands that arrive during INIT: the log read answers at once, the write waits for its end
    wait_ring_done();
    send(OP_LOG_READ, 12'd0, 64'd0);
    wait_shift_start();
    wait_ring_cycles(118);
    core_reset(core_reset_min);
    segments.delete();
    segment_active = 1'b0;
    wait_ring_done();
    write_register(REG_DENSITY_SHIFT, 64'd3);
    wait_shift_start();
    wait_ring_cycles(118);
    core_reset(core_reset_min);
    resync_input(1);
    wait_ring_done();
    wait_stream_done();
    queue_spectrum(1);

    // a core reset alone at its minimum length while a command shifts
    wait_ring_done();
    write_register(REG_DENSITY_SHIFT, 64'd2);
    wait_ring_cycles(40);
    core_reset(core_reset_min);
    segments.delete();
    segment_active = 1'b0;
    resync_input(0);
    wait_ring_done();
    wait_stream_done();
    queue_spectrum(0);
    finish_run();
    print_latency();
  endtask

  // density back-pressure and saturation
  task automatic test_backpressure();
    wait_resets_done();
    resync_input(0);
    configure(16'h1000, 16'h0100, 60, 16, 1, 2);
    send(OP_MASK_WRITE, 12'd33, row_bits(0, 63));
    wait_ring_done();
    wait_stream_done();
    set_pattern(1, 100, 37, 37, 0);
    set_pattern(2, 40, 0, ROWS - 1, 20);
    tready_mode = 3;
    tready_hold_at_last = 1'b1;
    tready_last_hold = 300;
    for (int index = 0; index < 20; index++)
      queue_spectrum(1);
    write_register(REG_DENSITY_SHIFT, 64'd7);
    wait_stream_done();
    tready_mode = 2;
    write_register(REG_DEPTH, 64'd4);
    write_register(REG_DENSITY_SHIFT, 64'd3);
    write_register(REG_THRESHOLD, 64'd14);
    for (int index = 0; index < 8; index++)
      queue_spectrum(index < 6 ? 1 : 2);
    wait_stream_done();
    tready_mode = 0;
    tready_hold_at_last = 1'b0;
    for (int index = 0; index < 4; index++)
      queue_spectrum(2);
    wait_cycles(3 * MAP_BEATS);
    finish_run();
    print_latency();
  endtask

  // short and long spectra, and frames across abandoned spectra
  task automatic test_framing();
    wait_resets_done();
    resync_input(0);
    configure(16'h1000, 16'h0100, 2, 4, 1, 1);
    send(OP_MASK_WRITE, 12'd1, row_bits(20, 27));
    send(OP_MASK_WRITE, 12'd511, row_bits(20, 27));
    wait_ring_done();
    wait_stream_done();
    set_pattern(1, 30, 0, ROWS - 1, 3);
    add_hot(1, 1, 22, 3);
    add_hot(1, 511, 25, 3);
    set_pattern(2, 30, 0, ROWS - 1, 3);
    tready_mode = 1;
    for (int position = 0; position < 32; position++) begin
      int last_beat;
      last_beat = 32 * random_range(0, 14) + position;
      if (position == 31 && last_beat > COLS - 2)
        last_beat = COLS - 33;
      queue_beats(last_beat + 1, last_beat, position % 2 == 0 ? 1 : 2);
      queue_spectrum(1);
    end
    queue_beats(1, 0, 2);
    queue_spectrum(1);
    queue_beats(COLS - 1, COLS - 2, 1);
    queue_spectrum(1);
    wait_stream_done();
    send(OP_NOP, 12'd0, 64'd0);

    // long spectra: beat 511 without TLAST, then a discard
    queue_beats(COLS, -1, 1);
    queue_beats(37, 36, 2);
    queue_spectrum(1);
    queue_beats(COLS, -1, 1);
    queue_beats(1, 0, 2);
    queue_spectrum(1);
    wait_stream_done();
    send(OP_NOP, 12'd0, 64'd0);
    send(OP_CLEAR, 12'd0, 64'd0);
    send(OP_NOP, 12'd0, 64'd0);
    wait_ring_done();

    // duration across an abandoned spectrum
    write_register(REG_DURATION, 64'd3);
    wait_ring_done();
    queue_spectrum(1);
    queue_spectrum(1);
    queue_beats(300, 299, 1);
    queue_spectrum(1);
    queue_spectrum(1);
    queue_spectrum(1);
    queue_spectrum(1);
    queue_beats(COLS, -1, 1);
    queue_beats(5, 4, 1);
    for (int index = 0; index < 4; index++)
      queue_spectrum(1);
    send(OP_NOP, 12'd0, 64'd0);
    finish_run();
    print_latency();
  endtask

  // duration region rule and mask writes at slice ends
  task automatic test_duration();
    int fired_before;
    int edge_columns [8];
    wait_resets_done();
    resync_input(0);
    configure(16'h1000, 16'h0100, 3, 4, 6, 0);
    send(OP_MASK_WRITE, 12'd10, 64'h1 << 5);
    send(OP_MASK_WRITE, 12'd301, 64'h1 << 40);
    wait_ring_done();
    wait_stream_done();
    set_pattern(0, 0, 0, 0, 0);
    set_pattern(1, 0, 0, 0, 0);
    add_hot(1, 10, 5, 1);
    set_pattern(2, 0, 0, 0, 0);
    add_hot(2, 10, 5, 1);
    add_hot(2, 301, 40, 1);
    set_pattern(3, 0, 0, 0, 0);
    add_hot(3, 301, 40, 1);
    stream_strict = 1'b1;
    tready_mode = 1;

    // cell A over in spectra 0 to 3, cell B in 4 to 7: fires at spectrum 5; a gap restarts the count
    fired_before = trigger_count;
    queue_spectrum(1);
    queue_spectrum(1);
    queue_spectrum(1);
    queue_spectrum(1);
    queue_spectrum(2);
    queue_spectrum(2);
    queue_spectrum(2);
    queue_spectrum(3);
    queue_spectrum(3);
    queue_spectrum(3);
    queue_spectrum(3);
    queue_spectrum(0);
    for (int index = 0; index < 9; index++)
      queue_spectrum(3);
    wait_stream_done();
    wait_cycles(30);
    if (trigger_count - fired_before != 2)
      fail($sformatf("the region case gave %0d triggers, expected 2", trigger_count - fired_before));
    stream_strict = 1'b0;

    // mask writes to local columns 0 and 127 of each slice, applied from the next spectrum
    configure(16'h1000, 16'h0100, 1, 4, 1, 1);
    send(OP_MASK_WRITE, 12'd10, 64'd0);
    send(OP_MASK_WRITE, 12'd301, 64'd0);
    wait_ring_done();
    set_pattern(4, 20, 0, ROWS - 1, 2);
    edge_columns = '{0, 1, 2, 3, 508, 509, 510, 511};
    for (int index = 0; index < 8; index++)
      add_hot(4, edge_columns[index], 12 + index, 2);
    stream_strict = 1'b1;
    for (int index = 0; index < 48; index++)
      queue_spectrum(4);
    for (int index = 0; index < 8; index++) begin
      send(OP_MASK_WRITE, 12'(edge_columns[index]), 64'h1 << (12 + index));
      send(OP_MASK_WRITE, 12'(edge_columns[index]), 64'h0);
    end
    for (int index = 0; index < 6; index++)
      send(OP_LOG_READ, 12'(2 + index), 64'd0);
    wait_stream_done();
    stream_strict = 1'b0;
    wait_ring_done();

    // mask writes at spectrum ends meet the mask read of local column 127 of their own slice,
    // whose cell alone is over
    write_register(REG_DURATION, 64'd2);
    wait_ring_done();
    for (int slice = 0; slice < SLICES; slice++) begin
      set_pattern(5, 20, 0, 11, 2);
      add_hot(5, COLS - SLICES + slice, 40, 2);
      send(OP_MASK_WRITE, 12'(COLS - SLICES + slice), 64'h1 << 40);
      wait_ring_done();
      stream_strict = 1'b1;
      for (int index = 0; index < 14; index++)
        queue_spectrum(index % 7 < 3 ? 5 : 0);
      for (int index = 0; index < 4; index++)
        send(OP_MASK_WRITE, 12'(100 + slice), 64'h1 << index);
      wait_stream_done();
      wait_ring_done();
      stream_strict = 1'b0;
      send(OP_MASK_WRITE, 12'(COLS - SLICES + slice), 64'h0);
      wait_ring_done();
    end
    stream_strict = 1'b0;

    // hits only in rows whose mask bit is clear, over every row in two columns of each slice
    write_register(REG_THRESHOLD, 64'd0);
    write_register(REG_DURATION, 64'd1);
    for (int slice = 0; slice < SLICES; slice++) begin
      send(OP_MASK_WRITE, 12'(40 + slice), 64'h5555_5555_5555_5555);
      send(OP_MASK_WRITE, 12'(308 + slice), 64'haaaa_aaaa_aaaa_aaaa);
    end
    wait_ring_done();
    for (int index = 0; index < 8; index++) begin
      set_pattern(6 + index, 0, 0, 0, 0);
      for (int slice = 0; slice < SLICES; slice++) begin
        add_hot_rows(6 + index, 40 + slice, 8 * index + 1, 2);
        add_hot_rows(6 + index, 308 + slice, 8 * index, 2);
      end
    end
    set_pattern(14, 0, 0, 0, 0);
    add_hot(14, 42, 62, 1);
    fired_before = trigger_count;
    for (int index = 0; index < 8; index++)
      queue_spectrum(6 + index);
    wait_stream_done();
    wait_cycles(30);
    if (trigger_count != fired_before)
      fail($sformatf("hits in rows whose mask bit is clear gave %0d triggers", trigger_count - fired_before));

    // one hit in a row whose mask bit is set
    queue_spectrum(14);
    wait_stream_done();
    wait_cycles(30);
    if (trigger_count - fired_before != 1)
      fail($sformatf("a hit in a masked row gave %0d triggers, expected 1", trigger_count - fired_before));

    write_register(REG_DURATION, 64'd0);
    wait_ring_done();
    queue_spectrum(0);
    queue_spectrum(4);
    finish_run();
    print_latency();
  endtask

  // random tvalid gaps
  task automatic test_gaps();
    logic [15:0] mapper_scales [6];
    logic [15:0] mapper_references [6];
    wait_resets_done();
    resync_input(0);
    configure(16'h1000, 16'h0100, 5, 4, 1, 1);
    send(OP_MASK_WRITE, 12'd64, row_bits(30, 39));
    send(OP_MASK_WRITE, 12'd447, row_bits(30, 39));
    wait_ring_done();
    wait_stream_done();
    set_pattern(0, 30, 0, ROWS - 1, 3);
    set_pattern(1, 30, 0, ROWS - 1, 3);
    add_hot(1, 64, 33, 4);
    add_hot(1, 447, 36, 2);
    gap_percent = 20;
    long_gap_percent = 8;
    tready_mode = 1;
    for (int index = 0; index < 24; index++)
      queue_spectrum(index % 6 < 2 ? 1 : 0);
    write_register(REG_THRESHOLD, 64'd6);
    write_register(REG_DURATION, 64'd2);
    write_register(REG_THRESHOLD, 64'd5);
    write_register(REG_DURATION, 64'd1);
    send(OP_LOG_READ, 12'd0, 64'd0);
    send(OP_LOG_READ, 12'd1, 64'd0);
    wait_stream_done();
    wait_ring_done();

    // the mapper over extreme and random reference and scale, seen through the counts
    gap_percent = 5;
    long_gap_percent = 0;
    set_pattern(2, 0, 0, ROWS - 1, 100);
    mapper_scales = '{16'h0000, 16'h0001, 16'hffff, 16'h8000, 16'h0100, 16'h0100};
    mapper_references = '{16'h0000, 16'h0000, 16'hfff0, 16'h4000, 16'hffff, 16'h0000};
    for (int index = 0; index < 10; index++) begin
      logic [15:0] scale;
      logic [15:0] reference;
      if (index < 6) begin
        scale = mapper_scales[index];
        reference = mapper_references[index];
      end
      else begin
        scale = 16'($urandom);
        reference = 16'($urandom) >> random_range(0, 15);
      end
      write_register(REG_SCALE, 64'(scale));
      write_register(REG_REFERENCE, 64'(reference));
      wait_ring_done();
      queue_spectrum(2);
      wait_stream_done();
    end
    finish_run();
    print_latency();
  endtask

  // a run of over spectra at DURATION 255 fires once, and the count held at 255 fires no more
  task automatic test_duration_hold();
    int fired_before;
    wait_resets_done();
    resync_input(0);
    configure(16'h1000, 16'h0100, 0, 4, 255, 0);
    send(OP_MASK_WRITE, 12'd6, 64'h1 << 21);
    wait_ring_done();
    wait_stream_done();
    set_pattern(1, 0, 0, 0, 0);
    add_hot(1, 6, 21, 1);
    fired_before = trigger_count;
    for (int index = 0; index < 258; index++)
      queue_spectrum(1);
    wait_stream_done();
    wait_cycles(30);
    if (trigger_count - fired_before != 1)
      fail($sformatf("258 over spectra at DURATION 255 gave %0d triggers, expected 1", trigger_count - fired_before));
    finish_run();
    print_latency();
  endtask

  // triggers on both sides of the carry into bit 21 of the frame number
  task automatic test_frame_carry();
    int frames;
    int fired_before;
    wait_resets_done();
    resync_input(0);
    configure(16'h1000, 16'h0100, 0, 4, 1, 0);
    send(OP_MASK_WRITE, 12'd0, 64'h1);
    wait_ring_done();
    wait_stream_done();
    set_pattern(1, 0, 0, 0, 0);
    add_hot(1, 0, 0, 1);
    tready_mode = 1;
    fired_before = trigger_count;

    // One-beat frames, the shortest that the input takes, bring the frame number to the carry at one per
    // cycle. No pin presets the counter, and each further bit would double the run, so bits 22 to 47
    // stay at 0 here.
    frames = int'(CARRY_FRAME - 1 - model.frame);
    queue_frames(frames);

    // The density stream is held and ring_clk stopped for most of the frames, and the test waits out a
    // single delay, all to shorten the simulation. The ring has no command in flight then.
    tready_low_remaining = frames - 4000;
    ring_pause_periods = (frames - 3000) / 10;
    #(real'(frames - 1000) * period_ns);
    while (!(segment_active && segment.every_last && segment.beats - segment_position <= 600))
      @(posedge clk);

    // DURATION 2 is captured inside the spectrum below the carry and taken at its TLAST, so that the
    // spectrum above the carry fires as well
    write_register(REG_DURATION, 64'd2);
    wait_shift_start();
    queue_idle_until(ring_strobe_due - COLS / 2);
    queue_spectrum(1);
    queue_spectrum(1);
    queue_spectrum(1);
    wait_stream_done();
    wait_ring_done();
    wait_cycles(30);
    if (trigger_count - fired_before != 2)
      fail($sformatf("%0d triggers across the frame number carry, expected 2", trigger_count - fired_before));
    else if (fired_frames[fired_before] != CARRY_FRAME - 1 || fired_frames[fired_before + 1] != CARRY_FRAME)
      fail($sformatf("triggers at frames %h and %h, expected %h and %h", fired_frames[fired_before],
                     fired_frames[fired_before + 1], CARRY_FRAME - 1, CARRY_FRAME));

    // a core reset returns trig_frame to 0
    core_reset(core_reset_min);
    resync_input(0);
    finish_run();
    print_latency();
  endtask

  // log wrap beyond 256 triggers
  task automatic test_log();
    wait_resets_done();
    resync_input(0);
    configure(16'h1000, 16'h0100, 0, 4, 1, 0);
    send(OP_MASK_WRITE, 12'd0, 64'h1);
    send(OP_LOG_READ, 12'd0, 64'd0);
    wait_ring_done();
    wait_stream_done();
    set_pattern(1, 0, 0, 0, 0);
    add_hot(1, 0, 0, 1);
    set_pattern(2, 0, 0, 0, 0);
    tready_mode = 1;
    for (int index = 0; index < 262; index++) begin
      queue_spectrum(1);
      queue_beats(1, 0, 2);
    end
    for (int index = 0; index < 40; index++)
      send(OP_LOG_READ, 12'(index * 7), 64'd0);
    send(OP_NOP, 12'd0, 64'd0);
    wait_stream_done();
    wait_ring_done();

    // A log read applied one cycle before a log write must still return the entry it read. The strobe is
    // known once its shift starts, so each trigger is placed at a further offset from it, and the offsets
    // span the whole capture window.
    for (int offset = 0; offset <= CAPTURE_HI + 2; offset++) begin
      send(OP_LOG_READ, 12'(offset * 11), 64'd0);
      while (ring_items.size() > 0 || !ring_item_active)
        @(posedge clk);
      queue_idle_until(ring_strobe_due + offset - trigger_latency_last - (COLS - 1));
      queue_spectrum(1);
      queue_beats(1, 0, 2);
      while (ring_item_active)
        @(posedge clk);
    end
    wait_stream_done();
    wait_ring_done();

    // after a core reset the stale entries read as 0 until triggers write them again
    core_reset(core_reset_min);
    resync_input(2);
    send(OP_LOG_READ, 12'd0, 64'd0);
    send(OP_LOG_READ, 12'd200, 64'd0);
    configure(16'h1000, 16'h0100, 0, 4, 1, 0);
    send(OP_MASK_WRITE, 12'd0, 64'h1);
    wait_ring_done();
    wait_stream_done();
    queue_spectrum(1);
    queue_beats(1, 0, 2);
    queue_spectrum(1);
    wait_stream_done();
    send(OP_LOG_READ, 12'd0, 64'd0);
    send(OP_LOG_READ, 12'd1, 64'd0);
    send(OP_LOG_READ, 12'd2, 64'd0);
    finish_run();
    print_latency();
  endtask

  // zero maps after reset and CLEAR, and settings changed at boundaries
  task automatic test_clear();
    wait_resets_done();
    tready_mode = 0;
    wait_cycles(MAP_BEATS + 600);
    resync_input(0);
    configure(16'h1000, 16'h0100, 4, 4, 1, 1);
    send(OP_MASK_WRITE, 12'd77, row_bits(0, 63));
    wait_ring_done();
    wait_stream_done();
    set_pattern(1, 60, 10, 20, 5);
    add_hot(1, 77, 15, 2);
    set_pattern(2, 60, 0, ROWS - 1, 5);
    for (int index = 0; index < 5; index++)
      queue_spectrum(1);
    wait_stream_done();
    send(OP_CLEAR, 12'd0, 64'd0);
    wait_ring_done();
    wait_cycles(MAP_BEATS + 600);

    // settings captured inside spectra apply at the next boundary; aging keeps the stored codes
    stream_strict = 1'b1;
    for (int index = 0; index < 18; index++)
      queue_spectrum(index % 3 == 0 ? 2 : 1);
    write_register(REG_REFERENCE, 64'h0c00);
    write_register(REG_SCALE, 64'h0300);
    write_register(REG_DEPTH, 64'd4);
    send(OP_CLEAR, 12'd0, 64'd0);
    write_register(REG_DENSITY_SHIFT, 64'd4);
    write_register(REG_THRESHOLD, 64'd2);
    write_register(REG_DEPTH, 64'd6);
    wait_stream_done();
    stream_strict = 1'b0;
    wait_ring_done();

    // after a core reset with the input idle the map reads zero
    core_reset(core_reset_min);
    wait_cycles(MAP_BEATS + 600);
    resync_input(0);
    queue_spectrum(2);
    finish_run();
    print_latency();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": begin
        watchdog_cycles = 80000;
        test_workload();
      end
      "ring": begin
        watchdog_cycles = 150000;
        test_ring();
      end
      "ring_reset": begin
        watchdog_cycles = 250000;
        test_ring_reset();
      end
      "core_reset": begin
        watchdog_cycles = 250000;
        test_core_reset();
      end
      "backpressure": begin
        watchdog_cycles = 150000;
        test_backpressure();
      end
      "framing": begin
        watchdog_cycles = 150000;
        test_framing();
      end
      "duration": begin
        watchdog_cycles = 250000;
        test_duration();
      end
      "gaps": begin
        watchdog_cycles = 150000;
        test_gaps();
      end
      "duration_hold": begin
        watchdog_cycles = 200000;
        test_duration_hold();
      end
      "log": begin
        watchdog_cycles = 350000;
        test_log();
      end
      "clear": begin
        watchdog_cycles = 150000;
        test_clear();
      end
      "frame_carry": begin
        watchdog_cycles = 2200000;
        test_frame_carry();
      end
      default:
        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // run

  initial begin
    bench_started = 1'b0;
    clk = 1'b0;
    ring_clk = 1'b0;
    finishing = 1'b0;
    error_count = 0;
    cycle = 0;
    ring_cycle = 0;
    period_ns = 0.0;
    ring_period_ns = 0.0;
    ring_pause_periods = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($urandom(seed));
    ring_phase_ns = 2.15 + 0.1 * real'(seed % 7) + 0.013 * real'(seed % 5);

    // inputs before the clocks start
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_sdi = 1'b0;
    ring_strobe = 1'b0;
    s_axis_spec_tdata = '0;
    s_axis_spec_tvalid = 1'b0;
    s_axis_spec_tlast = 1'b0;
    m_axis_dens_tready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // bench state
    model = new();
    segments.delete();
    segment = '{default: '0};
    segment_active = 1'b0;
    segment_position = 0;
    gap_percent = 0;
    long_gap_percent = 0;
    stream_strict = 1'b0;
    reset_access = 1'b0;
    probe_offset = 0;
    gap_remaining = 0;
    guard_lo.delete();
    guard_hi.delete();
    core_reset_request = 1'b0;
    core_reset_length = 0;
    core_reset_counter = 0;
    core_in_reset = 1'b0;
    core_reset_fall = 0;
    core_reset_rise = 0;
    core_seen_reset = 1'b0;
    core_has_run = 1'b0;
    ring_reset_request = 1'b0;
    ring_reset_length = RING_RESET_MIN;
    ring_reset_counter = 0;
    ring_in_reset = 1'b0;
    ring_reset_fall = 0;
    ring_reset_rise = 0;
    ring_seen_reset = 1'b0;
    ring_reset_poke = 1'b0;
    expected_trigger_time.delete();
    expected_trigger_frame.delete();
    expected_frame_out = '0;
    fired_frames.delete();
    trigger_count = 0;
    trigger_latency_max = 0;
    trigger_latency_last = 0;
    spectra_complete = 0;
    density_beat = 0;
    for (int index = 0; index < 64; index++) begin
      density_pop_time[index] = 0;
      density_first_valid[index] = -1;
    end
    density_column_data = '0;
    density_map_shifts = '0;
    density_previous_stall = 1'b0;
    density_previous_data = '0;
    density_previous_last = 1'b0;
    density_stream_start = 0;
    density_quiet_since = 0;
    density_columns_checked = 0;
    density_maps_done = 0;
    tready_mode = 0;
    tready_low_remaining = 0;
    tready_hold_at_last = 1'b0;
    tready_last_hold = 0;
    core_queue.delete();
    core_command = '{default: '0};
    core_command_active = 1'b0;
    core_free_lo = 0;
    core_free_hi = 0;
    command_identity = 0;
    commands_applied = 0;
    commands_held_init = 0;
    commands_held_end = 0;
    commands_retaken = 0;
    ring_pending = 1'b0;
    ring_pending_identity = 0;
    ring_settle_hi = 0;
    ring_complete_lo = 0;
    ring_pending_maybe_idle = 1'b0;
    ring_pending_status.delete();
    cut_status.delete();
    status_hold_set_zero();
    ignored_count = 0;
    last_loaded_status = '0;
    sr_clear();
    ring_items.delete();
    ring_item = '{default: '0};
    ring_item_active = 1'b0;
    ring_phase = 0;
    ring_bits_left = 0;
    ring_pad_left = 0;
    ring_word = '0;
    ring_strobes = 0;
    ring_ignored_seen = 0;
    ring_strobe_due = 0;
    host_reference = RESET_REFERENCE;
    host_scale = RESET_SCALE;
    workload_first_start = 0;
    workload_last_start = 0;
    workload_starts = 0;
    for (int index = 0; index < 32; index++) begin
      host_reference = RESET_REFERENCE;
      set_pattern(index, 50, 0, ROWS - 1, 0);
    end
    watchdog_cycles = 400000;

    // both resets from the first edge, at their minimum length; the core reset also spans
    // five ring_clk periods, which the specification gives as 50 cycles at the functional clocks
    ring_period_ns = 10.0;
    core_reset_min = int'($ceil(5.0 * ring_period_ns / period_ns));
    if (core_reset_min < CORE_RESET_CYCLES)
      core_reset_min = CORE_RESET_CYCLES;
    core_reset_length = core_reset_min;
    core_reset_request = 1'b1;
    ring_reset_length = RING_RESET_MIN;
    ring_reset_request = 1'b1;
    bench_started = 1'b1;
    fork
      run_clock();
      run_ring_clock();
      watchdog();
    join_none

    run_test(test_name);

    if (error_count == 0 && commands_applied == 0)
      fail("bench: no command was applied");
    $display("RESULT %s: %0d spectra complete, %0d triggers, %0d density columns checked (%0d maps), %0d commands (%0d held in INIT, %0d held for a TLAST, %0d taken again after a core reset), %0d ignored strobes, %0d cycles",
             test_name, spectra_complete, trigger_count, density_columns_checked, density_maps_done,
             commands_applied, commands_held_init, commands_held_end, commands_retaken, ring_ignored_seen, cycle);
    finishing = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

  // watchdog
  task automatic watchdog();
    while (cycle < watchdog_cycles)
      #(period_ns * 1000.0);
    $display("ERROR watchdog: the run did not finish within %0d cycles", watchdog_cycles);
    $display("BENCH FAIL");
    $finish;
  endtask

endmodule
