# Cut from the placed base lane DEF: the die, two rows, two macros, four pins and the first straps and vias of each supply net.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wfe_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110808 137970 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 2032 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 2032 BY 1 STEP 54 0 ;
VIAS 1 ;
    - via5_6_216_288_1_4_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 9 0 0 0  + ROWCOL 1 4  ;
END VIAS
COMPONENTS 2 ;
    - u_buffer.g_bank\[0\].u_key.u_macro fakeregfile_128x64 + FIXED ( 19602 103824 ) N ;
    - u_buffer.g_bank\[0\].u_sum.u_macro fakeregfile_128x64 + FIXED ( 19602 70224 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -54864 -144 ) ( 54864 144 )
        + LAYER M6 ( -54864 -5544 ) ( 54864 -5256 )
        + FIXED ( 55404 136437 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -54864 -144 ) ( 54864 144 )
        + LAYER M6 ( -54864 -5544 ) ( 54864 -5256 )
        + FIXED ( 55404 136053 ) N ;
    - bc_config + NET bc_config + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 44940 42 ) N ;
    - bc_key[0] + NET bc_key[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 47004 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 216 + SHAPE STRIPE ( 87582 70608 ) ( 87582 103728 )
      NEW M5 216 + SHAPE STRIPE ( 86382 70608 ) ( 86382 103728 )
      NEW M5 216 + SHAPE STRIPE ( 85182 70608 ) ( 85182 103728 )
      NEW M5 0 + SHAPE STRIPE ( 87582 98637 ) via5_6_216_288_1_4_58_322
      NEW M5 0 + SHAPE STRIPE ( 87582 93237 ) via5_6_216_288_1_4_58_322 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M5 216 + SHAPE STRIPE ( 87870 70224 ) ( 87870 103752 )
      NEW M5 216 + SHAPE STRIPE ( 86670 70224 ) ( 86670 103752 )
      NEW M5 216 + SHAPE STRIPE ( 85470 70224 ) ( 85470 103752 ) ;
END SPECIALNETS
END DESIGN
