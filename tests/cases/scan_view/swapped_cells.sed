# the first two cells of chain 3 listed the other way round
/ScanChain "chain3"/,/^    }/{
    /ScanCells/{
        n
        N
        s/^\(.*\)\n\(.*\)$/\2\n\1/
    }
}
