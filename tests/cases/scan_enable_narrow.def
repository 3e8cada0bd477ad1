VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dlt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 263412 203580 ) ;
COMPONENTS 40 ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 20000 20070 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 21404 20070 ) N ;
    - u_flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 22808 20070 ) N ;
    - u_flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 24212 20070 ) N ;
    - u_flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 25616 20070 ) N ;
    - u_flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 27020 20070 ) N ;
    - u_flop_6 SDFHx1_ASAP7_75t_L + PLACED ( 28424 20070 ) N ;
    - u_flop_7 SDFHx1_ASAP7_75t_L + PLACED ( 29828 20070 ) N ;
    - u_flop_8 SDFHx1_ASAP7_75t_L + PLACED ( 31232 20070 ) N ;
    - u_flop_9 SDFHx1_ASAP7_75t_L + PLACED ( 32636 20070 ) N ;
    - u_flop_10 SDFHx1_ASAP7_75t_L + PLACED ( 34040 20070 ) N ;
    - u_flop_11 SDFHx1_ASAP7_75t_L + PLACED ( 35444 20070 ) N ;
    - u_flop_12 SDFHx1_ASAP7_75t_L + PLACED ( 36848 20070 ) N ;
    - u_flop_13 SDFHx1_ASAP7_75t_L + PLACED ( 38252 20070 ) N ;
    - u_flop_14 SDFHx1_ASAP7_75t_L + PLACED ( 39656 20070 ) N ;
    - u_flop_15 SDFHx1_ASAP7_75t_L + PLACED ( 41060 20070 ) N ;
    - u_flop_16 SDFHx1_ASAP7_75t_L + PLACED ( 42464 20070 ) N ;
    - u_flop_17 SDFHx1_ASAP7_75t_L + PLACED ( 43868 20070 ) N ;
    - u_flop_18 SDFHx1_ASAP7_75t_L + PLACED ( 45272 20070 ) N ;
    - u_flop_19 SDFHx1_ASAP7_75t_L + PLACED ( 46676 20070 ) N ;
    - u_flop_20 SDFHx1_ASAP7_75t_L + PLACED ( 48080 20070 ) N ;
    - u_flop_21 SDFHx1_ASAP7_75t_L + PLACED ( 49484 20070 ) N ;
    - u_flop_22 SDFHx1_ASAP7_75t_L + PLACED ( 50888 20070 ) N ;
    - u_flop_23 SDFHx1_ASAP7_75t_L + PLACED ( 52292 20070 ) N ;
    - u_flop_24 SDFHx1_ASAP7_75t_L + PLACED ( 53696 20070 ) N ;
    - u_flop_25 SDFHx1_ASAP7_75t_L + PLACED ( 55100 20070 ) N ;
    - u_flop_26 SDFHx1_ASAP7_75t_L + PLACED ( 56504 20070 ) N ;
    - u_flop_27 SDFHx1_ASAP7_75t_L + PLACED ( 57908 20070 ) N ;
    - u_flop_28 SDFHx1_ASAP7_75t_L + PLACED ( 59312 20070 ) N ;
    - u_flop_29 SDFHx1_ASAP7_75t_L + PLACED ( 60716 20070 ) N ;
    - u_flop_30 SDFHx1_ASAP7_75t_L + PLACED ( 62120 20070 ) N ;
    - u_flop_31 SDFHx1_ASAP7_75t_L + PLACED ( 63524 20070 ) N ;
    - u_flop_32 SDFHx1_ASAP7_75t_L + PLACED ( 64928 20070 ) N ;
    - u_flop_33 SDFHx1_ASAP7_75t_L + PLACED ( 66332 20070 ) N ;
    - u_flop_34 SDFHx1_ASAP7_75t_L + PLACED ( 67736 20070 ) N ;
    - u_flop_35 SDFHx1_ASAP7_75t_L + PLACED ( 69140 20070 ) N ;
    - u_flop_36 SDFHx1_ASAP7_75t_L + PLACED ( 70544 20070 ) N ;
    - u_flop_37 SDFHx1_ASAP7_75t_L + PLACED ( 71948 20070 ) N ;
    - u_flop_38 SDFHx1_ASAP7_75t_L + PLACED ( 73352 20070 ) N ;
    - u_flop_39 SDFHx1_ASAP7_75t_L + PLACED ( 74756 20070 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 67500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 263412 170000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 263412 180000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 263412 182000 ) N ;
