# FLOW SETTINGS OF THE 1.2 GHZ GRADE
# Sourced by every stage after flow/setup.tcl. Each value replaces the 1.1 GHz grade's default named beside it.

# PIXEL PORT BRANCH
# At 833 ps pixel ready keeps 264 ps from the clock pin's edge for the clock's insertion, the register's
# clock-to-output and the port buffer, and the tree's leaf taps fall either side of the bound: offer the branch
# behind a first buffer too, and take the earliest branch at SS.
set ::flow_settings(port_branch_pre) {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set ::flow_settings(port_branch_aim) ss

# REPAIR MARGINS
# The ECO round repairs setup to 15 ps (1.1 GHz grade: 2 ps), which covers the grade's 10 ps target and the
# difference between the layout tool's extraction and sign-off's.
set ::flow_settings(eco_setup_margin) 15

# The routed 1.1 GHz grade's port registers came out 9 ps nearer the mean at sign-off than the clock tree stage's
# estimate (run release-1.3: 36.0 ps against a chosen -39.6 ps), so the branch keeps 3 ps of the 5% bar for
# routing (1.1 GHz grade: 5 ps).
set ::flow_settings(port_branch_bound) 3.0
