# Periods and port budgets of the 1.2 GHz grade

# Clock periods, in ps
set core_period 833
set fab_period 1250

# Port budgets outside the block, 65% of core_clk on the west side
set ingress_budget 542
set egress_budget 560
