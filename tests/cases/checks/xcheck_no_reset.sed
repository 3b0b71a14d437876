# ----------------------------------------------------------------------------
# xcheck_no_reset.sed       Bad netlist for the four-state check
# ----------------------------------------------------------------------------

# Ties RESET_B of the rec_valid register high, so that rec_valid starts
# unknown and the register's hold path keeps it so after reset
/\\u_record_out\.rec_valid\$_DFF_PP0_ /,/RESET_B/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
