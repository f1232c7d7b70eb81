# Bad outline for the floorplan check: a core of 60.48 x 45.36 um (1.33:1) holding six macros, which fill
# 77% of it. The check must fail on utilization and aspect.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ibisbill_act ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64800 49680 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 2160 47250 FS DO 1120 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - bank_0 fakeram7_256x32 + FIXED ( 2160 2160 ) N ;
    - bank_1 fakeram7_256x32 + FIXED ( 12160 2160 ) N ;
    - bank_2 fakeram7_256x32 + FIXED ( 22160 2160 ) N ;
    - bank_3 fakeram7_256x32 + FIXED ( 32160 2160 ) N ;
    - bank_4 fakeram7_256x32 + FIXED ( 42160 2160 ) N ;
    - bank_5 fakeram7_256x32 + FIXED ( 52160 2160 ) N ;
END COMPONENTS
END DESIGN
