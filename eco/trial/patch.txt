# Trial metal-only ECO of release 1.2, not released: revision 0x02, and a framing error that sets STATUS bit 4 in its
# own cycle and the next one, through spare group 37 beside the status bit's next-state gate (eco/trial/rtl.patch).

revision 0x02

# framing error and reset, both true
net trial_framing
net trial_reset_n
connect spare_37_inv_0 A @u_ingest.error_pulse$_SDFF_PP0_/QN
connect spare_37_inv_0 Y trial_framing
connect spare_37_inv_1 A @_111037_/C
connect spare_37_inv_1 Y trial_reset_n

# the new register, clocked from the framing error register's leaf
net trial_framing_seen_d
net trial_framing_seen_n
connect spare_37_and2_0 A trial_framing
connect spare_37_and2_0 B trial_reset_n
connect spare_37_and2_0 Y trial_framing_seen_d
connect spare_37_sdfh_0 D trial_framing_seen_d
connect spare_37_sdfh_0 CLK @u_ingest.error_pulse$_SDFF_PP0_/CLK
connect spare_37_sdfh_0 QN trial_framing_seen_n

# the status bit's set, inverted as its next-state gate takes it
net trial_status_set_n
connect spare_37_and2_1 A @u_ingest.error_pulse$_SDFF_PP0_/QN
connect spare_37_and2_1 B trial_framing_seen_n
connect spare_37_and2_1 Y trial_status_set_n
connect _111037_ A1 trial_status_set_n
connect _111037_ B1 trial_status_set_n
