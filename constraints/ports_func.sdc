# Functional port budgets

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ctrl_clock [at_mean_arrival clk_ctrl]

source constraints/feedback.sdc
source constraints/result.sdc
source constraints/control.sdc
source constraints/scan.sdc
source constraints/reset.sdc
