# Functional constraints with a third of the period taken as setup uncertainty, so flat setup must miss
source [file join [file dirname [info script]] ../../flow/constraints/sarnen_cpr.func.sdc]
set_clock_uncertainty -setup 370 [get_clocks clk]
