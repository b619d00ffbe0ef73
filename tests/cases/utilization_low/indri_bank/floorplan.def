# Bank floorplan at about 7.6%: one SRAM and one buffer in the bank's outline
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN indri_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 132000 142080 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 2424 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 141210 FS DO 2424 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
  - u_sram0.u_ram fakeram_256x128 + FIXED ( 540 540 ) N ;
  - u_buffer BUFx2_ASAP7_75t_L + PLACED ( 60000 100000 ) N ;
END COMPONENTS
END DESIGN
