# the ring output declared an input
/^  PIN ring_out$/,/^  END ring_out$/s/DIRECTION OUTPUT/DIRECTION INPUT/
