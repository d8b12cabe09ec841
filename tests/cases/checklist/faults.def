VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN harbor_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2900000 1750000 ) ;
ROW ROW_0 CoreSite 10080 10080 FS DO 583 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 13860 N DO 583 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 17640 FS DO 583 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 21420 N DO 583 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 25200 FS DO 583 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 28980 N DO 583 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 32760 FS DO 583 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 36540 N DO 583 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 40320 FS DO 583 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 44100 N DO 583 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 47880 FS DO 583 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 51660 N DO 583 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 55440 FS DO 583 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 59220 N DO 583 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 63000 FS DO 583 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 66780 N DO 583 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 70560 FS DO 583 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 74340 N DO 583 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 78120 FS DO 583 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 81900 N DO 583 BY 1 STEP 480 0 ;
COMPONENTS 20 ;
    - u_core.data_q sg13g2_sdfrbpq_1 + PLACED ( 20160 10080 ) FS ;
    - u_reg_port.u_request_sync.stage sg13g2_sdfrbpq_1 + PLACED ( 60000 10080 ) FS ;
    - scan_in_buf_0 sg13g2_buf_2 + PLACED ( 12000 13860 ) N ;
    - scan_out_buf_0 sg13g2_buf_2 + PLACED ( 80160 13860 ) N ;
    - clock_buf sg13g2_buf_8 + PLACED ( 40320 13860 ) N ;
    - u_core.scan_mux sg13g2_mux2_1 + PLACED ( 120000 10080 ) FS ;
    - u_core.held_q sg13g2_dfrbpq_1 + PLACED ( 125760 10080 ) FS ;
    - u_core.hold_mux sg13g2_mux2_1 + PLACED ( 134400 10080 ) FS ;
    - u_core.hold_q sg13g2_dfrbpq_1 + PLACED ( 140160 10080 ) FS ;
    - spare_0_tie_low sg13g2_tielo + PLACED ( 240000 70560 ) FS ;
    - spare_0_nand2_2 sg13g2_nand2_2 + PLACED ( 243360 70560 ) FS ;
    - spare_0_flop sg13g2_dfrbpq_1 + PLACED ( 248160 70560 ) FS ;
    - spare_0_tie_high sg13g2_tiehi + PLACED ( 240000 74340 ) N ;
    - spare_1_tie_low sg13g2_tielo + PLACED ( 90240 40320 ) FS ;
    - spare_1_tie_high sg13g2_tiehi + PLACED ( 92160 40320 ) FS ;
    - spare_1_nand2_2 sg13g2_nand2_2 + PLACED ( 94080 40320 ) FS ;
    - spare_1_flop sg13g2_dfrbpq_1 + PLACED ( 98880 40320 ) FS ;
    - spare_1_inv_4 sg13g2_inv_4 + PLACED ( 112320 40320 ) FS ;
    - u_buffer.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1000000 1000000 ) E ;
    - u_core.stray_buf sg13g2_buf_2 + PLACED ( 1050000 1200000 ) N ;
END COMPONENTS
PINS 8 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -130 0 ) ( 130 520 )
      + PLACED ( 20000 0 ) N ;
    - test_scan_en + NET test_scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -130 0 ) ( 130 520 )
      + PLACED ( 30000 0 ) N ;
    - test_scan_in[0] + NET test_scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -130 0 ) ( 130 520 )
      + PLACED ( 10000 0 ) N ;
    - test_scan_out[0] + NET test_scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -130 0 ) ( 130 520 )
      + PLACED ( 90000 0 ) N ;
    - test_scan_in[1] + NET test_scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -130 0 ) ( 130 520 )
      + PLACED ( 120000 0 ) N ;
    - test_scan_out[1] + NET test_scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -130 0 ) ( 130 520 )
      + PLACED ( 160000 0 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2899640 500000 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -360 ) ( 100 360 )
      + PLACED ( 2899640 600000 ) N ;
