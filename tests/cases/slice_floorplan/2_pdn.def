VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hnb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 165888 146880 ) ;
COMPONENTS 4 ;
- g_lane\[0\].u_lane.u_cache.u_mem fakeregfile_128x64 + FIXED ( 21600 112608 ) FN ;
- g_lane\[0\].u_lane.u_tail.g_256x32.u_mem fakeram7_256x32 + FIXED ( 21600 70512 ) N ;
- g_lane\[4\].u_lane.u_cache.u_mem fakeregfile_128x64 + FIXED ( 25000 42672 ) N ;
- g_lane\[4\].u_lane.u_tail.g_256x32.u_mem fakeram7_256x32 + FIXED ( 25000 576 ) N ;
END COMPONENTS
PINS 2 ;
- desc_data[0] + NET desc_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 165846 73440 ) N ;
- flush_valid + NET flush_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 165846 140000 ) N ;
END PINS
NETS 2 ;
- desc_data[0] ( PIN desc_data[0] ) ;
- flush_valid ( PIN flush_valid ) ;
END NETS
END DESIGN
