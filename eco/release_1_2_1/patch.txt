# Release 1.2.1 on release 1.2: revision 0x02, and PROFILE reads 0 until the first symbol after the logic reset has
# ended (eco/release_1_2_1/rtl.patch). The register stands in spare group 57 beside the sequencer's read registers, and
# the two gates that take the profile address term in group 51 beside the register port's address decode. Net and
# instance names are the same in the block's own layout and in the kit-update ECO's.

revision 0x02

# profile_filled: set at the end of a symbol, held, and cleared by the logic reset. Its next state is
# NOR2(logic_reset, AND2(QN, hold)), where hold is the symbol counter's hold select, reset_n AND NOT symbol_end.
net profile_filled_n
net profile_filled_unset
net profile_filled_d
connect spare_57_and2_0 A profile_filled_n
connect spare_57_and2_0 B _043049_
connect spare_57_and2_0 Y profile_filled_unset
connect spare_57_nor2_0 A net21673
connect spare_57_nor2_0 B profile_filled_unset
connect spare_57_nor2_0 Y profile_filled_d
connect spare_57_sdfh_0 D profile_filled_d
connect spare_57_sdfh_0 CLK clknet_leaf_96_clk_core
connect spare_57_sdfh_0 QN profile_filled_n

# A spare buffer drives the register's QN over the 70 um to group 51, where the flop's own QN left a slew of 322 ps
# against the limit of 320 ps at the slow corner on the kit-update layout.
net profile_filled_far_n
connect spare_57_buf_0 A profile_filled_n
connect spare_57_buf_0 Y profile_filled_far_n

# the profile address term of the read access and of the profile access start, each taken with profile_filled
net profile_access
net profile_access_n
connect spare_51_nor2_0 A _027781_
connect spare_51_nor2_0 B profile_filled_far_n
connect spare_51_nor2_0 Y profile_access
connect _093076_ C profile_access
connect spare_51_or2_0 A _027781_
connect spare_51_or2_0 B profile_filled_far_n
connect spare_51_or2_0 Y profile_access_n
connect _094115_ A profile_access_n
