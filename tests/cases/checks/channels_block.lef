# Outline of a 100 x 90 um block for the channel check's cases
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ipp_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 90 ;
END ipp_slice

END LIBRARY
