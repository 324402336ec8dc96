VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sre_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130000 65000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2380 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 10260 N DO 2380 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_lane0.u_fifo_ram.u_ram fakeregfile_64x64 + FIXED ( 20000 6000 ) FN ;
    - u_lane1.u_fifo_ram.u_ram fakeregfile_64x64 + FIXED ( 36000 6000 ) FN ;
    - u_lane2.u_fifo_ram.u_ram fakeregfile_64x64 + FIXED ( 80000 6000 ) N ;
    - u_lane3.u_fifo_ram.u_ram fakeregfile_64x64 + FIXED ( 94000 6000 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 10260 ) N ;
    - u_lane0.capture_valid SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_lane1.keep_out_fault INVx1_ASAP7_75t_R + PLACED ( 35000 10000 ) N ;
    - spare_0_TIELOx1 TIELOx1_ASAP7_75t_R + PLACED ( 60000 1080 ) N ;
    - spare_0_SDFHx1 SDFHx1_ASAP7_75t_R + PLACED ( 61026 1080 ) N ;
    - spare_1_SDFHx1 SDFHx1_ASAP7_75t_R + PLACED ( 70010 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - lane0_valid + NET lane0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 17000 0 ) N ;
    - lane0_clk + NET lane0_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + FIXED ( 17200 65000 ) S ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + FIXED ( 65000 65000 ) S ;
    - wr_valid + NET wr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + FIXED ( 65048 65000 ) S ;
END PINS
NETS 5 ;
    - lane0_valid ( PIN lane0_valid ) ( u_lane0.capture_valid D ) + USE SIGNAL ;
    - lane0_clk ( PIN lane0_clk ) ( u_lane0.capture_valid CLK ) + USE CLOCK ;
    - core_clk ( PIN core_clk ) ( spare_0_SDFHx1 CLK ) ( spare_1_SDFHx1 CLK ) + USE CLOCK ;
    - spare_0_tie_low ( spare_0_TIELOx1 L ) ( spare_0_SDFHx1 D ) + USE SIGNAL ;
    - scan_en ( spare_1_SDFHx1 SE ) + USE SIGNAL ;
END NETS
END DESIGN
