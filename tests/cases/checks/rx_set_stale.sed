# ----------------------------------------------------------------------------
# rx_set_stale.sed          Input set offered without the set that an abort frees
# ----------------------------------------------------------------------------

s/  assign rx_set_ready = rx_abort || input_state\[claim_pointer\] == INPUT_FREE;/  assign rx_set_ready = input_state[claim_pointer] == INPUT_FREE;/
s/  assign rx_set       = rx_abort ? !claim_pointer : claim_pointer;/  assign rx_set       = claim_pointer;/
