# a mask write takes rows 0 to 31 from data bits 63:32 in place of bits 31:0
s/^  assign mask_bits = cmd_data\[ROWS-1:0\];$/  assign mask_bits = cmd_data[63 -: ROWS];/
