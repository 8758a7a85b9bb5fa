# 500 ps between the copies' clocks, far past the 80 ps that the chip may leave
set skew 500
