VERSION 5.8 ;
DESIGN teruelo_btb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 324000 ) ( 324000 324000 ) ( 324000 194400 ) ( 486000 194400 ) ( 486000 0 ) ;
END DESIGN
