# Repair settings of the layout tool for the frozen levels' ECO stage, after the ECO hook

# The routed repair may spend cell area for slack: at the top's 35 % utilization area counts for
# little, and with the default price it stopped short of the setup margin on the corridor paths.
# The kit update's ECO stage keeps the default: with this price its second round on T15 added 1,892
# cells and left 399 router violations.
set_opt_config -area_per_period 20
