VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 42 ;
    - cell_0 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - cell_1 BUFx2_ASAP7_75t_L + PLACED ( 540 540 ) FS ;
    - cell_2 BUFx2_ASAP7_75t_L + PLACED ( 1080 540 ) FS ;
    - cell_3 BUFx2_ASAP7_75t_L + PLACED ( 1620 810 ) FS ;
    - cell_4 BUFx2_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - cell_5 BUFx2_ASAP7_75t_L + PLACED ( 2700 270 ) FS ;
    - cell_6 BUFx2_ASAP7_75t_L + PLACED ( 3240 540 ) N ;
    - cell_8 BUFx2_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
    - cell_9 BUFx2_ASAP7_75t_L + PLACED ( 4860 270 ) FS ;
    - cell_10 BUFx2_ASAP7_75t_L + PLACED ( 5400 540 ) N ;
    - cell_11 BUFx2_ASAP7_75t_L + PLACED ( 5940 810 ) FS ;
    - cell_12 BUFx2_ASAP7_75t_L + PLACED ( 6480 0 ) N ;
    - cell_13 BUFx2_ASAP7_75t_L + PLACED ( 7020 270 ) FS ;
    - cell_14 BUFx2_ASAP7_75t_L + PLACED ( 7560 540 ) N ;
    - cell_15 BUFx2_ASAP7_75t_L + PLACED ( 8100 810 ) FS ;
    - cell_16 BUFx2_ASAP7_75t_L + PLACED ( 8640 0 ) N ;
    - cell_17 BUFx2_ASAP7_75t_L + PLACED ( 9180 270 ) FS ;
    - cell_18 BUFx2_ASAP7_75t_L + PLACED ( 9720 540 ) N ;
    - cell_19 BUFx2_ASAP7_75t_L + PLACED ( 10260 810 ) FS ;
    - cell_20 BUFx2_ASAP7_75t_L + PLACED ( 10800 0 ) N ;
    - cell_21 BUFx2_ASAP7_75t_L + PLACED ( 11340 270 ) FS ;
    - cell_22 BUFx2_ASAP7_75t_L + PLACED ( 11880 540 ) N ;
    - cell_23 BUFx2_ASAP7_75t_L + PLACED ( 12420 810 ) FS ;
    - cell_24 BUFx2_ASAP7_75t_L + PLACED ( 12960 0 ) N ;
    - cell_25 BUFx2_ASAP7_75t_L + PLACED ( 13500 270 ) FS ;
    - cell_26 BUFx2_ASAP7_75t_L + PLACED ( 14040 540 ) N ;
    - cell_27 BUFx2_ASAP7_75t_L + PLACED ( 14580 810 ) FS ;
    - cell_28 BUFx2_ASAP7_75t_L + PLACED ( 15120 0 ) N ;
    - cell_29 BUFx2_ASAP7_75t_L + PLACED ( 15660 270 ) FS ;
    - cell_30 BUFx2_ASAP7_75t_L + PLACED ( 16200 540 ) N ;
    - cell_31 BUFx2_ASAP7_75t_L + PLACED ( 16740 810 ) FS ;
    - cell_32 BUFx2_ASAP7_75t_L + PLACED ( 17280 0 ) N ;
    - cell_33 BUFx2_ASAP7_75t_L + PLACED ( 17820 270 ) FS ;
    - cell_34 BUFx2_ASAP7_75t_L + PLACED ( 18360 540 ) N ;
    - cell_35 BUFx2_ASAP7_75t_L + PLACED ( 18900 810 ) FS ;
    - cell_36 BUFx2_ASAP7_75t_L + PLACED ( 19440 0 ) N ;
    - cell_37 BUFx2_ASAP7_75t_L + PLACED ( 19980 270 ) FS ;
    - cell_38 BUFx2_ASAP7_75t_L + PLACED ( 20520 540 ) N ;
    - cell_39 BUFx2_ASAP7_75t_L + PLACED ( 21060 810 ) FS ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - fill_1 FILLER_ASAP7_75t_L
      + SOURCE DIST + PLACED ( 270 0 ) N ;
    - sram_0 fakeregfile_64x64 + FIXED ( 20000 2160 ) N ;
END COMPONENTS
END DESIGN
