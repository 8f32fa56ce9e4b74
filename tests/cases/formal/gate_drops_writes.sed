# the gate stays shut in write cycles, so the gated copy drops every write
s/\.enable    (ce),/.enable    (ce \&\& !we),/
