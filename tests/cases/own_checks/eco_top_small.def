VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wfe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 478872 319140 ) ;
COMPONENTS 12 ;
    - spare_g00_ao22_0 AO22x1_ASAP7_75t_L + FIXED ( 18036 15390 ) FS ;
    - spare_g00_tiehi_0 TIEHIx1_ASAP7_75t_L + FIXED ( 19926 15390 ) FS ;
    - spare_g00_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 19926 15660 ) N ;
    - u_lane0 wfe_lane + FIXED ( 0 31320 ) N ;
    - u_lane0_9660 TIELOx1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 104976 30510 ) FS ;
    - u_lane1 wfe_lane + FIXED ( 0 181170 ) N ;
    - u_lane2 wfe_lane + FIXED ( 122688 31320 ) N ;
    - u_lane3 wfe_lane + FIXED ( 122688 181170 ) N ;
    - u_lane4 wfe_lane + FIXED ( 245376 31320 ) N ;
    - u_lane5 wfe_lane + FIXED ( 245376 181170 ) N ;
    - u_lane6 wfe_lane + FIXED ( 368064 31320 ) N ;
    - u_lane7 wfe_lane + FIXED ( 368064 181170 ) N ;
END COMPONENTS
END DESIGN
