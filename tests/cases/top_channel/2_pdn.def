VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hanover_bin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 439236 313740 ) ;
COMPONENTS 5 ;
- u_split hnb_split + FIXED ( 20000 8640 ) N ;
- u_slice0 hnb_slice + FIXED ( 90000 8640 ) N ;
- u_slice1 hnb_slice + FIXED ( 250560 8640 ) N ;
- u_slice2 hnb_slice + FIXED ( 90000 164160 ) N ;
- u_slice3 hnb_slice + FIXED ( 250560 166000 ) FS ;
END COMPONENTS
END DESIGN
