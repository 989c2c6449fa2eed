# the output buffer of cfx_data[17] turned into an inverter
/^ *sg13g2_buf_[0-9]* [^ ]* (\.A([^)]*),$/{
N
/\.X(cfx_data\[17\])/{
s/sg13g2_buf_[0-9]*/sg13g2_inv_1/
s/\.X(cfx_data/.Y(cfx_data/
}
}
