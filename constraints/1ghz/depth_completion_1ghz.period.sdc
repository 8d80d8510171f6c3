# ==========================================================================
# depth_completion_1ghz.period.sdc  Core period of the 1.0 GHz grade
# ==========================================================================

set grade_core_period 1000

# The stream budgets keep their released share of the period (505 and
# 450 ps at 1122), and the crossings stay bounded to one core period.
set stream_input_budget  [expr {0.45 * $grade_core_period}]
set stream_output_budget [expr {0.40 * $grade_core_period}]
set crossing_bound       $grade_core_period
