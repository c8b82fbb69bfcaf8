VERSION 5.8 ;
DESIGN ipp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 217000 ) ;
END DESIGN
