# the gate opens in the cycles without ce and stays shut in those with it
s/\.enable    (ce),/.enable    (!ce),/
