profile_filled_n spare_57_and2_0 A
_043049_ spare_57_and2_0 B
profile_filled_unset spare_57_and2_0 Y
net21673 spare_57_nor2_0 A
profile_filled_unset spare_57_nor2_0 B
profile_filled_d spare_57_nor2_0 Y
profile_filled_d spare_57_sdfh_0 D
clknet_leaf_96_clk_core spare_57_sdfh_0 CLK
profile_filled_n spare_57_sdfh_0 QN
profile_filled_n spare_57_buf_0 A
profile_filled_far_n spare_57_buf_0 Y
_027781_ spare_51_nor2_0 A
profile_filled_far_n spare_51_nor2_0 B
profile_access spare_51_nor2_0 Y
profile_access _093076_ C
_027781_ spare_51_or2_0 A
profile_filled_far_n spare_51_or2_0 B
profile_access_n spare_51_or2_0 Y
profile_access_n _094115_ A
