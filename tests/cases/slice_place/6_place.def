VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hnb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 165888 146880 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 3052 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 3052 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- g_lane\[0\].u_lane.u_cache.u_mem fakeregfile_128x64 + FIXED ( 21600 112608 ) N ;
- inv0 INVx1_ASAP7_75t_SL + PLACED ( 60000 540 ) FS ;
- inv1 INVx1_ASAP7_75t_SL + PLACED ( 61000 540 ) FS ;
- inv2 INVx1_ASAP7_75t_L + PLACED ( 62000 540 ) FS ;
END COMPONENTS
END DESIGN
