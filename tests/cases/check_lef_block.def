# ---------------------------------------------------------------------------
# check_lef_block.def  Frozen outline with the keep-out and five pins
# ---------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mopti_pse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 139968 209952 ) ;
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -8000 ) ( 1000 8000 )
        + FIXED ( 20280 25000 ) N
      + PORT
        + LAYER M9 ( -1000 -8000 ) ( 1000 8000 )
        + FIXED ( 30280 25000 ) N ;
    - axi_araddr[0] + NET axi_araddr[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 139933 63120 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 78992 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 59532 42 ) N ;
    - sd_valid + NET sd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4716 209910 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 48480 97488 ) ( 63480 112488 ) ;
END BLOCKAGES
END DESIGN
