VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aqm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 114970 62370 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2089 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_buffer.g_ram\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 11070 29240 ) FN ;
    - u_buffer.g_ram\[1\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 23970 29240 ) N ;
    - u_buffer.g_ram\[2\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 36870 29240 ) FN ;
    - u_buffer.g_ram\[3\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 49770 29240 ) E ;
    - u_buffer.g_ram\[4\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 62670 29240 ) FN ;
    - u_buffer.g_ram\[5\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 72000 29240 ) N ;
    - u_buffer.g_ram\[6\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 88470 29240 ) FN ;
    - u_buffer.g_ram\[7\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 101370 29240 ) N ;
    - u_input.valid_q SDFHx1_ASAP7_75t_L + PLACED ( 20000 10000 ) N ;
    - u_sync.first_stage SDFHx1_ASAP7_75t_L + PLACED ( 30000 10000 ) N ;
    - u_cutter.carry_q DFFHQNx1_ASAP7_75t_L + PLACED ( 40000 10000 ) N ;
    - u_crc.xor_0 XOR2xp5_ASAP7_75t_L + PLACED ( 11500 28700 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 10000 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 114900 24000 ) N ;
    - apb_clk + NET apb_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 114900 25000 ) N ;
    - pkt_tdata[0] + NET pkt_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 114900 30000 ) N ;
    - cw_data[0] + NET cw_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 40 ) N ;
    - req_valid + NET req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 114900 20000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 114900 21000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 114900 22000 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 114900 23000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -144 -30000 ) ( 144 30000 )
        + FIXED ( 2000 31000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 2000 ) ( 113890 2000 ) ;
END SPECIALNETS
NETS 7 ;
    - clk ( PIN clk ) ( u_input.valid_q CLK ) ( u_cutter.carry_q CLK ) + USE CLOCK ;
    - apb_clk ( PIN apb_clk ) ( u_sync.first_stage CLK ) + USE CLOCK ;
    - scan_in ( PIN scan_in ) ( u_input.valid_q SI ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_input.valid_q SE ) ( u_sync.first_stage SE ) + USE SIGNAL ;
    - n1 ( u_input.valid_q QN ) ( u_crc.xor_0 A ) + USE SIGNAL ;
    - n2 ( u_cutter.carry_q QN ) ( u_sync.first_stage SI ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( u_sync.first_stage QN ) + USE SIGNAL ;
END NETS
END DESIGN
