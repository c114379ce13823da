# Exception objects, clock uncertainty and on-chip variation

# Objects of an exception
# An empty list would widen an exception to every path of its clock, so a pattern that matches nothing
# stops the script.
proc matched {command pattern} {
    set found [$command -quiet $pattern]
    if {![llength $found]} {
        error "$command finds nothing for $pattern"
    }
    return $found
}

# Uncertainty
# Setup takes 3% of each period, rounded up to the next picosecond, and hold takes 50 ps.
set setup_uncertainty {sys_clk 0.2412 line_clk 0.1930 cfg_clk 0.4823 scan_clk 1.2}
if {[llength [get_clocks -quiet cfg_clk]]} {
    dict set setup_uncertainty cfg_clk_out 0.4823
} else {
    dict set setup_uncertainty cfg_clk_out 1.2
}
foreach clock [dict keys $setup_uncertainty] {
    if {![llength [get_clocks -quiet $clock]]} {
        continue
    }
    set_clock_uncertainty -setup [dict get $setup_uncertainty $clock] [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
