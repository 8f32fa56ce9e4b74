# the test enable of pair 0's clock gate alone is held high, so its count macros are clocked every cycle
s/^    \.SE(scan_en),$/    .SE(scan_en || $sformatf("%m").substr($sformatf("%m").len() - 21, $sformatf("%m").len() - 1) == "g_pair_gate[0].u_gate"),/
