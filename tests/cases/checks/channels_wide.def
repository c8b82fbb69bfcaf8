# Eight blocks in two rows with a 10 um spine; the north row's middle channel is 12 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channels_wide ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 460000 220000 ) ;

COMPONENTS 8 ;
    - u_slice0 ipp_slice + FIXED ( 10000 110000 ) N ;
    - u_slice1 ipp_slice + FIXED ( 120000 110000 ) N ;
    - u_slice2 ipp_slice + FIXED ( 232000 110000 ) N ;
    - u_slice3 ipp_slice + FIXED ( 342000 110000 ) N ;
    - u_slice4 ipp_slice + FIXED ( 10000 10000 ) FS ;
    - u_slice5 ipp_slice + FIXED ( 120000 10000 ) FS ;
    - u_slice6 ipp_slice + FIXED ( 230000 10000 ) FS ;
    - u_slice7 ipp_slice + FIXED ( 340000 10000 ) FS ;
END COMPONENTS

END DESIGN
