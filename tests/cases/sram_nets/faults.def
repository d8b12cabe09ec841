VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN harbor_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1400000 400000 ) ;
COMPONENTS 7 ;
    - u_buffer.g_bank\[0\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 20160 200340 ) N ;
    - u_solver.g_bank\[0\].u_bank.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 640320 200340 ) N ;
    - rebuffer0 sg13g2_buf_8 + SOURCE TIMING + PLACED ( 330240 190260 ) N ;
    - u_buffer.g_bank\[0\].u_sram.read_q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 340320 190260 ) N ;
    - u_buffer.g_bank\[0\].u_sram.read_q\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 39840 190260 ) N ;
    - u_solver.g_bank\[0\].u_bank.read_q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 656640 190260 ) N ;
    - u_solver.g_bank\[0\].u_bank.read_q\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 674880 190260 ) N ;
END COMPONENTS
NETS 6 ;
    - u_buffer.g_bank\[0\].u_sram._000_ ( u_buffer.g_bank\[0\].u_sram.u_macro A_DOUT[0] ) ( rebuffer0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 30910 200470 ) ( * 191940 )
      NEW Metal3 ( 30910 191940 ) ( 331280 * )
      NEW Metal2 ( 30910 191940 ) Via2_YX ;
    - net0 ( rebuffer0 X ) ( u_buffer.g_bank\[0\].u_sram.read_q\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED Metal1 ( 335845 191940 ) ( 342650 * ) ;
    - u_buffer.g_bank\[0\].u_sram._001_ ( u_buffer.g_bank\[0\].u_sram.u_macro A_DOUT[1] ) ( u_buffer.g_bank\[0\].u_sram.read_q\[1\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 42150 200470 ) ( * 191920 )
      NEW Metal2 ( 42150 191920 ) ( 42170 * ) ;
    - u_solver.g_bank\[0\].u_bank._000_ ( u_solver.g_bank\[0\].u_bank.u_macro A_DOUT[0] ) ( u_solver.g_bank\[0\].u_bank.read_q\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 659470 200470 ) ( * 191920 )
      NEW Metal2 ( 658970 191920 ) ( 659470 * ) ;
    - u_solver.g_bank\[0\].u_bank._001_ ( u_solver.g_bank\[0\].u_bank.u_macro A_DOUT[1] ) ( u_solver.g_bank\[0\].u_bank.read_q\[1\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 677150 200470 ) ( * 191920 )
      NEW Metal2 ( 677150 191920 ) ( 677210 * ) ;
    - u_solver.g_bank\[0\].u_bank._033_ ( u_solver.g_bank\[0\].u_bank.u_macro B_DOUT[0] ) + USE SIGNAL ;
END NETS
END DESIGN
