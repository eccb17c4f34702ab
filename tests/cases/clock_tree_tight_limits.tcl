# Limits below what any clk_mc tree of this floorplan reaches, so clock_tree_report must fail
set insertion_limit 1.0
set skew_limit 0.05
set clock_slew_limit 0.05
