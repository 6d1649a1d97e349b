# A placement that check_vt must reject: two of its four standard cells are
# SLVT (50%). The SLVT filler, decap and tap cells must not be counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN anvil_rae ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 290 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - slvt_inverter INVx2_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - slvt_nand NAND2x1_ASAP7_75t_SL + PLACED ( 3240 2160 ) N ;
    - lvt_buffer BUFx2_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - lvt_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
    - slvt_filler FILLER_ASAP7_75t_SL + PLACED ( 10800 2160 ) N ;
    - slvt_decap DECAPx1_ASAP7_75t_SL + PLACED ( 11880 2160 ) N ;
    - slvt_tap TAPCELL_ASAP7_75t_SL + PLACED ( 12960 2160 ) N ;
END COMPONENTS
END DESIGN
