`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int TAIL = 256;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef RING_CLOCK
  logic ring_rst_n = 1'b1;

  `DUT u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  `DUT u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #5 clk = ~clk;

  int lengths [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit pattern [CHAINS][$];

  initial begin
    string results_name;
    int results;
    int cycles;
    int seed;
    bit expected;

    if (!$value$plusargs("results=%s", results_name)) begin
      $fatal(1, "no +results file");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      cycles = lengths[chain] > cycles ? lengths[chain] : cycles;
      first_mismatch[chain] = -1;
    end
    cycles += TAIL;

    // outputs are sampled and inputs changed on the falling edge, away from the shifting rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          // every SDFH stage inverts, so a chain of odd length returns the complement
          expected = pattern[chain][cycle - lengths[chain]] ^ lengths[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    results = $fopen(results_name, "w");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fdisplay(results, "chain %0d length %0d compared %0d mismatches %0d first_mismatch %0d",
        chain, lengths[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
    end
    $fdisplay(results, "chains %0d cycles %0d", CHAINS, cycles);
    $fclose(results);
    $finish;
  end

endmodule