END PINS
FILLS 2 ;
    - LAYER Metal3
      RECT ( 0 0 ) ( 2000000 90000 )
      RECT ( 0 200000 ) ( 2000000 290000 )
      RECT ( 0 400000 ) ( 2000000 490000 )
      RECT ( 0 600000 ) ( 2000000 690000 )
      RECT ( 0 800000 ) ( 2000000 890000 )
      RECT ( 0 1000000 ) ( 2000000 1090000 )
      RECT ( 0 1200000 ) ( 2000000 1290000 )
      RECT ( 0 1400000 ) ( 2000000 1490000 )
      RECT ( 0 1600000 ) ( 2000000 1690000 )
      RECT ( 2000000 0 ) ( 2800000 54000 )
      RECT ( 2000000 200000 ) ( 2800000 254000 )
      RECT ( 2000000 400000 ) ( 2800000 454000 )
      RECT ( 2000000 600000 ) ( 2800000 654000 )
      RECT ( 2000000 800000 ) ( 2800000 854000 )
      RECT ( 2000000 1000000 ) ( 2800000 1054000 )
      RECT ( 2000000 1200000 ) ( 2800000 1254000 )
      RECT ( 2000000 1400000 ) ( 2800000 1454000 )
      RECT ( 2000000 1600000 ) ( 2800000 1654000 ) ;
    - LAYER Metal4
      RECT ( 0 0 ) ( 110000 800000 )
      RECT ( 200000 0 ) ( 310000 800000 )
      RECT ( 400000 0 ) ( 510000 800000 )
      RECT ( 600000 0 ) ( 710000 800000 )
      RECT ( 800000 0 ) ( 910000 800000 )
      RECT ( 1000000 0 ) ( 1110000 800000 )
      RECT ( 1200000 0 ) ( 1310000 800000 )
      RECT ( 1400000 0 ) ( 1510000 800000 )
      RECT ( 1600000 0 ) ( 1710000 800000 )
      RECT ( 1800000 0 ) ( 1910000 800000 )
      RECT ( 2000000 0 ) ( 2110000 800000 )
      RECT ( 2200000 0 ) ( 2310000 800000 )
      RECT ( 2400000 0 ) ( 2510000 800000 )
      RECT ( 2600000 0 ) ( 2710000 800000 )
      RECT ( 2800000 0 ) ( 2900000 800000 )
      RECT ( 0 800000 ) ( 54000 1600000 )
      RECT ( 200000 800000 ) ( 254000 1600000 )
      RECT ( 400000 800000 ) ( 454000 1600000 )
      RECT ( 600000 800000 ) ( 654000 1600000 )
      RECT ( 800000 800000 ) ( 854000 1600000 )
      RECT ( 1000000 800000 ) ( 1054000 1600000 )
      RECT ( 1200000 800000 ) ( 1254000 1600000 )
      RECT ( 1400000 800000 ) ( 1454000 1600000 )
      RECT ( 1600000 800000 ) ( 1654000 1600000 )
      RECT ( 1800000 800000 ) ( 1854000 1600000 )
      RECT ( 2000000 800000 ) ( 2054000 1600000 )
      RECT ( 2200000 800000 ) ( 2254000 1600000 )
      RECT ( 2400000 800000 ) ( 2454000 1600000 )
      RECT ( 2600000 800000 ) ( 2654000 1600000 )
      RECT ( 2800000 800000 ) ( 2854000 1600000 ) ;
END FILLS
NETS 17 ;
    - core_clk ( PIN core_clk ) ( clock_buf A ) + USE CLOCK ;
    - clock_leaf ( clock_buf X ) ( u_core.data_q CLK ) ( u_reg_port.u_request_sync.stage CLK ) ( spare_0_flop CLK ) ( spare_1_flop CLK ) ( u_core.held_q CLK ) ( u_core.hold_q CLK ) + USE CLOCK ;
    - test_scan_en ( PIN test_scan_en ) ( u_core.data_q SCE ) ( u_reg_port.u_request_sync.stage SCE ) ( u_core.scan_mux S ) + USE SIGNAL ;
    - test_scan_in[0] ( PIN test_scan_in[0] ) ( scan_in_buf_0 A ) + USE SIGNAL ;
    - scan_in_0 ( scan_in_buf_0 X ) ( u_core.data_q SCD ) + USE SIGNAL
      + ROUTED TopMetal1 ( 12000 20000 ) ( 20000 20000 ) ;
    - data_q ( u_core.data_q Q ) ( u_reg_port.u_request_sync.stage SCD ) ( u_reg_port.u_request_sync.stage D ) ( spare_1_flop D ) ( u_core.scan_mux A0 ) ( u_core.hold_mux A0 )
      + USE SIGNAL ;
    - stage_q ( u_reg_port.u_request_sync.stage Q ) ( scan_out_buf_0 A ) ( spare_1_nand2_2 B ) ( u_core.hold_mux S ) + USE SIGNAL ;
    - test_scan_in[1] ( PIN test_scan_in[1] ) ( u_core.scan_mux A1 ) + USE SIGNAL ;
    - held_d ( u_core.scan_mux X ) ( u_core.held_q D ) + USE SIGNAL ;
    - held_q ( u_core.held_q Q ) ( u_core.hold_mux A1 ) + USE SIGNAL ;
    - hold_d ( u_core.hold_mux X ) ( u_core.hold_q D ) + USE SIGNAL ;
    - test_scan_out[1] ( PIN test_scan_out[1] ) ( u_core.hold_q Q ) + USE SIGNAL ;
    - test_scan_out[0] ( PIN test_scan_out[0] ) ( scan_out_buf_0 X ) + USE SIGNAL ;
    - spare_0_low ( spare_0_tie_low L_LO ) ( spare_0_nand2_2 A ) ( spare_0_nand2_2 B ) ( spare_0_flop D ) + USE SIGNAL ;
    - spare_0_high ( spare_0_tie_high L_HI ) ( spare_0_flop RESET_B ) + USE SIGNAL ;
    - spare_1_low ( spare_1_tie_low L_LO ) ( spare_1_nand2_2 A ) ( spare_1_inv_4 A ) + USE SIGNAL ;
    - spare_1_high ( spare_1_tie_high L_HI ) ( spare_1_flop RESET_B ) + USE SIGNAL ;
    - spare_1_inv_y ( spare_1_inv_4 Y ) ( u_core.stray_buf A ) + USE SIGNAL ;
END NETS
END DESIGN
