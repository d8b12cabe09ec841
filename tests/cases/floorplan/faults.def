VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN harbor_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 314880 219240 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 614 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 614 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 614 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 FS DO 614 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 N DO 614 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 FS DO 614 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 N DO 614 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 FS DO 614 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 N DO 614 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 FS DO 614 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 49140 N DO 614 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 52920 FS DO 614 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 56700 N DO 614 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 60480 FS DO 614 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 64260 N DO 614 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 68040 FS DO 614 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 71820 N DO 614 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 75600 FS DO 614 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 79380 N DO 614 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 83160 FS DO 614 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 10080 86940 N DO 614 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 10080 90720 FS DO 614 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 10080 94500 N DO 614 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 10080 98280 FS DO 614 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 10080 102060 N DO 614 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 10080 105840 FS DO 614 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 10080 109620 N DO 614 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 10080 113400 FS DO 614 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 10080 117180 N DO 614 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 10080 120960 FS DO 614 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 10080 124740 N DO 614 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 10080 128520 FS DO 614 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 10080 132300 N DO 614 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 10080 136080 FS DO 614 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 10080 139860 N DO 614 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 10080 143640 FS DO 614 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 10080 147420 N DO 614 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 10080 151200 FS DO 614 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 10080 154980 N DO 614 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 10080 158760 FS DO 614 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 10080 162540 N DO 614 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 10080 166320 FS DO 614 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 10080 170100 N DO 614 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 10080 173880 FS DO 614 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 10080 177660 N DO 614 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 10080 181440 FS DO 614 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 10080 185220 N DO 614 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 10080 189000 FS DO 614 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 10080 192780 N DO 614 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 10080 196560 FS DO 614 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 10080 200340 N DO 614 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 10080 204120 FS DO 614 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_buffer.bank_0 RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 20080 20000 ) E ;
    - u_ingress.word_reg sg13g2_dfrbpq_1 + PLACED ( 140160 200340 ) N ;
    - u_ingress.valid_reg sg13g2_sdfrbpq_1 + PLACED ( 200160 49140 ) N ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2500 -98280 ) ( 2500 98280 )
        + FIXED ( 250080 109620 ) N ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 314520 109620 ) N ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -360 -100 ) ( 360 100 )
        + FIXED ( 314520 120540 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 15120 ) ( 304800 15120 )
      NEW TopMetal1 5000 + SHAPE STRIPE ( 250080 11340 ) ( 250080 207900 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 10080 109620 ) ( 304800 109620 ) ;
END SPECIALNETS
END DESIGN
