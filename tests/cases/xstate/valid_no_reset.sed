# rtl/xpic_slc.sv
# the decision valid flag keeps its value through reset
s/valid     <= 1'b0;/valid     <= valid;/
