# 1.1 GHz grade: core period in ps; the register clock is timed at four core periods
# The grade's period is 0.909 ns, but the testbench steps each half period in whole picoseconds
# and checks its outputs against the exact period, so at 0.909 ns its clock ran at 0.910 ns and
# drifted 0.1 ns from its own check within 100 cycles. At 0.908 ns both agree, and every check of
# the grade is made 1 ps faster than it asks.
CORE_PERIOD := 908

# The tiles are wider, and the SRAM channel with them: spare groups that do not fit there in three
# rows take a fourth (flow/cms_top/grade_1g1.tcl sets the same for the flow)
SPARE_PLAN_OPTIONS_cms_top := --narrow
