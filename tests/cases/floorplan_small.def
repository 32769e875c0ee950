# Small placed layout for the floorplan check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hodder_gtl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 2192000 ) ( 1106000 2192000 ) ( 1106000 1152000 ) ( 2100000 1152000 ) ( 2100000 0 ) ;
ROW ROW_0_1 CoreSite 10080 56700 N DO 2645 BY 1 STEP 480 0 ;
ROW ROW_274 CoreSite 10080 1092420 N DO 4333 BY 1 STEP 480 0 ;
ROW ROW_549_2 CoreSite 821280 2131920 FS DO 476 BY 1 STEP 480 0 ;
COMPONENTS 35 ;
    - u_cluster0.parameter_rams\[0\].u_parameter_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 30660 1402380 ) FS ;
    - u_cluster0.parameter_rams\[1\].u_parameter_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 30660 1617840 ) N ;
    - u_cluster0.parameter_rams\[2\].u_parameter_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 30660 1776600 ) FS ;
    - u_cluster0.parameter_rams\[3\].u_parameter_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 30660 1995840 ) N ;
    - u_cluster0.u_cos_ram.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 578340 1243620 ) N ;
    - u_cluster0.u_cosh_ram.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 301380 1243620 ) N ;
    - u_cluster1.parameter_rams\[0\].u_parameter_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1285860 672840 ) FN ;
    - u_cluster1.parameter_rams\[1\].u_parameter_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1285860 453600 ) S ;
    - u_cluster1.parameter_rams\[2\].u_parameter_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1285860 294840 ) FN ;
    - u_cluster1.parameter_rams\[3\].u_parameter_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1285860 75600 ) S ;
    - u_cluster1.u_cos_ram.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 1285860 831600 ) S ;
    - u_cluster1.u_cosh_ram.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 1562820 831600 ) S ;
    - u_seq.u_instruction_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 226020 676620 ) S ;
    - u_chain0.flop_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 300000 200000 ) N ;
    - u_chain0.flop_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 320000 200000 ) N ;
    - u_chain0.scan_buffer sg13g2_buf_2 + PLACED ( 360000 200000 ) N ;
    - u_chain1.flop_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 300000 215120 ) N ;
    - u_chain1.flop_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 320000 215120 ) N ;
    - u_chain2.flop_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 300000 230240 ) N ;
    - u_chain2.flop_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 320000 230240 ) N ;
    - u_chain3.flop_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 300000 245360 ) N ;
    - u_chain3.flop_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 320000 245360 ) N ;
    - u_chain4.flop_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 300000 260480 ) N ;
    - u_chain4.flop_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 320000 260480 ) N ;
    - u_chain5.flop_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 300000 275600 ) N ;
    - u_chain5.flop_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 320000 275600 ) N ;
    - u_chain6.flop_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 300000 290720 ) N ;
    - u_chain6.flop_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 320000 290720 ) N ;
    - u_chain7.flop_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 300000 305840 ) N ;
    - u_chain7.flop_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 320000 305840 ) N ;
    - u_chain8.flop_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 300000 320960 ) N ;
    - u_chain8.flop_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 320000 320960 ) N ;
    - u_chain8.flop_reg\[2\] sg13g2_sdfrbpq_1 + PLACED ( 340000 320960 ) N ;
    - u_tie_hi sg13g2_tiehi + PLACED ( 310000 206000 ) N ;
    - u_tie_lo sg13g2_tielo + PLACED ( 615000 799000 ) N ;
