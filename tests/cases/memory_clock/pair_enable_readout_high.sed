# pair 0's enable takes the readout read as always high, so its two count macros are clocked every cycle
s/^    assign pair_ce\[pair\] = pair_busy\[pair\] || readout_read\[pair\];$/    assign pair_ce[pair] = pair_busy[pair] || (pair == 0 ? 1'b1 : readout_read[pair]);/
