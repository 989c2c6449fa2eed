# ring_clk 0.3 um inside the south edge, as the pins stood before they reached the outline
/^    - ring_clk + NET ring_clk /,/+ FIXED/ s/+ FIXED ( \([0-9]*\) 500 ) N/+ FIXED ( \1 800 ) N/
