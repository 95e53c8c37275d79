VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wrp_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;

ROW ROW_0 CoreSite 10080 7560 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 11340 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 15120 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 18900 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 22680 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 26460 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 30240 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 34020 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 37800 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 41580 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 45360 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 49140 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 52920 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 56700 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 60480 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 64260 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 68040 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 71820 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 75600 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 79380 FS DO 375 BY 1 STEP 480 0 ;

COMPONENTS 10 ;
- cell_0 sg13g2_inv_1 + PLACED ( 10080 7560 ) N ;
- cell_1 sg13g2_inv_1 + PLACED ( 14880 7560 ) N ;
- cell_2 sg13g2_inv_1 + PLACED ( 19680 7560 ) N ;
- cell_3 sg13g2_inv_1 + PLACED ( 24480 7560 ) N ;
- cell_4 sg13g2_inv_1 + PLACED ( 29280 7560 ) N ;
- cell_5 sg13g2_inv_1 + PLACED ( 34080 7560 ) N ;
- cell_6 sg13g2_inv_1 + PLACED ( 38880 7560 ) N ;
- cell_7 sg13g2_inv_1 + PLACED ( 43680 7560 ) N ;
- cell_8 sg13g2_inv_1 + PLACED ( 48480 7560 ) N ;
- cell_9 sg13g2_inv_1 + PLACED ( 53280 7560 ) N ;
END COMPONENTS

END DESIGN
