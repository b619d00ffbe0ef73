# Bank floorplan that breaks the floorplan targets: SRAMs all R0 and one lifted off
# the south edge, a buffer inside an SRAM halo, the request valid on the south edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN indri_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 132000 130000 ) ;
COMPONENTS 5 ;
  - u_sram0.u_ram fakeram_256x128 + FIXED ( 540 576 ) N ;
  - u_sram1.u_ram fakeram_256x128 + FIXED ( 47250 576 ) N ;
  - u_sram2.u_ram fakeram_256x128 + FIXED ( 67986 20000 ) N ;
  - u_sram3.u_ram fakeram_256x128 + FIXED ( 114696 576 ) N ;
  - u_buffer BUFx2_ASAP7_75t_L + PLACED ( 17820 10260 ) N ;
END COMPONENTS
PINS 2 ;
  - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 90000 0 ) N ;
  - msg_valid + NET msg_valid + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 100000 130000 ) S ;
END PINS
NETS 2 ;
  - req_valid ( PIN req_valid ) ( u_buffer A ) ;
  - msg_valid ( PIN msg_valid ) ( u_buffer Y ) ;
END NETS
END DESIGN
