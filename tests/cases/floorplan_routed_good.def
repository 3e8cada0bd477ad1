# Written by tests/cases/make_floorplan_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dlt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 263412 203580 ) ;
COMPONENTS 5 ;
    - u_bank_0.u_ram fakeram_256x64 + FIXED ( 2160 68580 ) FN ;
    - u_bank_2.u_ram fakeram_256x64 + FIXED ( 36880 68580 ) N ;
    - u_rsp_ram_0.u_ram fakeregfile_64x64 + FIXED ( 100000 156900 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 60048 20070 ) N ;
    - u_tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 20070 ) N ;
END COMPONENTS
PINS 7 ;
    - dfi_a_wrdata[0] + NET dfi_a_wrdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -24 ) ( 24 24 )
        + PLACED ( 60000 0 ) N ;
    - dfi_b_wrdata[0] + NET dfi_b_wrdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -24 ) ( 24 24 )
        + PLACED ( 200000 0 ) N ;
    - cmp_rsp_valid + NET cmp_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -24 ) ( 24 24 )
        + PLACED ( 120000 203580 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 67500 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 180000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 263412 180000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 263412 182000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 152433 34042 ) ( 182433 64042 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 146433 2160 ) ( * 201420 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 143733 2160 ) ( * 201420 ) ;
END SPECIALNETS
NETS 1 ;
    - flop_0_q ( u_flop_0 QN ) ( u_flop_0 SI )
      + ROUTED M2 ( 192433 49042 ) ( 197433 * ) RECT ( 5 -9 23 9 )
      NEW M2 ( 197433 49042 ) VIA23
      NEW M3 ( 197433 49042 ) ( * 53042 ) VIRTUAL ( 200433 53042 )
      NEW M3 ( 200433 53042 ) ( * 57042 ) ;
END NETS
END DESIGN
