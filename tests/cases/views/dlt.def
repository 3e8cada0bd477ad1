VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dlt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12500 8640 ) ;
COMPONENTS 0 ;
END COMPONENTS
BLOCKAGES 2 ;
    - PLACEMENT + SOFT RECT ( 5000 3000 ) ( 9000 4000 ) ;
    - PLACEMENT RECT ( 6000 4000 ) ( 8000 6000 ) ;
END BLOCKAGES
END DESIGN
