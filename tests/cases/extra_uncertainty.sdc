# Functional mode with too much uncertainty

source constraints/func.sdc

# Widen the setup uncertainty
# 5 ns of the core clock's 8.5 ns takes func's worst setup slack below zero
# on any layout.
set_clock_uncertainty -setup 5.0 [all_clocks]
