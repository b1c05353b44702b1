VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO hnb_split
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 61.776 BY 302.400 ;
  OBS
    LAYER M1 ;
      RECT 0 0 61.776 302.400 ;
  END
END hnb_split

MACRO hnb_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 165.888 BY 146.880 ;
  OBS
    LAYER M1 ;
      RECT 0 0 165.888 146.880 ;
  END
END hnb_slice

END LIBRARY
