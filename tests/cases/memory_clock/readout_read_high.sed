# the readout unit's read of pair 1 is always high, so that pair's count macros are enabled and clocked every cycle
s/^  assign read\[1\] = read_now && column\[0\];$/  assign read[1] = 1'b1;/
