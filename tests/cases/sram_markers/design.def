VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tisdale_trk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2481600 1772820 ) ;
COMPONENTS 3 ;
    - u_state_e6.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 848640 1078795 ) FS ;
    - u_state_l5.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 848640 960015 ) N ;
    - u_regs.buffer_1 sg13g2_buf_1
      + PLACED ( 1000320 900360 ) N ;
END COMPONENTS
END DESIGN
