# ring_clk 0.3 um inside the south edge, as the pins stood before they reached the outline
/^  PIN ring_clk$/,/^  END ring_clk$/s/RECT  *\([0-9.]*\) 0 \([0-9.]*\) 1 ;/RECT \1 0.3 \2 1.3 ;/
