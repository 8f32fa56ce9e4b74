/if (fire) begin/{
n
s/run_count <= '0;/run_count <= 8'd1;/
}
