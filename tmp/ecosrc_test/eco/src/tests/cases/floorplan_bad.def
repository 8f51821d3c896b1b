VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN goethite_eye ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64800 43200 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 38610 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- bank_west fakeregfile_128x64 + FIXED ( 2160 2970 ) N ;
- bank_east fakeregfile_128x64 + FIXED ( 30000 3000 ) N ;
- record_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 50004 2160 ) N ;
- scan_first SDFHx1_ASAP7_75t_R + PLACED ( 50004 2430 ) FS ;
- scan_cfg SDFHx1_ASAP7_75t_R + PLACED ( 52002 2430 ) FS ;
- u_stream_fifo.u_sync.first_stage SDFHx1_ASAP7_75t_R + PLACED ( 54000 2430 ) FS ;
- scan_single SDFHx1_ASAP7_75t_R + PLACED ( 50004 2700 ) N ;
- scan_loose SDFHx1_ASAP7_75t_R + PLACED ( 52002 2700 ) N ;
END COMPONENTS
PINS 9 ;
- rec_sample[0] + NET rec_sample[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -200 -24 ) ( 200 24 ) + PLACED ( 200 20000 ) N ;
- rec_sample[1] + NET rec_sample[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -24 0 ) ( 24 400 ) + PLACED ( 10000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -24 0 ) ( 24 400 ) + PLACED ( 30000 0 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -24 0 ) ( 24 400 ) + PLACED ( 32400 0 ) N ;
- cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -200 -24 ) ( 200 24 ) + PLACED ( 200 10000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -200 -24 ) ( 200 24 ) + PLACED ( 64600 20000 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -200 -24 ) ( 200 24 ) + PLACED ( 64600 20200 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -200 -24 ) ( 200 24 ) + PLACED ( 64600 20400 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -200 -24 ) ( 200 24 ) + PLACED ( 64600 20600 ) N ;
END PINS
NETS 11 ;
- rec_sample[0] ( PIN rec_sample[0] ) ( record_flop D ) ;
- rec_sample[1] ( PIN rec_sample[1] ) ;
- scan_en ( PIN scan_en ) ( scan_first SE ) ( scan_cfg SE ) ( u_stream_fifo.u_sync.first_stage SE ) ( scan_single SE ) ( scan_loose SE ) ;
- core_clk ( PIN core_clk ) ( scan_first CLK ) ( u_stream_fifo.u_sync.first_stage CLK ) ( scan_single CLK ) ( scan_loose CLK ) ;
- cfg_clk ( PIN cfg_clk ) ( scan_cfg CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( scan_first SI ) ;
- scan_0_1 ( scan_first QN ) ( scan_cfg SI ) ;
- scan_0_2 ( scan_cfg QN ) ( u_stream_fifo.u_sync.first_stage SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_stream_fifo.u_sync.first_stage QN ) ;
- scan_in[1] ( PIN scan_in[1] ) ( scan_single SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( scan_single QN ) ;
END NETS
END DESIGN
