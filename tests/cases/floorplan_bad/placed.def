VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN recanati_tr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160164 110160 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 2886 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 107730 N DO 2886 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_store.u_sram_p0.u_macro fakeram_256x64 + FIXED ( 72900 66000 ) FN ;
    - u_store.u_sram_t0.u_macro fakeram_256x64 + FIXED ( 97632 66000 ) N ;
    - u_store.u_sram_t1.u_macro fakeram_256x64 + FIXED ( 116532 66000 ) FN ;
    - u_store.u_sram_t2.u_macro fakeram_256x64 + FIXED ( 141284 66000 ) S ;
    - u_store.u_sram_p1.u_macro fakeram_256x64 + FIXED ( 2160 66000 ) FN ;
    - u_store.u_sram_t3.u_macro fakeram_256x64 + FIXED ( 97632 2160 ) N ;
    - u_store.u_sram_t4.u_macro fakeram_256x64 + FIXED ( 110000 2160 ) FN ;
    - u_store.u_sram_t5.u_macro fakeram_256x64 + FIXED ( 141284 3000 ) N ;
    - sd_lock_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 120000 50000 ) N ;
    - near_sram INVx1_ASAP7_75t_L + PLACED ( 97000 20000 ) N ;
    - spare_c01_inv0 INVx2_ASAP7_75t_L + FIXED ( 98000 30000 ) N ;
    - spare_o01_nand0 NAND2xp5_ASAP7_75t_R + FIXED ( 20000 50000 ) N ;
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