END COMPONENTS
PINS 31 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 255060 2180000 ) N
      + PORT
        + LAYER TopMetal1 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 775020 2180000 ) N
      + PORT
        + LAYER TopMetal1 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 515040 12000 ) N
      + PORT
        + LAYER TopMetal1 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 1554960 12000 ) N
      + PORT
        + LAYER TopMetal1 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 1094000 1140000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 285060 2156000 ) N
      + PORT
        + LAYER TopMetal1 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 805020 2156000 ) N
      + PORT
        + LAYER TopMetal1 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 545040 36000 ) N
      + PORT
        + LAYER TopMetal1 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 1584960 36000 ) N
      + PORT
        + LAYER TopMetal1 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 1070000 1116000 ) N ;
    - apb_clk + NET apb_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 485100 ) N ;
    - apb_paddr[0] + NET apb_paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 493500 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1126080 1151140 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 631260 ) N ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 971520 360 ) N ;
    - dec_word[63] + NET dec_word[63] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1127040 360 ) N ;
    - obj_data[0] + NET obj_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1105140 1202040 ) N ;
    - obj_data[63] + NET obj_data[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1187520 1151140 ) N ;
    - obj_valid + NET obj_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1105140 1171800 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 634620 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 636300 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 637980 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 639660 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 641340 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 643020 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 644700 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 646380 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 648060 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 649740 ) N ;
    - scan_out[0] + NET u_regs.reduce_words\[11\].mask_word\[10\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 651420 ) N ;
    - scan_out[1] + NET u_regs.reduce_words\[56\].mask_word\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 653100 ) N ;
    - scan_out[2] + NET u_regs.counters\[3\].value\[12\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 654780 ) N ;
    - scan_out[3] + NET u_object_rf.banks\[1\].words\[10\].storage\[44\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 656460 ) N ;
    - scan_out[4] + NET u_object_rf.banks\[0\].words\[7\].storage\[6\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 658140 ) N ;
    - scan_out[5] + NET u_object_rf.banks\[1\].words\[4\].storage\[14\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 659820 ) N ;
    - scan_out[6] + NET u_object_rf.banks\[1\].words\[4\].storage\[21\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 661500 ) N ;
    - scan_out[7] + NET u_cluster0.parameter_rams\[3\].parameter_word_c7\[59\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 663180 ) N ;
    - scan_out[8] + NET u_apb.held_data\[28\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 664860 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 632940 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal1 20000 + SHAPE STRIPE ( 10080 10000 ) ( 2089920 * ) ;
    - VSS ( * VSS ) + USE GROUND
  + ROUTED TopMetal1 20000 + SHAPE STRIPE ( 10080 34000 ) ( 2089920 * ) ;
END SPECIALNETS
NETS 31 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain0.flop_reg\[0\] SCD ) + USE SIGNAL ;
    - chain0_q0 ( u_chain0.flop_reg\[0\] Q ) ( u_chain0.flop_reg\[1\] SCD ) + USE SIGNAL ;
    - chain0_q1 ( u_chain0.flop_reg\[1\] Q ) ( u_chain0.scan_buffer A ) + USE SIGNAL ;
    - scan_out_0 ( PIN scan_out[0] ) ( u_chain0.scan_buffer X ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain1.flop_reg\[0\] SCD ) + USE SIGNAL ;
    - chain1_q0 ( u_chain1.flop_reg\[0\] Q ) ( u_chain1.flop_reg\[1\] SCD ) + USE SIGNAL ;
    - chain1_q1 ( PIN scan_out[1] ) ( u_chain1.flop_reg\[1\] Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain2.flop_reg\[0\] SCD ) + USE SIGNAL ;
    - chain2_q0 ( u_chain2.flop_reg\[0\] Q ) ( u_chain2.flop_reg\[1\] SCD ) + USE SIGNAL ;
    - chain2_q1 ( PIN scan_out[2] ) ( u_chain2.flop_reg\[1\] Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain3.flop_reg\[0\] SCD ) + USE SIGNAL ;
    - chain3_q0 ( u_chain3.flop_reg\[0\] Q ) ( u_chain3.flop_reg\[1\] SCD ) + USE SIGNAL ;
    - chain3_q1 ( PIN scan_out[3] ) ( u_chain3.flop_reg\[1\] Q ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_chain4.flop_reg\[0\] SCD ) + USE SIGNAL ;
    - chain4_q0 ( u_chain4.flop_reg\[0\] Q ) ( u_chain4.flop_reg\[1\] SCD ) + USE SIGNAL ;
    - chain4_q1 ( PIN scan_out[4] ) ( u_chain4.flop_reg\[1\] Q ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_chain5.flop_reg\[0\] SCD ) + USE SIGNAL ;
    - chain5_q0 ( u_chain5.flop_reg\[0\] Q ) ( u_chain5.flop_reg\[1\] SCD ) + USE SIGNAL ;
    - chain5_q1 ( PIN scan_out[5] ) ( u_chain5.flop_reg\[1\] Q ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_chain6.flop_reg\[0\] SCD ) + USE SIGNAL ;
    - chain6_q0 ( u_chain6.flop_reg\[0\] Q ) ( u_chain6.flop_reg\[1\] SCD ) + USE SIGNAL ;
    - chain6_q1 ( PIN scan_out[6] ) ( u_chain6.flop_reg\[1\] Q ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_chain7.flop_reg\[0\] SCD ) + USE SIGNAL ;
    - chain7_q0 ( u_chain7.flop_reg\[0\] Q ) ( u_chain7.flop_reg\[1\] SCD ) + USE SIGNAL ;
    - chain7_q1 ( PIN scan_out[7] ) ( u_chain7.flop_reg\[1\] Q ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_chain8.flop_reg\[0\] SCD ) + USE SIGNAL ;
    - chain8_q0 ( u_chain8.flop_reg\[0\] Q ) ( u_chain8.flop_reg\[1\] SCD ) + USE SIGNAL ;
    - chain8_q1 ( u_chain8.flop_reg\[1\] Q ) ( u_chain8.flop_reg\[2\] SCD ) + USE SIGNAL ;
    - chain8_q2 ( PIN scan_out[8] ) ( u_chain8.flop_reg\[2\] Q ) + USE SIGNAL ;
    - tie_hi_0 ( u_tie_hi L_HI ) ( u_chain0.flop_reg\[0\] RESET_B ) ( u_chain0.flop_reg\[1\] RESET_B ) ( u_chain1.flop_reg\[0\] RESET_B ) ( u_chain1.flop_reg\[1\] RESET_B ) + USE SIGNAL ;
    - tie_lo_0 ( u_tie_lo L_LO ) ( u_seq.u_instruction_ram.u_macro A_BIST_EN ) + USE SIGNAL ;
END NETS
END DESIGN
