package dtg_model_pkg;

  import dtg_pkg::*;

  typedef enum int {
    FRAMING_INIT,
    FRAMING_SYNC,
    FRAMING_IDLE,
    FRAMING_RECEIVE,
    FRAMING_DISCARD
  } framing_t;

  typedef struct {
    bit spectrum_start;
    bit spectrum_end;
    bit complete;
    bit framing_error;
    bit frame_advanced;
    bit over;
    bit trigger;
    logic [3:0] flags;
    logic [47:0] frame;
  } beat_result_t;

  typedef struct packed {
    longint t_lo;
    longint t_hi;
    logic [ROWS*8-1:0] counts;
  } column_version_t;

  typedef struct packed {
    longint t_lo;
    longint t_hi;
    logic [2:0] shift;
  } shift_version_t;

  // a change of the status fields, with the cycles in which it may become visible
  typedef struct {
    longint order;
    longint t_lo;
    longint t_hi;
    bit error_group;
    bit log_group;
    bit error_flag;
    logic [7:0] error_count;
    int log_count;
    logic [7:0] log_pointer;
    bit log_write;
    logic [7:0] log_address;
    logic [63:0] log_old;
  } field_event_t;

  // one beat per display column
  localparam int SPECTRUM_BEATS = COLS;

  // the visibility window of a count store write, in cycles after its beat was on the input pins
  localparam int UPDATE_LATENCY_MAX = 24;
  localparam int VERSIONS_KEPT = 24;

  // cycles from a setting's application until every unit can have taken it
  localparam int SETTING_MARGIN = 8;

  // a log write follows its TLAST within the trigger latency and a few cycles more
  localparam int LOG_WRITE_MIN = 1;
  localparam int LOG_WRITE_MAX = 24;
  localparam int FIELD_EVENTS_KEPT = 64;

  class dtg_model;

    // registers
    logic [15:0] reference;
    logic [15:0] scale;
    logic [7:0] threshold;
    logic [4:0] depth;
    logic [7:0] duration;
    logic [2:0] density_shift;
    logic [63:0] mask [COLS];

    // settings of the spectrum being received
    logic [15:0] spectrum_reference;
    logic [15:0] spectrum_scale;
    logic [7:0] spectrum_threshold;
    logic [4:0] spectrum_depth;
    logic [7:0] spectrum_duration;

    // framing
    framing_t state;
    int beat_index;
    logic [47:0] frame;
    bit error_flag;
    logic [7:0] error_count;

    // accumulation
    logic [ROWS*8-1:0] counts [COLS];
    logic [31:0] history [16][COLS];
    bit restart_pending;
    int spectrum_number;
    bit spectrum_first;
    logic [3:0] slice_over;

    // trigger qualifier
    int consecutive;

    // trigger log
    logic [63:0] log_entry [256];
    int log_count;
    logic [7:0] log_pointer;

    // readout view
    column_version_t versions [COLS][$];
    shift_version_t shift_versions [$];
    bit zero_since_restart;
    longint restart_t_lo;

    // status field history
    field_event_t field_events [$];
    field_event_t field_base;
    longint field_sequence;

    function new();
      for (int column = 0; column < COLS; column++) begin
        mask[column] = '0;
        counts[column] = '0;
        for (int slot = 0; slot < 16; slot++)
          history[slot][column] = '0;
      end
      for (int entry = 0; entry < 256; entry++)
        log_entry[entry] = '0;
      zero_since_restart = 1'b0;
      field_sequence = 0;
      field_base = '{default: '0};
      reset(0);
    endfunction

    function void reset(longint t);
      reference = RESET_REFERENCE;
      scale = RESET_SCALE;
      threshold = RESET_THRESHOLD;
      depth = RESET_DEPTH;
      duration = RESET_DURATION;
      density_shift = RESET_DENSITY_SHIFT;
      for (int column = 0; column < COLS; column++)
        mask[column] = '0;
      latch_settings();
      state = FRAMING_INIT;
      beat_index = 0;
      frame = '0;
      error_flag = 1'b0;
      error_count = '0;
      spectrum_number = 0;
      spectrum_first = 1'b0;
      slice_over = '0;
      consecutive = 0;
      log_count = 0;
      log_pointer = '0;
      add_shift_version(t, t);
      record_fields(t, t, 1'b1, 1'b1, 1'b0, '0, '0);
      restart(t, t);
    endfunction

    function void add_shift_version(longint t_lo, longint t_hi);
      shift_version_t version;
      version.t_lo = t_lo;
      version.t_hi = t_hi;
      version.shift = density_shift;
      shift_versions.push_back(version);
      if (shift_versions.size() > VERSIONS_KEPT)
        void'(shift_versions.pop_front());
    endfunction

    function void record_fields(longint t_lo, longint t_hi, bit error_group, bit log_group, bit log_write,
                                logic [7:0] log_address, logic [63:0] log_old);
      field_event_t event_entry;
      field_sequence++;
      event_entry.order = field_sequence;
      event_entry.t_lo = t_lo;
      event_entry.t_hi = t_hi;
      event_entry.error_group = error_group;
      event_entry.log_group = log_group;
      event_entry.error_flag = error_flag;
      event_entry.error_count = error_count;
      event_entry.log_count = log_count;
      event_entry.log_pointer = log_pointer;
      event_entry.log_write = log_write;
      event_entry.log_address = log_address;
      event_entry.log_old = log_old;
      field_events.push_back(event_entry);
      if (field_events.size() > FIELD_EVENTS_KEPT)
        field_base = field_events.pop_front();
    endfunction

    function void latch_settings();
      spectrum_reference = reference;
      spectrum_scale = scale;
      spectrum_threshold = threshold;
      spectrum_depth = depth;
      spectrum_duration = duration;
    endfunction

    // a new accumulation reads as zero until its first spectrum writes each column
    function void restart(longint t_lo, longint t_hi);
      column_version_t version;
      restart_pending = 1'b1;
      if (zero_since_restart && restart_t_lo <= t_lo)
        return;
      zero_since_restart = 1'b1;
      restart_t_lo = t_lo;
      version.t_lo = t_lo;
      version.t_hi = t_hi + UPDATE_LATENCY_MAX;
      version.counts = '0;
      for (int column = 0; column < COLS; column++)
        add_version(column, version);
    endfunction

    // A version equal to the newest one and starting no earlier is not stored. The newest one then stays
    // current until the next version ends, not until this one ends, so the readout check accepts those
    // counts over the same span or a shorter one and is never looser. Runs of one-beat frames would
    // otherwise push every older version out.
    function void add_version(int column, column_version_t version);
      if (versions[column].size() > 0 && versions[column][$].counts == version.counts &&
          versions[column][$].t_lo <= version.t_lo)
        return;
      if (version.counts != '0)
        zero_since_restart = 1'b0;
      versions[column].push_back(version);
      if (versions[column].size() > VERSIONS_KEPT)
        void'(versions[column].pop_front());
    endfunction

    function bit spectrum_open();
      return state == FRAMING_RECEIVE;
    endfunction

    function bit in_init();
      return state == FRAMING_INIT;
    endfunction

    function void init_done();
      if (state == FRAMING_INIT)
        state = FRAMING_SYNC;
    endfunction

    function logic [7:0] map_bin(logic [15:0] magnitude, logic [15:0] ref_value, logic [15:0] scale_value);
      logic [31:0] product;
      logic [31:0] row;
      if (magnitude < ref_value)
        return 8'h00;
      product = 32'(magnitude - ref_value) * 32'(scale_value);
      row = product >> 16;
      if (row > ROWS - 1)
        row = ROWS - 1;
      return {2'b10, row[5:0]};
    endfunction

    function logic [31:0] map_beat(logic [63:0] data);
      logic [31:0] codes;
      for (int bin = 0; bin < 4; bin++)
        codes[8*bin +: 8] = map_bin(data[16*bin +: 16], spectrum_reference, spectrum_scale);
      return codes;
    endfunction

    function void update_column(longint t, int column, logic [31:0] codes);
      logic [ROWS*8-1:0] word;
      column_version_t version;
      int aged_slot;
      if (spectrum_first)
        word = '0;
      else
        word = counts[column];
      for (int bin = 0; bin < 4; bin++) begin
        logic [7:0] code;
        code = codes[8*bin +: 8];
        if (code[7])
          word[8*code[5:0] +: 8] = word[8*code[5:0] +: 8] + 8'd1;
      end
      if (spectrum_number >= spectrum_depth) begin
        aged_slot = (spectrum_number - spectrum_depth) % 16;
        for (int bin = 0; bin < 4; bin++) begin
          logic [7:0] code;
          code = history[aged_slot][column][8*bin +: 8];
          if (code[7])
            word[8*code[5:0] +: 8] = word[8*code[5:0] +: 8] - 8'd1;
        end
      end
      history[spectrum_number % 16][column] = codes;
      counts[column] = word;
      if (mask[column] != '0)
        for (int row = 0; row < ROWS; row++)
          if (mask[column][row] && word[8*row +: 8] > spectrum_threshold)
            slice_over[column % SLICES] = 1'b1;
      version.t_lo = t + 1;
      version.t_hi = t + UPDATE_LATENCY_MAX;
      version.counts = word;
      add_version(column, version);
    endfunction

    function void framing_error(longint t);
      error_flag = 1'b1;
      if (error_count != 8'hff)
        error_count = error_count + 8'd1;
      record_fields(t, t, 1'b1, 1'b0, 1'b0, '0, '0);
      restart(t, t);
    endfunction

    function void open_spectrum();
      latch_settings();
      slice_over = '0;
      if (restart_pending) begin
        restart_pending = 1'b0;
        spectrum_number = 0;
        consecutive = 0;
      end
      spectrum_first = spectrum_number == 0;
    endfunction

    function void close_complete(longint t, ref beat_result_t result);
      bit moved;
      result.over = slice_over != 0;
      moved = 1'b0;
      if (result.over) begin
        if (consecutive < 255) begin
          consecutive++;
          moved = 1'b1;
        end
      end
      else
        consecutive = 0;
      result.flags = slice_over;
      if (result.over && moved && spectrum_duration != 0 && consecutive == spectrum_duration) begin
        logic [7:0] address;
        logic [63:0] old_entry;
        result.trigger = 1'b1;
        address = log_pointer;
        old_entry = log_entry[address];
        log_entry[address] = {12'b0, slice_over, frame};
        log_pointer = log_pointer + 8'd1;
        if (log_count < 256)
          log_count++;
        record_fields(t + LOG_WRITE_MIN, t + LOG_WRITE_MAX, 1'b0, 1'b1, 1'b1, address, old_entry);
      end
      spectrum_number++;
    endfunction

    // one valid beat, in input order, with t the cycle it was on the pins
    function beat_result_t beat(longint t, logic [63:0] data, bit last);
      beat_result_t result;
      result = '{default: '0};
      result.frame = frame;
      case (state)
        FRAMING_INIT: begin
        end
        FRAMING_SYNC: begin
          if (last)
            state = FRAMING_IDLE;
        end
        FRAMING_DISCARD: begin
          if (last)
            state = FRAMING_IDLE;
        end
        default: begin
          if (state == FRAMING_IDLE) begin
            state = FRAMING_RECEIVE;
            beat_index = 0;
            result.spectrum_start = 1'b1;
            open_spectrum();
          end
          if (beat_index < SPECTRUM_BEATS - 1 || last)
            update_column(t, beat_index, map_beat(data));
          if (last && beat_index == SPECTRUM_BEATS - 1) begin
            result.spectrum_end = 1'b1;
            result.complete = 1'b1;
            close_complete(t, result);
            state = FRAMING_IDLE;
          end
          else if (last) begin
            result.spectrum_end = 1'b1;
            result.framing_error = 1'b1;
            framing_error(t);
            state = FRAMING_IDLE;
          end
          else if (beat_index == SPECTRUM_BEATS - 1) begin
            result.spectrum_end = 1'b1;
            result.framing_error = 1'b1;
            framing_error(t);
            state = FRAMING_DISCARD;
          end
          beat_index++;
        end
      endcase
      if (last) begin
        frame = frame + 48'd1;
        result.frame_advanced = 1'b1;
      end
      return result;
    endfunction

    // applies a command between t_lo and t_hi and gives the data field of its status
    function logic [63:0] command(longint t_lo, longint t_hi, logic [3:0] opcode, logic [11:0] address,
                                  logic [63:0] data);
      logic [63:0] status_data;
      status_data = '0;
      case (opcode)
        OP_WRITE_REG: begin
          case (address)
            REG_REFERENCE: begin
              reference = data[15:0];
              status_data = 64'(reference);
            end
            REG_SCALE: begin
              scale = data[15:0];
              status_data = 64'(scale);
            end
            REG_THRESHOLD: begin
              threshold = data[7:0];
              status_data = 64'(threshold);
            end
            REG_DEPTH: begin
              logic [4:0] value;
              value = data[4:0];
              if (value < 5'd4)
                value = 5'd4;
              if (value > 5'd16)
                value = 5'd16;
              if (value != depth)
                restart(t_lo, t_hi);
              depth = value;
              status_data = 64'(depth);
            end
            REG_DURATION: begin
              duration = data[7:0];
              status_data = 64'(duration);
            end
            REG_DENSITY_SHIFT: begin
              density_shift = data[2:0];
              status_data = 64'(density_shift);
              add_shift_version(t_lo, t_hi);
            end
            default: begin
            end
          endcase
        end
        OP_MASK_WRITE:
          mask[address[8:0]] = data;
        OP_CLEAR: begin
          error_flag = 1'b0;
          error_count = '0;
          record_fields(t_lo, t_hi, 1'b1, 1'b0, 1'b0, '0, '0);
          restart(t_lo, t_hi);
        end
        default: begin
        end
      endcase
      return status_data;
    endfunction

    function logic [63:0] log_read(logic [7:0] address);
      if (address < log_count || log_count == 256)
        return log_entry[address];
      return '0;
    endfunction

    // the last field event at or before index, or the base state
    function field_event_t field_state(int index);
      if (index < 0)
        return field_base;
      return field_events[index];
    endfunction

    // every status word (bits 125:0) that a command may return when it completes in [complete_lo, complete_hi];
    // field events up to sequence applied_sequence came before the command and are always included
    function void status_candidates(longint complete_lo, longint complete_hi, longint applied_sequence,
                                    logic [3:0] opcode, logic [11:0] address, logic [63:0] status_data,
                                    ref logic [125:0] candidates [$]);
      int error_first;
      int error_last;
      int log_first;
      int log_last;
      candidates.delete();
      error_first = -1;
      error_last = -1;
      log_first = -1;
      log_last = -1;
      for (int index = 0; index < field_events.size(); index++) begin
        field_event_t event_entry;
        bit surely;
        bit maybe;
        event_entry = field_events[index];
        surely = event_entry.t_hi < complete_lo || event_entry.order <= applied_sequence;
        maybe = surely || event_entry.t_lo <= complete_hi;
        if (event_entry.error_group) begin
          if (surely)
            error_first = index;
          if (maybe)
            error_last = index;
        end
        if (event_entry.log_group) begin
          if (event_entry.t_hi < complete_lo || (event_entry.order <= applied_sequence && !event_entry.log_write))
            log_first = index;
          if (maybe)
            log_last = index;
        end
      end
      if (error_last < error_first)
        error_last = error_first;
      if (log_last < log_first)
        log_last = log_first;
      for (int error_index = error_first; error_index <= error_last; error_index++) begin
        field_event_t error_state;
        if (error_index >= 0 && !field_events[error_index].error_group)
          continue;
        error_state = field_state(error_index);
        for (int log_index = log_first; log_index <= log_last; log_index++) begin
          field_event_t log_state;
          logic [63:0] data;
          logic [125:0] word;
          bit duplicate;
          if (log_index >= 0 && !field_events[log_index].log_group)
            continue;
          log_state = field_state(log_index);
          data = status_data;
          if (opcode == OP_LOG_READ) begin
            logic [63:0] entry;
            entry = log_entry[address[7:0]];
            for (int later = field_events.size() - 1; later > log_index; later--)
              if (field_events[later].log_write && field_events[later].log_address == address[7:0])
                entry = field_events[later].log_old;
            if (address[7:0] < log_state.log_count || log_state.log_count == 256)
              data = entry;
            else
              data = '0;
          end
          word = {opcode, 8'b0, error_state.error_flag, error_state.error_count, 9'(log_state.log_count),
                  log_state.log_pointer, 24'b0, data};
          duplicate = 1'b0;
          foreach (candidates[index])
            if (candidates[index] == word)
              duplicate = 1'b1;
          if (!duplicate)
            candidates.push_back(word);
        end
      end
    endfunction

    // eight cells at once, each shifted left and saturated at 255: a cell saturates when any of its top
    // shift bits is set, and the carry-free byte sum below sets bit 7 of exactly those cells
    function logic [63:0] scale_lane(logic [63:0] lane, logic [2:0] shift);
      logic [7:0] top_bits;
      logic [7:0] kept_bits;
      logic [63:0] top;
      logic [63:0] saturated;
      if (shift == 0)
        return lane;
      top_bits = 8'hff << (4'd8 - 4'(shift));
      kept_bits = 8'hff << shift;
      top = lane & {8{top_bits}};
      saturated = (top | ((top & {8{8'h7f}}) + {8{8'h7f}})) & {8{8'h80}};
      saturated = (saturated >> 7) * 64'hff;
      return ((lane << shift) & {8{kept_bits}}) | saturated;
    endfunction

    function logic [ROWS*8-1:0] density_word(logic [ROWS*8-1:0] word, logic [2:0] shift);
      logic [ROWS*8-1:0] scaled;
      for (int lane = 0; lane < ROWS / 8; lane++)
        scaled[64*lane +: 64] = scale_lane(word[64*lane +: 64], shift);
      return scaled;
    endfunction

    function bit density_equal(logic [ROWS*8-1:0] word, logic [2:0] shift, logic [ROWS*8-1:0] observed);
      for (int lane = 0; lane < ROWS / 8; lane++)
        if (scale_lane(word[64*lane +: 64], shift) != observed[64*lane +: 64])
          return 1'b0;
      return 1'b1;
    endfunction

    // shifts (bit s for shift s) that may be in force for a map whose first read falls in [lo, hi]
    function logic [7:0] shift_candidates(longint lo, longint hi);
      logic [7:0] allowed;
      allowed = '0;
      for (int index = 0; index < shift_versions.size(); index++) begin
        longint next_hi;
        next_hi = index + 1 < shift_versions.size() ? shift_versions[index + 1].t_hi : 64'h3fff_ffff_ffff_ffff;
        if (shift_versions[index].t_lo <= hi && next_hi + SETTING_MARGIN >= lo)
          allowed[shift_versions[index].shift] = 1'b1;
      end
      return allowed;
    endfunction

    // true when the window [lo, hi] reaches back past the versions still kept
    function bit window_lost(int column, longint lo);
      if (versions[column].size() < VERSIONS_KEPT)
        return 1'b0;
      return versions[column][0].t_hi >= lo;
    endfunction

    // shifts among allowed for which some column version that may be current in [lo, hi] gives observed
    function logic [7:0] column_matches(int column, longint lo, longint hi, logic [ROWS*8-1:0] observed,
                                        logic [7:0] allowed);
      logic [7:0] matched;
      matched = '0;
      for (int index = 0; index < versions[column].size(); index++) begin
        longint next_hi;
        next_hi = index + 1 < versions[column].size() ? versions[column][index + 1].t_hi : 64'h3fff_ffff_ffff_ffff;
        if (versions[column][index].t_lo <= hi && next_hi >= lo)
          for (int shift = 0; shift < 8; shift++)
            if (allowed[shift] && !matched[shift] && density_equal(versions[column][index].counts, 3'(shift), observed))
              matched[shift] = 1'b1;
      end
      return matched;
    endfunction

    // the newest state of a column, for messages
    function logic [ROWS*8-1:0] column_state(int column);
      return counts[column];
    endfunction

  endclass

endpackage
