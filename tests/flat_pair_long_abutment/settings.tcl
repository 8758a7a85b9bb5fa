# 1000 ps on every abutment net, more than a period plus the skew, so every crossing fails setup
set abutment_delay 1000
