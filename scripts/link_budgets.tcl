# the specification's link budgets in ps, insertion delays at SS
set spread_limit 60.0
set valid_ps 330.0
set lane_limit 350.0
set core_limit 350.0
set core_skew_limit 80.0
set forwarded_limit 420.0

# the core_clk period of the level in ps, as the constraints take it, and the rx window that keeps its share of
# the unit interval: 200 ps at 888.9 ps, 180 ps at 800 ps
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 888.9}]
set rx_window [expr {round(200.0 * $core_period / 888.9)}]

# the plan's bound for the clock of the lane capture flops at SS: 200 ps at 888.9 ps, and the level's own where
# its make gives one (CAPTURE_LIMIT_PS), such as the speed grade's 160 ps that keeps inbound hold in the 180 ps
# window
set capture_limit [expr {[info exists ::env(CAPTURE_LIMIT_PS)] ? double($::env(CAPTURE_LIMIT_PS)) : 200.0}]
