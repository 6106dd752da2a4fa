VERSION 5.8 ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 2 ;
    - u_bank0 btb_bank + FIXED ( 0 0 ) N ;
    - u_bank1 btb_bank + FIXED ( 100000 0 ) FN ;
END COMPONENTS
END DESIGN
