# the first two cells of chain 0 moved to the end of chain 1, the lengths left as they were
/ScanChain "chain0"/,/^    }/{
    /ScanCells/{
        n
        N
        h
        d
    }
}
/ScanChain "chain1"/,/^    }/{
    /^            .*";$/{
        s/;$//
        G
        s/$/;/
    }
}
