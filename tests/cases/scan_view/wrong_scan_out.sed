# chain 5 read at the scan-out port of chain 4
/ScanChain "chain5"/,/^    }/s/ScanOut "scan_out\[5\]";/ScanOut "scan_out[4]";/
