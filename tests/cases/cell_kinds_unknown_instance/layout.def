VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kinds_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 5 ;
    - _101_ INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_tags.q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - hold12 BUFx2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - split7 BUFx2_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 6480 1080 ) N ;
END COMPONENTS
END DESIGN
