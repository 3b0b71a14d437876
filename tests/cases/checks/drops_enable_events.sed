# ----------------------------------------------------------------------------
# drops_enable_events.sed   Drop counters gated by their drops alone
# ----------------------------------------------------------------------------

s/    \.en      (rx_done || rx_nobuf || (deskew_drop \&\& !rx_refused_abort) || starting),/    .en      (rx_nobuf || (deskew_drop \&\& !rx_refused_abort) || starting),/
