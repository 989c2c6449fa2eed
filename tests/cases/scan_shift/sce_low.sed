# one flop of chain 7 with its scan enable tied low
/u_ring\.segment\[20\]\$_/,/;/s/\.SCE([^)]*)/.SCE(1'b0)/
