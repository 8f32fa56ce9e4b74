module dtg_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic meta_n;
  logic settled_n;
  logic stage_n;
  logic release_n;

  // asynchronous clear, so these two stay out of the scan chains
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      meta_n <= 1'b0;
      settled_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      settled_n <= meta_n;
    end
  end

  // plain stages, so that assertion also reaches the logic on a clock edge
  always_ff @(posedge clk) begin
    stage_n <= settled_n;
    release_n <= stage_n;
  end

  assign rst_n_sync = test_mode ? rst_n_async : release_n;

endmodule
