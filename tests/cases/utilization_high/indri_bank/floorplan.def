# Bank floorplan at about 93%: one SRAM in a core barely wider than it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN indri_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19080 85350 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 84540 FS DO 333 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
  - u_sram0.u_ram fakeram_256x128 + FIXED ( 540 540 ) N ;
END COMPONENTS
END DESIGN
