# STATUS and the revision of ID in the spare cells of release 1.5, for the metal stage
# (flow/metal_eco.tcl). Islands 12 and 05 of the statistics region hold the status flip-flops and
# their next state, islands 01 and 03 of the register region the decode and the read data terms.
# Every flip-flop's next state carries its own hold and the synchronized core reset, since a spare
# flip-flop is clocked on every cycle and has its reset pin tied high.

# signals of the base
set valid [metal_net {u_statistics.u_profile_output.m_prof_tvalid$_SDFFE_PP0P_} Q]
set last [metal_net {u_statistics.u_profile_output.out_last$_SDFFE_PP0P_} Q]
set flag [metal_net {u_statistics.u_profile_output.out_data[59]$_DFFE_PP_} Q]
set ready [metal_net input4292 X]
set word {}
foreach bit {0 1 2 3 4 5} { lappend word [metal_net "u_register_bank.read_word\[$bit\]\$_DFFE_PP_" Q] }
lassign $word word0 word1 word2 word3 word4 word5
set read0 [metal_net {u_register_bank.s_axil_rdata[0]$_DFFE_PP_} D]
set read1 [metal_net {u_register_bank.s_axil_rdata[1]$_DFFE_PP_} D]

# high while the core is in reset: the repair buffer of the synchronized reset that the profile
# output register takes
set reset [metal_net rebuffer3708 X]

# flip-flops: saturation seen, flags of the profile so far, last profile saturated
set seen [metal_net spare_12_sdfrbpq_1_0 Q]
set profile [metal_net spare_12_sdfrbpq_1_1 Q]
set saturated [metal_net spare_05_sdfrbpq_1_0 Q]

# core reset, low while in reset, for the three flip-flops
# The reset buffer already drives six loads, and the limit is eight, so it takes one inverter.
metal_connect spare_05_inv_2_1 A $reset
metal_connect spare_05_inv_2_1 Y status_reset_n

# saturation seen: set by a taken beat with the flag, island 12
metal_connect spare_12_nand3_1_0 A $valid
metal_connect spare_12_nand3_1_0 B $ready
metal_connect spare_12_nand3_1_0 C $flag
metal_connect spare_12_nand3_1_0 Y status_flag_taken_n
metal_connect spare_12_inv_2_0 A status_flag_taken_n
metal_connect spare_12_inv_2_0 Y status_flag_taken
metal_connect spare_12_o21ai_1_0 A1 $seen
metal_connect spare_12_o21ai_1_0 A2 status_flag_taken
metal_connect spare_12_o21ai_1_0 B1 status_reset_n
metal_connect spare_12_o21ai_1_0 Y status_seen_next_n
metal_connect spare_12_inv_2_1 A status_seen_next_n
metal_connect spare_12_inv_2_1 Y status_seen_next
metal_connect spare_12_sdfrbpq_1_0 D status_seen_next

# flags of the profile so far: cleared by a taken last beat, island 05
metal_connect spare_05_nor2_1_0 A $profile
metal_connect spare_05_nor2_1_0 B $flag
metal_connect spare_05_nor2_1_0 Y status_profile_clean
metal_connect spare_05_inv_2_0 A status_profile_clean
metal_connect spare_05_inv_2_0 Y status_profile_flagged
metal_connect spare_05_nor2_1_1 A $last
metal_connect spare_05_nor2_1_1 B status_profile_clean
metal_connect spare_05_nor2_1_1 Y status_profile_carry

# flags of the profile so far: hold and reset, island 12
metal_connect spare_12_nand2_1_0 A $valid
metal_connect spare_12_nand2_1_0 B $ready
metal_connect spare_12_nand2_1_0 Y status_beat_taken_n
metal_connect spare_12_mux2_1_1 A0 status_profile_carry
metal_connect spare_12_mux2_1_1 A1 $profile
metal_connect spare_12_mux2_1_1 S status_beat_taken_n
metal_connect spare_12_mux2_1_1 X status_profile_held
metal_connect spare_12_mux2_1_0 A1 status_profile_held
metal_connect spare_12_mux2_1_0 S status_reset_n
metal_connect spare_12_mux2_1_0 X status_profile_next
metal_connect spare_12_sdfrbpq_1_1 D status_profile_next

