VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hnb_split ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 61776 302400 ) ;
COMPONENTS 5 ;
- f0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 540 ) N ;
- f1 SDFHx1_ASAP7_75t_L + PLACED ( 3000 540 ) N ;
- f2 SDFHx1_ASAP7_75t_L + PLACED ( 5000 540 ) N ;
- f3 DFFHQNx1_ASAP7_75t_L + PLACED ( 7000 540 ) N ;
- g0 ICGx1_ASAP7_75t_L + PLACED ( 9000 540 ) N ;
END COMPONENTS
PINS 5 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET q1 + DIRECTION OUTPUT + USE SIGNAL ;
- test_enable + NET test_enable + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 7 ;
- core_clk ( PIN core_clk ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( g0 CLK ) ;
- scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ;
- test_enable ( PIN test_enable ) ( f2 SE ) ( g0 SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) ;
- q0 ( f0 QN ) ( f1 SI ) ;
- q1 ( f1 QN ) ( PIN scan_out[0] ) ;
- q2 ( f2 QN ) ( f2 D ) ;
END NETS
END DESIGN
