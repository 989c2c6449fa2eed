# chain 7 given to clk, its note as well
/ScanChain "chain7"/,/^    }/{
    s/edge of ring_clk/edge of clk/
    s/ScanMasterClock "ring_clk";/ScanMasterClock "clk";/
}
