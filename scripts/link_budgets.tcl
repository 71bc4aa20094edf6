# the specification's link budgets in ps, insertion delays at SS
set spread_limit 60.0
set valid_ps 330.0
set lane_limit 350.0
set core_limit 350.0
set core_skew_limit 80.0
set forwarded_limit 420.0
