`timescale 1ns / 1ps

module xcheck_tb;

  localparam int CORE_RESET_CYCLES = 50;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RING_BITS = 128;
  localparam int BEATS = 512;
  localparam int SPECTRA = 3;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_sdi = 1'b0;
  logic ring_strobe = 1'b0;
  logic [63:0] s_axis_spec_tdata = '0;
  logic s_axis_spec_tvalid = 1'b0;
  logic s_axis_spec_tlast = 1'b0;
  logic m_axis_dens_tready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  wire ring_sdo;
  wire [63:0] m_axis_dens_tdata;
  wire m_axis_dens_tvalid;
  wire m_axis_dens_tlast;
  wire trig_pulse;
  wire [47:0] trig_frame;
  wire [15:0] scan_out;

  dtg_top u_dut (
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

  // clocks
  // ring_clk is offset from clk so that no edges of the two coincide
  always #0.5 clk = ~clk;

  initial begin
    #0.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // judged outputs, one entry each, with the clock that samples it
  localparam int OUTPUTS = 19;
  string names [OUTPUTS];
  int judged [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  bit core_judging = 1'b0;
  bit ring_judging = 1'b0;
  int triggers = 0;
  int density_beats = 0;

  initial begin
    names[0] = "trig_pulse";
    names[1] = "m_axis_dens_tvalid";
    names[2] = "m_axis_dens_tlast";
    names[3] = "ring_sdo";
    for (int chain = 0; chain < 15; chain++) begin
      names[4 + chain] = $sformatf("scan_out[%0d]", chain);
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      first_unknown[index] = -1.0;
    end
  end

  function automatic void judge(int index, logic value);
    judged[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index]++;
    end
  endfunction

  // outputs are sampled on the falling edge, half a period after the edge that launched them
  always @(negedge clk) begin
    if (core_judging) begin
      judge(0, trig_pulse);
      judge(1, m_axis_dens_tvalid);
      judge(2, m_axis_dens_tlast);
      for (int chain = 0; chain < 15; chain++) begin
        judge(4 + chain, scan_out[chain]);
      end
      if (trig_pulse === 1'b1) begin
        triggers++;
      end
      if (m_axis_dens_tvalid === 1'b1 && m_axis_dens_tready) begin
        density_beats++;
      end
    end
  end

  // the ring's own chain is judged with ring_sdo on its clock
  int ring_judged = 0;
  int ring_chain_unknown = 0;
  realtime ring_chain_first = -1.0;

  always @(negedge ring_clk) begin
    if (ring_judging) begin
      judge(3, ring_sdo);
      ring_judged++;
      if ($isunknown(scan_out[15])) begin
        if (ring_chain_unknown == 0) begin
          ring_chain_first = $realtime;
        end
        ring_chain_unknown++;
      end
    end
  end

  // resets at their minimum lengths, both from the start
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_judging = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_judging = 1'b1;
  end

  // tready is low in one cycle of every four once the core is out of reset
  int core_cycle = 0;

  always @(negedge clk) begin
    core_cycle++;
    m_axis_dens_tready = (core_cycle % 4) != 3;
  end

  // one command through the ring: 128 shifts, bit 127 first, then a strobe
  task automatic ring_command(logic [3:0] opcode, logic [11:0] address, logic [63:0] data);
    logic [127:0] word;
    word = {opcode, address, 48'd0, data};
    for (int bit_index = RING_BITS - 1; bit_index >= 0; bit_index--) begin
      @(negedge ring_clk);
      ring_sdi = word[bit_index];
    end
    @(negedge ring_clk);
    ring_sdi = 1'b0;
    ring_strobe = 1'b1;
    @(negedge ring_clk);
    ring_strobe = 1'b0;
    repeat (16) @(negedge ring_clk);
  endtask

  // one spectrum of known bins, every one a hit at the reset settings
  task automatic spectrum(int number);
    for (int beat = 0; beat < BEATS; beat++) begin
      @(negedge clk);
      s_axis_spec_tvalid = 1'b1;
      s_axis_spec_tlast = beat == BEATS - 1;
      for (int bin = 0; bin < 4; bin++) begin
        s_axis_spec_tdata[16 * bin +: 16] = 16'((beat * 4 + bin) * 29 + number * 4099);
      end
    end
    @(negedge clk);
    s_axis_spec_tvalid = 1'b0;
    s_axis_spec_tlast = 1'b0;
    s_axis_spec_tdata = '0;
  endtask

  initial begin
    string results_name;
    int results;

    if (!$value$plusargs("results=%s", results_name)) begin
      $fatal(1, "no +results file");
    end

    // settings that let column 0 fire: threshold 0, duration 1 and its mask bits set
    wait (ring_judging);
    repeat (4) @(negedge ring_clk);
    ring_command(4'd1, 12'd2, 64'd0);
    ring_command(4'd1, 12'd4, 64'd1);
    ring_command(4'd2, 12'd0, {64{1'b1}});

    // the first spectrum is discarded up to its TLAST, the other two are taken
    for (int number = 0; number < SPECTRA; number++) begin
      spectrum(number);
    end
    repeat (200) @(negedge clk);

    // a status shift, so that ring_sdo carries data
    ring_command(4'd0, 12'd0, 64'd0);
    ring_command(4'd0, 12'd0, 64'd0);

    results = $fopen(results_name, "w");
    if (results == 0) begin
      $fatal(1, "cannot write %s", results_name);
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      $fdisplay(results, "output %s judged %0d unknown %0d first_unknown_ns %0.1f", names[index], judged[index],
        unknown[index], first_unknown[index]);
    end
    $fdisplay(results, "output scan_out[15] judged %0d unknown %0d first_unknown_ns %0.1f", ring_judged,
      ring_chain_unknown, ring_chain_first);
    $fdisplay(results, "cycles %0d triggers %0d density_beats %0d", core_cycle, triggers, density_beats);
    $fclose(results);
    $finish;
  end

endmodule
