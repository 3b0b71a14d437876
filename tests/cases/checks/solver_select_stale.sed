# ----------------------------------------------------------------------------
# solver_select_stale.sed   Solver operand select that misses a new solve
# ----------------------------------------------------------------------------

s/      solve_step_next = 5'd0;/      solve_step_next = solve_step;/
