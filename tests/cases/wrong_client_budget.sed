# The client ports get 50% of the fc_clk period outside the block instead of 45%.
s/^set client_budget \[expr {0.45 \* \$fc_period}\]$/set client_budget [expr {0.50 * $fc_period}]/
