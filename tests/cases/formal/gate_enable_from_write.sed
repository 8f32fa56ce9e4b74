# the gate opens on the write enable, so a read with ce high reaches only the free copy
s/\.enable    (ce),/.enable    (we),/
