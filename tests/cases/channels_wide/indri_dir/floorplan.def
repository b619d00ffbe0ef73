# Top floorplan with the east banks 3 um too far east, which leaves a 15 um channel
# between the engine and banks 1 and 3
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN indri_dir ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 321600 320160 ) ;
COMPONENTS 5 ;
  - u_bank0 indri_bank + FIXED ( 0 166080 ) N ;
  - u_bank1 indri_bank + FIXED ( 189600 166080 ) FN ;
  - u_bank2 indri_bank + FIXED ( 0 12000 ) N ;
  - u_bank3 indri_bank + FIXED ( 189600 12000 ) FN ;
  - u_engine indri_engine + FIXED ( 144000 12000 ) N ;
END COMPONENTS
END DESIGN
