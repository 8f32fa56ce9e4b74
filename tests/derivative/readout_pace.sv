module dtg_readout_pace_check #(
  parameter int MIN_GAP = 8
) (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic [3:0] rdo_req
);

  bit     started = 1'b0;
  longint cycle = 0;
  longint last_request = -1;
  longint requests = 0;
  longint violations = 0;
  longint smallest_gap = -1;

  // cycles count from the first edge that sees the core in reset, and a request is any slice's rdo_req
  // sampled high at a rising edge in functional mode
  always @(posedge clk) begin
    if (started) begin
      cycle++;
      if (scan_en === 1'b0 && $isunknown(rdo_req)) begin
        violations++;
        if (violations == 1)
          $error("readout pace: rdo_req is unknown in cycle %0d", cycle);
      end else if (scan_en === 1'b0 && rdo_req != '0) begin
        requests++;
        if (last_request >= 0) begin
          if (smallest_gap < 0 || cycle - last_request < smallest_gap)
            smallest_gap = cycle - last_request;
          if (cycle - last_request < MIN_GAP) begin
            violations++;
            if (violations == 1)
              $error("readout pace: requests at cycles %0d and %0d are %0d cycles apart, at least %0d required",
                     last_request, cycle, cycle - last_request, MIN_GAP);
          end
        end
        last_request = cycle;
      end
    end
    if (rst_n === 1'b0)
      started = 1'b1;
  end

  // the monitor only runs in tests that stream density, so a run without a request fails as well
  final begin
    $display("readout pace: %0d requests checked, %0d violations; smallest gap %s", requests, violations,
             smallest_gap < 0 ? "none" : $sformatf("%0d cycles", smallest_gap));
    if (requests == 0)
      $error("readout pace: no column request in the run");
  end

endmodule

bind dtg_frontend dtg_readout_pace_check u_readout_pace (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .rdo_req(rdo_req)
);
