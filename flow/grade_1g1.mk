# 1.1 GHz grade: core period in ps; the register clock is timed at four core periods
CORE_PERIOD := 909

# The tiles are wider, and the SRAM channel with them: spare groups that do not fit there in three
# rows take a fourth (flow/cms_top/grade_1g1.tcl sets the same for the flow)
SPARE_PLAN_OPTIONS_cms_top := --narrow