# last profile saturated: taken with the last beat, island 05
metal_connect spare_05_nand3_1_0 A $valid
metal_connect spare_05_nand3_1_0 B $ready
metal_connect spare_05_nand3_1_0 C $last
metal_connect spare_05_nand3_1_0 Y status_last_taken_n
metal_connect spare_05_mux2_1_1 A0 status_profile_flagged
metal_connect spare_05_mux2_1_1 A1 $saturated
metal_connect spare_05_mux2_1_1 S status_last_taken_n
metal_connect spare_05_mux2_1_1 X status_last_held
metal_connect spare_05_mux2_1_0 A1 status_last_held
metal_connect spare_05_mux2_1_0 S status_reset_n
metal_connect spare_05_mux2_1_0 X status_last_next
metal_connect spare_05_sdfrbpq_1_0 D status_last_next

# status to the register bank, about 2 mm
metal_connect spare_12_buf_8_0 A $seen
metal_connect spare_12_buf_8_0 X status_seen_far
metal_connect spare_05_buf_8_0 A $saturated
metal_connect spare_05_buf_8_0 X status_last_far

# read_word = 6 and = 0, island 01
metal_connect spare_01_nor2_1_0 A $word5
metal_connect spare_01_nor2_1_0 B $word4
metal_connect spare_01_nor2_1_0 Y status_word_54_zero
metal_connect spare_01_nor2_1_1 A $word3
metal_connect spare_01_nor2_1_1 B $word0
metal_connect spare_01_nor2_1_1 Y status_word_30_zero
metal_connect spare_01_nand2_1_1 A status_word_54_zero
metal_connect spare_01_nand2_1_1 B status_word_30_zero
metal_connect spare_01_nand2_1_1 Y status_word_5430_zero_n
metal_connect spare_01_nand2_1_0 A $word2
metal_connect spare_01_nand2_1_0 B $word1
metal_connect spare_01_nand2_1_0 Y status_word_21_set_n
metal_connect spare_01_a21oi_1_0 A1 status_word_5430_zero_n
metal_connect spare_01_a21oi_1_0 A2 spare_01_tiehi_1_L_HI
metal_connect spare_01_a21oi_1_0 B1 status_word_21_set_n
metal_connect spare_01_a21oi_1_0 Y status_read_6
metal_connect spare_01_o21ai_1_0 A1 $word2
metal_connect spare_01_o21ai_1_0 A2 $word1
metal_connect spare_01_o21ai_1_0 Y status_word_21_zero
metal_connect spare_01_nand3_1_0 A status_word_54_zero
metal_connect spare_01_nand3_1_0 B status_word_30_zero
metal_connect spare_01_nand3_1_0 C status_word_21_zero
metal_connect spare_01_nand3_1_0 Y status_read_0_n
metal_connect spare_01_inv_2_0 A status_read_0_n
metal_connect spare_01_inv_2_0 Y status_read_0

# s_axil_rdata[0]: 0 for ID, saturation seen for STATUS, island 03
# The old term is 1 at word 0 and 0 at word 6, so the new bit is the old one inverted at word 0
# and at word 6 with the status set.
metal_connect spare_03_a21oi_1_0 A1 status_read_6
metal_connect spare_03_a21oi_1_0 A2 status_seen_far
metal_connect spare_03_a21oi_1_0 B1 status_read_0
metal_connect spare_03_a21oi_1_0 Y status_read_flip0_n
metal_connect spare_03_xnor2_1_0 A $read0
metal_connect spare_03_xnor2_1_0 B status_read_flip0_n
metal_connect spare_03_xnor2_1_0 Y status_read_data0
metal_connect {u_register_bank.s_axil_rdata[0]$_DFFE_PP_} D status_read_data0

# s_axil_rdata[1]: 1 for ID, last profile saturated for STATUS, island 03
# The old term is 0 at words 0 and 6, where the mux takes a 1 in its place.
metal_connect spare_03_inv_2_0 A status_read_6
metal_connect spare_03_inv_2_0 Y status_read_6_n
metal_connect spare_03_inv_2_1 A status_last_far
metal_connect spare_03_inv_2_1 Y status_last_far_n
metal_connect spare_03_o21ai_1_0 A1 status_read_6_n
metal_connect spare_03_o21ai_1_0 A2 status_last_far_n
metal_connect spare_03_o21ai_1_0 B1 status_read_0_n
metal_connect spare_03_o21ai_1_0 Y status_read_set1
metal_connect spare_03_mux2_1_1 A0 $read1
metal_connect spare_03_mux2_1_1 S status_read_set1
metal_connect spare_03_mux2_1_1 X status_read_data1
metal_connect {u_register_bank.s_axil_rdata[1]$_DFFE_PP_} D status_read_data1
