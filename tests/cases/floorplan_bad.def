VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vardar_azc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 366000 0 ) ( 366000 140000 ) ( 244000 140000 ) ( 244000 234000 ) ( 0 234000 ) ;

COMPONENTS 6 ;
- u_engine0 azc_engine + FIXED ( 12000 142000 ) N ;
- u_engine1 azc_engine + FIXED ( 132000 142000 ) N ;
- u_engine2 azc_engine + FIXED ( 12000 12000 ) N ;
- u_engine3 azc_engine + FIXED ( 132000 12000 ) FN ;
- cell_in_channel sg13g2_buf_1 + PLACED ( 50000 110000 ) N ;
- cell_in_notch sg13g2_buf_1 + PLACED ( 300000 200000 ) N ;
END COMPONENTS

PINS 7 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 260000 139640 ) N ;
- line_valid + NET line_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 262000 139640 ) N ;
- pixel_data[0] + NET pixel_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 50000 360 ) N ;
- haddr[0] + NET haddr[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 280000 360 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 282000 360 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 284000 360 ) N ;
- hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 122000 360 ) N ;
END PINS

SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 122000 12000 ) ( 122000 222000 ) ;
END SPECIALNETS

NETS 7 ;
- clk ( PIN clk ) ;
- line_valid ( PIN line_valid ) ;
- pixel_data[0] ( PIN pixel_data[0] ) ;
- haddr[0] ( PIN haddr[0] ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
- hclk ( PIN hclk ) ;
END NETS

END DESIGN
