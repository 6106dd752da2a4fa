VERSION 5.8 ;
DESIGN btb_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 80000 ) ;
COMPONENTS 1 ;
    - u_ram fakeram7_64x256 + FIXED ( 10000 10000 ) N ;
END COMPONENTS
END DESIGN
