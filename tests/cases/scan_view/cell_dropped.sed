# the first cell of chain 2 left out of the view
/ScanChain "chain2"/,/^    }/{
    /ScanCells/{
        n
        d
    }
}
