VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 60000 ) ;
COMPONENTS 2 ;
    - u_macro fakeram_256x128 + PLACED ( 5000 5000 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 30000 5000 ) N ;
END COMPONENTS
END DESIGN
