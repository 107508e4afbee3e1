VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fsc_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3663 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 98650 FS DO 3663 BY 1 STEP 54 0 ;

COMPONENTS 12 ;
- u_bank0/u_macro fakeregfile_128x64 + PLACED ( 20000 10000 ) N ;
- u_bank1/u_macro fakeregfile_128x64 + PLACED ( 40000 10000 ) N ;
- u_bank2/u_macro fakeregfile_128x64 + PLACED ( 60000 10000 ) N ;
- u_bank3/u_macro fakeregfile_128x64 + PLACED ( 80000 10000 ) N ;
- u_program_ram/u_macro fakeram_256x128 + PLACED ( 5000 60000 ) W ;
- u_uniform_ram/u_macro fakeregfile_64x64 + PLACED ( 170000 50000 ) N ;
- u_port/disp_valid_q_reg SDFHx1_ASAP7_75t_R + PLACED ( 120000 20000 ) N ;
- u_port/disp_ready_q_reg SDFHx1_ASAP7_75t_R + PLACED ( 121620 20000 ) N ;
- u_status/sticky_q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 125000 20000 ) N ;
- u_collector/mux_buf BUFx2_ASAP7_75t_R + PLACED ( 29000 20000 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 1350 1080 ) N ;
END COMPONENTS

PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 50000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 40000 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 41000 ) N ;
- scan_out[0] + NET chain0_1 + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 42000 ) N ;
- scan_out[1] + NET scan_in[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 43000 ) N ;
- sts_issue + NET sts_issue + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 99988 ) N ;
END PINS

SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M6 2000 + SHAPE STRIPE ( 100000 1080 ) ( 100000 98650 ) ;
END SPECIALNETS

NETS 5 ;
- clk ( PIN clk ) ( u_port/disp_valid_q_reg CLK ) ( u_port/disp_ready_q_reg CLK ) ( u_status/sticky_q_reg CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_port/disp_valid_q_reg SI ) ;
- chain0_0 ( u_port/disp_valid_q_reg QN ) ( u_port/disp_ready_q_reg SI ) ;
- chain0_1 ( u_port/disp_ready_q_reg QN ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( PIN scan_out[1] ) ;
END NETS

END DESIGN
