VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN match_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 22 ;
    - u_gate_0 NAND2x1_ASAP7_75t_L + PLACED ( 1000 2160 ) N ;
    - u_gate_1 NAND2x1_ASAP7_75t_L + PLACED ( 1900 2160 ) N ;
    - u_gate_2 NAND2x1_ASAP7_75t_L + PLACED ( 2800 2160 ) N ;
    - u_gate_3 NAND2x1_ASAP7_75t_L + PLACED ( 3700 2160 ) N ;
    - u_gate_4 NAND2x1_ASAP7_75t_L + PLACED ( 4600 2160 ) N ;
    - u_gate_5 NAND2x1_ASAP7_75t_L + PLACED ( 5500 2160 ) N ;
    - u_gate_6 NAND2x1_ASAP7_75t_L + PLACED ( 6400 2160 ) N ;
    - u_gate_7 NAND2x1_ASAP7_75t_L + PLACED ( 7300 2160 ) N ;
    - u_gate_8 NAND2x1_ASAP7_75t_L + PLACED ( 8200 2160 ) N ;
    - u_gate_9 NAND2x1_ASAP7_75t_L + PLACED ( 9100 2160 ) N ;
    - u_gate_10 NAND2x1_ASAP7_75t_L + PLACED ( 10000 2160 ) N ;
    - u_gate_11 NAND2x1_ASAP7_75t_L + PLACED ( 10900 2160 ) N ;
    - u_gate_12 NAND2x1_ASAP7_75t_L + PLACED ( 11800 2160 ) N ;
    - u_gate_13 NAND2x1_ASAP7_75t_L + PLACED ( 12700 2160 ) N ;
    - u_gate_14 NAND2x1_ASAP7_75t_L + PLACED ( 13600 2160 ) N ;
    - u_gate_15 NAND2x1_ASAP7_75t_L + PLACED ( 14500 2160 ) N ;
    - u_gate_16 NAND2x1_ASAP7_75t_L + PLACED ( 15400 2160 ) N ;
    - u_gate_17 NAND2x1_ASAP7_75t_L + PLACED ( 16300 2160 ) N ;
    - u_gate_18 NAND2x1_ASAP7_75t_L + PLACED ( 17200 2160 ) N ;
    - u_gate_19 NAND2x1_ASAP7_75t_L + PLACED ( 18100 2160 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 500 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 0 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -36 0 ) ( 36 72 ) + PLACED ( 0 5040 ) E ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -36 0 ) ( 36 72 ) + PLACED ( 0 5616 ) E ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -36 0 ) ( 36 72 ) + PLACED ( 20000 5040 ) W ;
END PINS
NETS 22 ;
    - in_a ( PIN in_a ) ( u_gate_0 A ) + USE SIGNAL ;
    - enable ( PIN enable )
      ( u_gate_0 B ) ( u_gate_1 B ) ( u_gate_2 B ) ( u_gate_3 B ) ( u_gate_4 B )
      ( u_gate_5 B ) ( u_gate_6 B ) ( u_gate_7 B ) ( u_gate_8 B ) ( u_gate_9 B )
      ( u_gate_10 B ) ( u_gate_11 B ) ( u_gate_12 B ) ( u_gate_13 B ) ( u_gate_14 B )
      ( u_gate_15 B ) ( u_gate_16 B ) ( u_gate_17 B ) ( u_gate_18 B ) ( u_gate_19 B ) + USE SIGNAL ;
    - n_0 ( u_gate_0 Y ) ( u_gate_1 A ) + USE SIGNAL
      + ROUTED M1 ( 1216 2430 ) VIA12
      NEW M2 ( 1216 2430 ) ( 1972 * ) VIA12 ;
    - n_1 ( u_gate_1 Y ) ( u_gate_2 A ) + USE SIGNAL
      + ROUTED M1 ( 2116 2430 ) VIA12
      NEW M2 ( 2116 2430 ) ( 2872 * ) VIA12 ;
    - n_2 ( u_gate_2 Y ) ( u_gate_3 A ) + USE SIGNAL ;
    - n_3 ( u_gate_3 Y ) ( u_gate_4 A ) + USE SIGNAL ;
    - n_4 ( u_gate_4 Y ) ( u_gate_5 A ) + USE SIGNAL ;
    - n_5 ( u_gate_5 Y ) ( u_gate_6 A ) + USE SIGNAL ;
    - n_6 ( u_gate_6 Y ) ( u_gate_7 A ) + USE SIGNAL ;
    - n_7 ( u_gate_7 Y ) ( u_gate_8 A ) + USE SIGNAL ;
    - n_8 ( u_gate_8 Y ) ( u_gate_9 A ) + USE SIGNAL ;
    - n_9 ( u_gate_9 Y ) ( u_gate_10 A ) + USE SIGNAL
      + ROUTED M1 ( 9316 2430 ) VIA12
      NEW M2 ( 9316 2430 ) ( 10072 * ) VIA12 ;
    - n_10 ( u_gate_10 Y ) ( u_gate_11 A ) + USE SIGNAL ;
    - n_11 ( u_gate_11 Y ) ( u_gate_12 A ) + USE SIGNAL ;
    - n_12 ( u_gate_12 Y ) ( u_gate_13 A ) + USE SIGNAL ;
    - n_13 ( u_gate_13 Y ) ( u_gate_14 A ) + USE SIGNAL ;
    - n_14 ( u_gate_14 Y ) ( u_gate_15 A ) + USE SIGNAL ;
    - n_15 ( u_gate_15 Y ) ( u_gate_16 A ) + USE SIGNAL ;
    - n_16 ( u_gate_16 Y ) ( u_gate_17 A ) + USE SIGNAL ;
    - n_17 ( u_gate_17 Y ) ( u_gate_18 A ) + USE SIGNAL ;
    - n_18 ( u_gate_18 Y ) ( u_gate_19 A ) + USE SIGNAL ;
    - out_y ( PIN out_y ) ( u_gate_19 Y ) + USE SIGNAL ;
END NETS
END DESIGN
