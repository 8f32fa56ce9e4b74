module memory_clock_check #(
  parameter int    MACROS = 1,
  parameter string NAMES [MACROS] = '{default: "macro"},
  parameter int    ERROR_LINES = 5
) (
  input logic              clk,
  input logic              rst_n,
  input logic              scan_en,
  input logic [MACROS-1:0] macro_clk,
  input logic [MACROS-1:0] request
);

  string             scope;
  bit                started = 1'b0;
  bit                due = 1'b0;
  logic [MACROS-1:0] request_q;
  int                pulses [MACROS];
  bit                unknown [MACROS];
  longint            pulse_total [MACROS];
  longint            checked = 0;
  longint            violations = 0;

  // the instance that the wrapper is bound into, two levels up
  function automatic string parent_scope(string path);
    int levels = 0;
    for (int index = path.len() - 1; index > 0; index--) begin
      if (path[index] == ".") begin
        levels++;
        if (levels == 2)
          return path.substr(0, index - 1);
      end
    end
    return path;
  endfunction

  initial
    scope = parent_scope($sformatf("%m"));

  function automatic void report(int macro, string message);
    violations++;
    if (violations <= ERROR_LINES)
      $display("memory clock error: %s at %0.3f ns: %s %s", scope, $realtime, NAMES[macro], message);
  endfunction

  // requests are sampled at the rising edge like any register input, but the macro clocks rise in the same
  // time step in no fixed order against this process, so each edge is judged at the falling edge after it
  always @(posedge clk) begin
    due <= started && scan_en === 1'b0;
    request_q <= request;
    if (rst_n === 1'b0)
      started <= 1'b1;
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    always @(posedge macro_clk[macro]) begin
      pulses[macro]++;
      if (macro_clk[macro] !== 1'b1)
        unknown[macro] = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (due) begin
      checked++;
      for (int macro = 0; macro < MACROS; macro++) begin
        pulse_total[macro] += pulses[macro];
        if ($isunknown(request_q[macro]))
          report(macro, "request unknown");
        else if (unknown[macro])
          report(macro, "clock unknown");
        else if (pulses[macro] > 1)
          report(macro, $sformatf("clock pulsed %0d times in one cycle", pulses[macro]));
        else if (pulses[macro] == 1 && !request_q[macro])
          report(macro, "clock pulsed without a request");
        else if (pulses[macro] == 0 && request_q[macro])
          report(macro, "request without a clock pulse");
      end
    end
    foreach (pulses[macro]) begin
      pulses[macro] = 0;
      unknown[macro] = 1'b0;
    end
  end

  final begin
    string counts;
    scope = parent_scope($sformatf("%m"));
    counts = "";
    foreach (pulse_total[macro])
      counts = {counts, $sformatf("%s %s %0d", macro == 0 ? "" : ",", NAMES[macro], pulse_total[macro])};
    $display("memory clock: %s: %0d cycles checked, %0d violations; clock pulses%s", scope, checked, violations,
             counts);
    if (checked == 0)
      $display("memory clock error: %s: no cycle checked", scope);
  end

endmodule

module memory_clock_slice (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,

  input logic       rdo_req,
  input logic       rdo_pair,

  input logic       count_read,
  input logic       read_pair,
  input logic       count_write,
  input logic       write_pair,
  input logic [1:0] readout_read,
  input logic       history_read,
  input logic       history_read_macro,
  input logic       history_write,
  input logic       history_write_macro,
  input logic       mask_sweep,
  input logic       mask_write,
  input logic       mask_read,

  input logic [6:0] macro_clk
);

  logic [1:0] readout_port;
  logic [1:0] readout_first;
  logic [1:0] readout_second;
  logic [1:0] readout_backed;
  logic [1:0] pair_request;
  logic [1:0] history_request;
  logic       mask_request;

  // a readout read counts as a request only in the second or third cycle after a column request of that pair
  // at the slice's port, once per column request
  always @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      readout_port[pair] <= rst_n && rdo_req && rdo_pair == 1'(pair);
      readout_first[pair] <= rst_n && readout_port[pair];
      readout_second[pair] <= rst_n && readout_first[pair] && !readout_read[pair];
    end
  end

  assign readout_backed = readout_first | readout_second;

  // count pairs, history macros by slot, mask
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    assign pair_request[pair] = (count_read && read_pair == 1'(pair)) || (count_write && write_pair == 1'(pair))
      || (readout_read[pair] && readout_backed[pair]);
    assign history_request[pair] = (history_read && history_read_macro == 1'(pair))
      || (history_write && history_write_macro == 1'(pair));
  end

  assign mask_request = mask_sweep || mask_write || mask_read;

  memory_clock_check #(
    .MACROS(7),
    .NAMES('{"u_count0", "u_count1", "u_count2", "u_count3", "u_hist0", "u_hist1", "u_mask"})
  ) u_check (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .macro_clk(macro_clk),
    .request({mask_request, history_request, pair_request, pair_request})
  );

endmodule

module memory_clock_log (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic write,
  input logic read_request,
  input logic macro_clk
);

  logic read_waiting;

  // a read request meeting a write is served in the first cycle without one
  always @(posedge clk) begin
    read_waiting <= rst_n && (read_request || read_waiting) && write;
  end

  memory_clock_check #(
    .MACROS(1),
    .NAMES('{"u_log"})
  ) u_check (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .macro_clk(macro_clk),
    .request(write || read_request || read_waiting)
  );

endmodule

bind dtg_slice memory_clock_slice u_memory_clock (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .rdo_req(rdo_req),
  .rdo_pair(rdo_col[0]),
  .count_read(u_sequencer.count_read),
  .read_pair(u_sequencer.read_column[0]),
  .count_write(u_sequencer.write_valid),
  .write_pair(u_sequencer.write_column[0]),
  .readout_read(u_readout.read),
  .history_read(u_history.read),
  .history_read_macro(u_history.read_slot[0]),
  .history_write(u_history.write),
  .history_write_macro(u_history.code_slot[0]),
  .mask_sweep(u_mask_store.sweeping),
  .mask_write(u_mask_store.write),
  .mask_read(u_mask_store.read_issue),
  .macro_clk({u_mask.u_macro.clk, u_hist1.u_macro.clk, u_hist0.u_macro.clk, u_count3.u_macro.clk,
              u_count2.u_macro.clk, u_count1.u_macro.clk, u_count0.u_macro.clk})
);

bind dtg_fe_log memory_clock_log u_memory_clock (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .write(write),
  .read_request(read_request),
  .macro_clk(u_log.u_macro.clk)
);
