# instance                                  pin  net

# total[2], which the 2.0 netlist drops: sum bit 2 from the adder's column 2, registered on the classifier's clock
# _45375_ is a full adder's sum output and its path to total[9] has little margin, so it is taken through the
# lightest spare input, an AND5 whose other inputs are held high by a NAND2 on the group's tie net
spare_g16_nand2_1                           A    spare_g16_tie_low
spare_g16_nand2_1                           B    spare_g16_tie_low
spare_g16_nand2_1                           Y    classifier_one
spare_g16_and5_0                            A    _45375_
spare_g16_and5_0                            B    classifier_one
spare_g16_and5_0                            C    classifier_one
spare_g16_and5_0                            D    classifier_one
spare_g16_and5_0                            E    classifier_one
spare_g16_and5_0                            Y    classifier_column_2_a
spare_g16_inverter_2                        A    _45383_
spare_g16_inverter_2                        Y    classifier_column_2_c_n
spare_g16_full_adder_0                      A    classifier_column_2_a
spare_g16_full_adder_0                      B    _45406_
spare_g16_full_adder_0                      CI   classifier_column_2_c_n
spare_g16_full_adder_0                      SN   classifier_sum_2
spare_g16_flop_0                            D    classifier_sum_2
spare_g16_flop_0                            CLK  clknet_leaf_3__08131_
spare_g16_flop_0                            QN   classifier_total_2_n

# scan, between total[3] and total[9] of the same chain
spare_g16_flop_0                            SE   net114
spare_g16_flop_0                            SI   _07360_
u_datapath.u_classifier.total[9]$_DFF_P_    SI   classifier_total_2_n

# total below half the luma threshold
spare_g16_and3_0                            A    classifier_total_2_n
spare_g16_and3_0                            B    _07360_
spare_g16_and3_0                            C    _07363_
spare_g16_and3_0                            Y    classifier_half_low
spare_g16_oa21_0                            A1   _07361_
spare_g16_oa21_0                            A2   classifier_half_low
spare_g16_oa21_0                            B    _07362_
spare_g16_oa21_0                            Y    classifier_half_middle
spare_g16_maj_0                             A    classifier_half_middle
spare_g16_maj_0                             B    _07363_
spare_g16_maj_0                             C    net624
spare_g16_maj_0                             Y    classifier_half_high

# luma component, beside the command register
spare_g47_and3_0                            A    _02008_
spare_g47_and3_0                            B    _02009_
spare_g47_and3_0                            C    _02009_
spare_g47_and3_0                            Y    classifier_luma
spare_g47_buffer_0                          A    classifier_luma
spare_g47_buffer_0                          Y    classifier_luma_far

# chroma at or above half the threshold clears the classifier enable
spare_g16_aoi21_0                           A1   classifier_half_high
spare_g16_aoi21_0                           A2   _07364_
spare_g16_aoi21_0                           B    classifier_luma_far
spare_g16_aoi21_0                           Y    classifier_chroma_reject
spare_g16_inverter_0                        A    _25277_
spare_g16_inverter_0                        Y    classifier_disable
spare_g16_nor2_0                            A    classifier_disable
spare_g16_nor2_0                            B    classifier_chroma_reject
spare_g16_nor2_0                            Y    classifier_enable
_60958_                                     D    classifier_enable
