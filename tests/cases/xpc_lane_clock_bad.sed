# the lane's clock tree built of the smallest buffer
s/^ sg13g2_buf_[0-9]* \(clkbuf_[A-Za-z0-9_]*\) (/ sg13g2_buf_1 \1 (/
