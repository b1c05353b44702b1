VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO hnb_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 165.888 BY 146.880 ;
  OBS
    LAYER M6 ;
      RECT 0.000 0.064 165.888 0.096 ;
      RECT 0.000 0.000 165.888 0.032 ;
  END
END hnb_slice

END LIBRARY
