module dtg_fe_log (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write,
  input  logic [63:0] write_data,

  input  logic        read_request,
  input  logic [7:0]  read_address,
  output logic        read_done,
  output logic [63:0] read_data,

  output logic [8:0]  entry_count,
  output logic [7:0]  write_pointer
);

  logic        read_pending;
  logic        read_issue;
  logic        read_hit;
  logic        ram_enable;
  logic [7:0]  ram_address;
  logic [63:0] ram_rdata;

  // a read waits one cycle behind a write, so it sees the new entry
  assign read_issue = (read_request || read_pending) && !write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_pending <= (read_request || read_pending) && write;
      read_done <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_hit <= (read_address < entry_count[7:0]) || entry_count[8];
    end
  end

  // pointer and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      entry_count <= '0;
    end else if (write) begin
      write_pointer <= write_pointer + 8'd1;
      if (!entry_count[8]) begin
        entry_count <= entry_count + 9'd1;
      end
    end
  end

  // trigger log store
  assign ram_enable = write || read_issue;
  assign ram_address = write ? write_pointer : read_address;

  dtg_sram_256x64 u_log (
    .clk   (clk),
    .ce    (ram_enable),
    .we    (write),
    .addr  (ram_address),
    .wdata (write_data),
    .rdata (ram_rdata)
  );

  assign read_data = read_hit ? ram_rdata : '0;

endmodule
