module dtg_slice_history (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         read,
  input  logic [3:0]   read_slot,
  input  logic [4:0]   read_group,

  input  logic         column_valid,
  input  logic [1:0]   column_entry,
  input  logic         column_aging,

  input  logic         code_valid,
  input  logic [6:0]   code_column,
  input  logic [3:0]   code_slot,
  input  logic [31:0]  code,

  output logic         hist0_ce,
  output logic         hist0_we,
  output logic [7:0]   hist0_addr,
  output logic         hist1_ce,
  output logic         hist1_we,
  output logic [7:0]   hist1_addr,
  output logic [127:0] hist_wdata,
  input  logic [127:0] hist0_rdata,
  input  logic [127:0] hist1_rdata,

  output logic [31:0]  aged_code
);

  logic         read_done;
  logic         read_macro;
  logic [127:0] aged_read;
  logic         rest_clk;
  logic [95:0]  aged_rest;
  logic [31:0]  aged_next;
  logic         aged_clk;
  logic         group0_clk;
  logic         group1_clk;
  logic         group2_clk;
  logic [31:0]  group0;
  logic [31:0]  group1;
  logic [31:0]  group2;
  logic         write;
  logic [7:0]   read_addr;
  logic [7:0]   write_addr;
  logic         read0;
  logic         read1;
  logic         write0;
  logic         write1;

  // aged word, read once per group of four columns
  assign read_addr = {read_slot[3:1], read_group};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read;
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= read_slot[0];
  end

  assign aged_read = read_macro ? hist1_rdata : hist0_rdata;

  dtg_clock_gate u_rest_gate (
    .clk(clk),
    .enable(read_done),
    .scan_en(scan_en),
    .gated_clk(rest_clk)
  );

  always_ff @(posedge rest_clk) begin
    aged_rest <= aged_read[127:32];
  end

  // aged codes of each column, picked a stage ahead of the hit decode
  always_comb begin
    case (column_entry)
      2'd0: aged_next = aged_read[31:0];
      2'd1: aged_next = aged_rest[31:0];
      2'd2: aged_next = aged_rest[63:32];
      default: aged_next = aged_rest[95:64];
    endcase
  end

  dtg_clock_gate u_aged_gate (
    .clk(clk),
    .enable(column_valid),
    .scan_en(scan_en),
    .gated_clk(aged_clk)
  );

  always_ff @(posedge aged_clk) begin
    aged_code <= aged_next & {32{column_aging}};
  end

  // new word, gathered from the four columns of a group
  dtg_clock_gate u_group0_gate (
    .clk(clk),
    .enable(code_valid && code_column[1:0] == 2'd0),
    .scan_en(scan_en),
    .gated_clk(group0_clk)
  );

  dtg_clock_gate u_group1_gate (
    .clk(clk),
    .enable(code_valid && code_column[1:0] == 2'd1),
    .scan_en(scan_en),
    .gated_clk(group1_clk)
  );

  dtg_clock_gate u_group2_gate (
    .clk(clk),
    .enable(code_valid && code_column[1:0] == 2'd2),
    .scan_en(scan_en),
    .gated_clk(group2_clk)
  );

  always_ff @(posedge group0_clk) begin
    group0 <= code;
  end

  always_ff @(posedge group1_clk) begin
    group1 <= code;
  end

  always_ff @(posedge group2_clk) begin
    group2 <= code;
  end

  assign write = code_valid && code_column[1:0] == 2'd3;
  assign write_addr = {code_slot[3:1], code_column[6:2]};
  assign hist_wdata = {code, group2, group1, group0};

  // ring ports
  assign read0 = read && !read_slot[0];
  assign read1 = read && read_slot[0];
  assign write0 = write && !code_slot[0];
  assign write1 = write && code_slot[0];

  assign hist0_ce = read0 || write0;
  assign hist0_we = write0;
  assign hist0_addr = write0 ? write_addr : read_addr;
  assign hist1_ce = read1 || write1;
  assign hist1_we = write1;
  assign hist1_addr = write1 ? write_addr : read_addr;

  // checks start at the first reset, because a random start state breaks these invariants until then
  logic checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(read0 && write0));
      assert (!(read1 && write1));
    end
  end

endmodule
