# 1.2 GHZ GRADE
# The core ports keep their share of the cycle, 400, 430 and 450 ps of 943 ps.
set ::fme_grade {core_period 833 command 354 source 380 result 398}
