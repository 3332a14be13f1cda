VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN recanati_tr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160164 110160 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 2886 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 107730 N DO 2886 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_store.u_sram_ya.u_macro fakeram_256x128 + FIXED ( 72900 20000 ) FN ;
    - u_store.u_sram_yb.u_macro fakeram_256x128 + FIXED ( 97632 17520 ) N ;
    - u_store.u_sram_xa.u_macro fakeram_256x128 + FIXED ( 116532 17520 ) FN ;
    - u_store.u_sram_xb.u_macro fakeram_256x128 + FIXED ( 141284 2160 ) S ;
    - sd_lock_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 120000 10000 ) N ;
    - near_sram INVx1_ASAP7_75t_L + PLACED ( 97000 20000 ) N ;
    - spare_c01_inv0 INVx2_ASAP7_75t_L + FIXED ( 98000 30000 ) N ;
    - spare_o01_nand0 NAND2xp5_ASAP7_75t_R + FIXED ( 20000 50000 ) N ;
    - spare_c01_tielo TIELOx1_ASAP7_75t_L + FIXED ( 20000 60000 ) N ;
END COMPONENTS
PINS 3 ;
    - adc_a_data[0] + NET adc_a_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 160068 90000 ) N ;
    - sd_lock + NET sd_lock + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 80000 96 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 55068 ) N ;
END PINS
NETS 3 ;
    - adc_a_data[0] ( PIN adc_a_data[0] ) + USE SIGNAL ;
    - sd_lock ( PIN sd_lock ) ( sd_lock_reg QN ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( sd_lock_reg CLK ) + USE SIGNAL ;
END NETS
END DESIGN
