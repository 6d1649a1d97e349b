# A floorplan that check_floorplan must reject: the die is 1.63:1, the box
# list is turned by 90 degrees, a tap cell stands in the keep-out, fill_valid
# is on the west edge, only two banks exist and no scan chain is stitched.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN anvil_rae ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 260000 160000 ) ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 4774 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 4774 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 155520 FS DO 4774 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_box_sorter.u_box_list.u_macro fakeram_256x64 + FIXED ( 2160 47520 ) W ;
    - u_bank_array.gen_bank[0].u_bank.u_macro fakeram7_256x32 + FIXED ( 6160 115840 ) N ;
    - u_bank_array.gen_bank[1].u_bank.u_macro fakeram7_256x32 + FIXED ( 14520 115840 ) FN ;
    - tap_keepout TAPCELL_ASAP7_75t_L + PLACED ( 250000 155520 ) FS ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_L + PLACED ( 100000 2700 ) N ;
END COMPONENTS
PINS 4 ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 80000 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 120000 12 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 259988 60000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 259988 70000 ) N ;
END PINS
NETS 4 ;
    - fill_valid ( PIN fill_valid ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) ( scan_out_gate_0 Y ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_out_gate_0 B ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_bank_array.gen_bank[0].u_bank.u_macro clk ) ( u_bank_array.gen_bank[1].u_bank.u_macro clk ) + USE SIGNAL ;
END NETS
END DESIGN
