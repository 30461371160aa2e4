VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vardar_azc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 244000 0 ) ( 244000 194000 ) ( 0 194000 ) ;

NONDEFAULTRULES 1 ;
- clock_trunk
  + LAYER Metal4 WIDTH 400 SPACING 420
  + LAYER Metal5 WIDTH 400 SPACING 420 ;
END NONDEFAULTRULES

COMPONENTS 13 ;
- u_engine0 azc_engine + FIXED ( 12000 102000 ) N ;
- u_engine1 azc_engine + FIXED ( 132000 102000 ) FN ;
- u_engine2 azc_engine + FIXED ( 12000 12000 ) N ;
- u_engine3 azc_engine + FIXED ( 132000 12000 ) FN ;
- pixel_driver0 sg13g2_buf_1 + PLACED ( 118080 94500 ) N ;
- pixel_driver1 sg13g2_buf_1 + PLACED ( 118080 98280 ) N ;
- line_capture0 sg13g2_buf_1 + PLACED ( 118080 147420 ) N ;
- line_capture1 sg13g2_buf_1 + PLACED ( 118080 158760 ) N ;
- clock_buffer0 sg13g2_buf_1 + PLACED ( 124800 94500 ) N ;
- clock_buffer1 sg13g2_buf_1 + PLACED ( 124800 98280 ) N ;
- clock_buffer2 sg13g2_buf_1 + PLACED ( 124800 147420 ) N ;
- clock_buffer3 sg13g2_buf_1 + PLACED ( 124800 158760 ) N ;
- clock_buffer4 sg13g2_buf_1 + PLACED ( 128640 158760 ) N ;
END COMPONENTS

PINS 4 ;
- pixel_data[0] + NET pixel_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 96365 ) N ;
- pixel_data[1] + NET pixel_data[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 100145 ) N ;
- line_data[0] + NET line_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 243640 149285 ) N ;
- line_data[1] + NET line_data[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 243640 160625 ) N ;
END PINS

NETS 8 ;
- pixel_data\[0\] ( PIN pixel_data[0] ) ( pixel_driver0 X ) + USE SIGNAL
  + ROUTED Metal3 ( 119520 96360 ) ( 360 * ) ;
- pixel_data\[1\] ( PIN pixel_data[1] ) ( pixel_driver1 X ) + USE SIGNAL
  + ROUTED Metal4 ( 119520 100140 ) ( * 188000 )
  NEW Metal5 ( 119520 188000 ) ( 6000 * )
  NEW Metal4 ( 6000 188000 ) ( * 100140 )
  NEW Metal3 ( 6000 100140 ) ( 360 * ) ;
- line_data\[0\] ( PIN line_data[0] ) ( line_capture0 A ) + USE SIGNAL
  + ROUTED Metal3 ( 243640 149280 ) ( 238080 * )
  NEW Metal4 ( 238080 149280 ) ( * 97020 )
  NEW Metal5 ( 238080 97020 ) ( 118560 * )
  NEW Metal4 ( 118560 97020 ) ( * 149520 ) ;
- line_data\[1\] ( PIN line_data[1] ) ( line_capture1 A ) + USE SIGNAL
  + ROUTED Metal3 ( 243640 160620 ) ( 236160 * )
  NEW Metal4 ( 236160 160620 ) ( * 188000 )
  NEW Metal5 ( 236160 188000 ) ( 118560 * )
  NEW Metal4 ( 118560 188000 ) ( * 160860 ) ;
- clock_trunk_a ( clock_buffer0 X ) ( clock_buffer1 A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
  + ROUTED Metal4 ( 126240 96360 200 ) ( * 99000 200 )
  NEW Metal5 ( 126240 99000 200 ) ( 125280 * 200 )
  NEW Metal3 ( 125280 99000 ) ( * 100380 )
  NEW Metal1 TAPER ( 126240 96360 ) Via1_XY
  NEW Metal2 TAPER ( 126240 96360 ) Via2_YX
  NEW Metal3 TAPER ( 126240 96360 ) Via3_XY
  NEW Metal4 ( 125280 99000 ) Via4_YX
  NEW Metal3 TAPER ( 126240 96360 ) RECT ( -570 -100 0 100 ) ;
- clock_trunk_b ( clock_buffer1 X ) ( clock_buffer2 A ) + USE CLOCK
  + ROUTED Metal4 ( 126240 100140 ) ( * 149520 )
  NEW Metal5 ( 126240 149520 ) ( 125280 * ) ;
- clock_trunk_c ( clock_buffer2 X ) ( clock_buffer3 A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
  + ROUTED Metal4 ( 126720 149280 200 ) ( * 103020 200 )
  NEW Metal5 TAPER ( 126720 103020 ) ( 127680 * )
  NEW Metal4 ( 127680 103020 200 ) ( * 160860 200 )
  NEW Metal5 ( 127680 160860 200 ) ( 125280 * 200 ) ;
- clock_leaf ( clock_buffer3 X ) ( clock_buffer4 A ) + USE CLOCK
  + ROUTED Metal4 ( 126240 160620 ) ( * 101000 )
  NEW Metal5 ( 126240 101000 ) ( 129120 * )
  NEW Metal4 ( 129120 101000 ) ( * 160860 ) ;
END NETS

END DESIGN
