trial_framing spare_37_inv_0 Y
trial_framing spare_37_and2_0 A
trial_reset_n spare_37_inv_1 Y
trial_reset_n spare_37_and2_0 B
trial_framing_seen_d spare_37_and2_0 Y
trial_framing_seen_d spare_37_sdfh_0 D
trial_framing_seen_n spare_37_sdfh_0 QN
trial_framing_seen_n spare_37_and2_1 B
trial_status_set_n spare_37_and2_1 Y
trial_status_set_n _111037_ A1
trial_status_set_n _111037_ B1
