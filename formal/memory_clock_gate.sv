module memory_clock_gate #(
  parameter int WORDS = 64,
  parameter int WIDTH = 256,
  localparam int ADDR_WIDTH = $clog2(WORDS)
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  ce,
  input  logic                  we,
  input  logic [ADDR_WIDTH-1:0] addr,
  input  logic [WIDTH-1:0]      wdata
);

  logic             gated_clk;
  logic [WIDTH-1:0] free_rdata;
  logic [WIDTH-1:0] gated_rdata;
  logic [WIDTH-1:0] free_word;
  logic [WIDTH-1:0] gated_word;

  // any one word, chosen at the start and then held
  logic [ADDR_WIDTH-1:0] probe;

  always_ff @(posedge clk) begin
    probe <= probe;
  end

  clock_toggle u_clock (.clk(clk));

  dtg_clock_gate u_gate (
    .clk       (clk),
    .enable    (ce),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // same macro on the free and on the gated clock
  if (WORDS == 64 && WIDTH == 256) begin : g_macro
    dtg_sram_64x256 u_free (.clk(clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(free_rdata));
    dtg_sram_64x256 u_gated (.clk(gated_clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(gated_rdata));
  end else if (WORDS == 256 && WIDTH == 128) begin : g_macro
    dtg_sram_256x128 u_free (.clk(clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(free_rdata));
    dtg_sram_256x128 u_gated (.clk(gated_clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(gated_rdata));
  end else if (WORDS == 128 && WIDTH == 64) begin : g_macro
    dtg_sram_128x64 u_free (.clk(clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(free_rdata));
    dtg_sram_128x64 u_gated (.clk(gated_clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(gated_rdata));
  end else if (WORDS == 256 && WIDTH == 64) begin : g_macro
    dtg_sram_256x64 u_free (.clk(clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(free_rdata));
    dtg_sram_256x64 u_gated (.clk(gated_clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(gated_rdata));
  end else begin : g_macro
    $error("no memory macro of %0d words by %0d bits", WORDS, WIDTH);
  end

  assign free_word = g_macro.u_free.u_macro.mem[probe];
  assign gated_word = g_macro.u_gated.u_macro.mem[probe];

  // inputs as the high phase left them
  logic                  held_ce;
  logic                  held_we;
  logic [ADDR_WIDTH-1:0] held_addr;
  logic [WIDTH-1:0]      held_wdata;

  always_ff @(negedge clk) begin
    held_ce <= ce;
    held_we <= we;
    held_addr <= addr;
    held_wdata <= wdata;
  end

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // inputs change only right after a rising edge, and both copies start from the same state
  always_comb begin
    if (!clk && started) begin
      inputs_stable: assume (ce == held_ce && we == held_we && addr == held_addr && wdata == held_wdata);
    end
    if (!started) begin
      same_read_port: assume (free_rdata == gated_rdata);
      same_word: assume (free_word == gated_word);
    end
  end

  // last access of the free copy was a read of another word
  logic read_elsewhere = 1'b0;

  always_ff @(posedge clk) begin
    if (ce) begin
      read_elsewhere <= !we && addr != probe;
    end
  end

  // the probe word can be any word, so equal probe words mean equal arrays. the read ports are compared
  // wherever their last access was no read of another word, which over every choice of probe covers every
  // cycle.
  always_comb begin
    word_equal: assert (free_word == gated_word);
    if (!read_elsewhere) begin
      read_port_equal: assert (free_rdata == gated_rdata);
    end
  end

endmodule
