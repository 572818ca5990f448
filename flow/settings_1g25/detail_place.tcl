# 10% under the 80 ps data limit is 72 ps.
set slew_margin 10
