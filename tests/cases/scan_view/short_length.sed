# chain 0 one cell shorter than its cells
/ScanChain "chain0"/,/ScanLength/{
    s/\(ScanLength [0-9]*\)1;/\10;/
    t
    s/\(ScanLength [0-9]*\)2;/\11;/
    t
    s/\(ScanLength [0-9]*\)3;/\12;/
    t
    s/\(ScanLength [0-9]*\)4;/\13;/
    t
    s/\(ScanLength [0-9]*\)5;/\14;/
    t
    s/\(ScanLength [0-9]*\)6;/\15;/
    t
    s/\(ScanLength [0-9]*\)7;/\16;/
    t
    s/\(ScanLength [0-9]*\)8;/\17;/
    t
    s/\(ScanLength [0-9]*\)9;/\18;/
}
