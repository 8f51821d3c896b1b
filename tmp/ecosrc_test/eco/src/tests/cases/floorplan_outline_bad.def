VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN goethite_eye ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 215460 109892 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3911 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 3911 BY 1 STEP 54 0 ;
ROW ROW_389 asap7sc7p5t 2160 107190 FS DO 3911 BY 1 STEP 54 0 ;
ROW ROW_390 asap7sc7p5t 2160 107460 N DO 3911 BY 1 STEP 54 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