END PINS
NETS 44 ;
    - clk_core ( PIN clk_core ) ( u_flop_0 CLK ) ( u_flop_1 CLK ) ( u_flop_2 CLK ) ( u_flop_3 CLK ) ( u_flop_4 CLK ) ( u_flop_5 CLK ) ( u_flop_6 CLK ) ( u_flop_7 CLK ) ( u_flop_8 CLK ) ( u_flop_9 CLK ) ( u_flop_10 CLK ) ( u_flop_11 CLK ) ( u_flop_12 CLK ) ( u_flop_13 CLK ) ( u_flop_14 CLK ) ( u_flop_15 CLK ) ( u_flop_16 CLK ) ( u_flop_17 CLK ) ( u_flop_18 CLK ) ( u_flop_19 CLK ) ( u_flop_20 CLK ) ( u_flop_21 CLK ) ( u_flop_22 CLK ) ( u_flop_23 CLK ) ( u_flop_24 CLK ) ( u_flop_25 CLK ) ( u_flop_26 CLK ) ( u_flop_27 CLK ) ( u_flop_28 CLK ) ( u_flop_29 CLK ) ( u_flop_30 CLK ) ( u_flop_31 CLK ) ( u_flop_32 CLK ) ( u_flop_33 CLK ) ( u_flop_34 CLK ) ( u_flop_35 CLK ) ( u_flop_36 CLK ) ( u_flop_37 CLK ) ( u_flop_38 CLK ) ( u_flop_39 CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop_0 SI ) ;
    - chain_0 ( u_flop_0 QN ) ( u_flop_1 SI ) ;
    - chain_1 ( u_flop_1 QN ) ( u_flop_2 SI ) ;
    - chain_2 ( u_flop_2 QN ) ( u_flop_3 SI ) ;
    - chain_3 ( u_flop_3 QN ) ( u_flop_4 SI ) ;
    - chain_4 ( u_flop_4 QN ) ( u_flop_5 SI ) ;
    - chain_5 ( u_flop_5 QN ) ( u_flop_6 SI ) ;
    - chain_6 ( u_flop_6 QN ) ( u_flop_7 SI ) ;
    - chain_7 ( u_flop_7 QN ) ( u_flop_8 SI ) ;
    - chain_8 ( u_flop_8 QN ) ( u_flop_9 SI ) ;
    - chain_9 ( u_flop_9 QN ) ( u_flop_10 SI ) ;
    - chain_10 ( u_flop_10 QN ) ( u_flop_11 SI ) ;
    - chain_11 ( u_flop_11 QN ) ( u_flop_12 SI ) ;
    - chain_12 ( u_flop_12 QN ) ( u_flop_13 SI ) ;
    - chain_13 ( u_flop_13 QN ) ( u_flop_14 SI ) ;
    - chain_14 ( u_flop_14 QN ) ( u_flop_15 SI ) ;
    - chain_15 ( u_flop_15 QN ) ( u_flop_16 SI ) ;
    - chain_16 ( u_flop_16 QN ) ( u_flop_17 SI ) ;
    - chain_17 ( u_flop_17 QN ) ( u_flop_18 SI ) ;
    - chain_18 ( u_flop_18 QN ) ( u_flop_19 SI ) ;
    - chain_19 ( u_flop_19 QN ) ( u_flop_20 SI ) ;
    - chain_20 ( u_flop_20 QN ) ( u_flop_21 SI ) ;
    - chain_21 ( u_flop_21 QN ) ( u_flop_22 SI ) ;
    - chain_22 ( u_flop_22 QN ) ( u_flop_23 SI ) ;
    - chain_23 ( u_flop_23 QN ) ( u_flop_24 SI ) ;
    - chain_24 ( u_flop_24 QN ) ( u_flop_25 SI ) ;
    - chain_25 ( u_flop_25 QN ) ( u_flop_26 SI ) ;
    - chain_26 ( u_flop_26 QN ) ( u_flop_27 SI ) ;
    - chain_27 ( u_flop_27 QN ) ( u_flop_28 SI ) ;
    - chain_28 ( u_flop_28 QN ) ( u_flop_29 SI ) ;
    - chain_29 ( u_flop_29 QN ) ( u_flop_30 SI ) ;
    - chain_30 ( u_flop_30 QN ) ( u_flop_31 SI ) ;
    - chain_31 ( u_flop_31 QN ) ( u_flop_32 SI ) ;
    - chain_32 ( u_flop_32 QN ) ( u_flop_33 SI ) ;
    - chain_33 ( u_flop_33 QN ) ( u_flop_34 SI ) ;
    - chain_34 ( u_flop_34 QN ) ( u_flop_35 SI ) ;
    - chain_35 ( u_flop_35 QN ) ( u_flop_36 SI ) ;
    - chain_36 ( u_flop_36 QN ) ( u_flop_37 SI ) ;
    - chain_37 ( u_flop_37 QN ) ( u_flop_38 SI ) ;
    - chain_38 ( u_flop_38 QN ) ( u_flop_39 SI ) ;
    - scan_out[0] ( u_flop_39 QN ) ( PIN scan_out[0] ) ;
    - scan_en ( PIN scan_en ) ( u_flop_0 SE ) ( u_flop_1 SE ) ( u_flop_2 SE ) ( u_flop_3 SE ) ( u_flop_4 SE ) ( u_flop_5 SE ) ( u_flop_6 SE ) ( u_flop_7 SE ) ( u_flop_8 SE ) ( u_flop_9 SE ) ( u_flop_10 SE ) ( u_flop_11 SE ) ( u_flop_12 SE ) ( u_flop_13 SE ) ( u_flop_14 SE ) ( u_flop_15 SE ) ( u_flop_16 SE ) ( u_flop_17 SE ) ( u_flop_18 SE ) ( u_flop_19 SE ) ( u_flop_20 SE ) ( u_flop_21 SE ) ( u_flop_22 SE ) ( u_flop_23 SE ) ( u_flop_24 SE ) ( u_flop_25 SE ) ( u_flop_26 SE ) ( u_flop_27 SE ) ( u_flop_28 SE ) ( u_flop_29 SE ) ;
    - scan_en_spare ( u_flop_30 SE ) ( u_flop_31 SE ) ( u_flop_32 SE ) ( u_flop_33 SE ) ( u_flop_34 SE ) ( u_flop_35 SE ) ( u_flop_36 SE ) ( u_flop_37 SE ) ( u_flop_38 SE ) ( u_flop_39 SE ) ;
END NETS
END DESIGN
