VERSION 5.8 ;
DESIGN ipp_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
- hold3 BUFx2_ASAP7_75t_R + PLACED ( 5400 2160 ) FS ;
- scan_in_pad_1 BUFx2_ASAP7_75t_L + PLACED ( 7560 2160 ) N ;
END COMPONENTS
END DESIGN
