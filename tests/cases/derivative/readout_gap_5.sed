# a request reloads the gap with 5 in place of 7, so the front-end asks for a column every 6 cycles
s/^        request_gap <= 3'd7;$/        request_gap <= 3'd5;/
