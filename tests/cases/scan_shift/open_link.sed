# chain 7 cut at the scan input of one flop
/u_ring\.segment\[20\]\$_/,/;/s/\.SCD([^)]*)/.SCD(1'b0)/
