VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ivr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 30000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 18900 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1080 19170 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1080 19440 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1080 19710 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1080 19980 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1080 20250 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1080 20520 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1080 20790 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1080 21060 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1080 21330 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1080 21600 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1080 21870 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1080 22140 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1080 22410 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1080 22680 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1080 22950 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1080 23220 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1080 23490 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1080 23760 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1080 24030 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1080 24300 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1080 24570 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1080 24840 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1080 25110 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1080 25380 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1080 25650 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1080 25920 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1080 26190 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1080 26460 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1080 26730 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1080 27000 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1080 27270 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1080 27540 FS DO 1440 BY 1 STEP 54 0 ;
COMPONENTS 243 ;
    - spare_000_dffhqnx1_0 DFFHQNx1_ASAP7_75t_L + FIXED ( 6856 7492 ) N ;
    - spare_000_nand2xp5_0 NAND2xp5_ASAP7_75t_L + FIXED ( 7936 7492 ) N ;
    - spare_000_nand2xp5_1 NAND2xp5_ASAP7_75t_L + FIXED ( 8152 7492 ) N ;
    - spare_000_nor2xp33_0 NOR2xp33_ASAP7_75t_L + FIXED ( 8368 7492 ) N ;
    - spare_000_nor2xp33_1 NOR2xp33_ASAP7_75t_L + FIXED ( 8584 7492 ) N ;
    - spare_000_aoi22xp5_0 AOI22xp5_ASAP7_75t_L + FIXED ( 8800 7492 ) N ;
    - spare_000_oai22xp5_0 OAI22xp5_ASAP7_75t_L + FIXED ( 9124 7492 ) N ;
    - spare_000_xnor2xp5_0 XNOR2xp5_ASAP7_75t_L + FIXED ( 9448 7492 ) N ;
    - spare_000_invx1_0 INVx1_ASAP7_75t_L + FIXED ( 9934 7492 ) N ;
    - spare_000_invx1_1 INVx1_ASAP7_75t_L + FIXED ( 10096 7492 ) N ;
    - spare_000_invx2_0 INVx2_ASAP7_75t_L + FIXED ( 10258 7492 ) N ;
    - spare_000_bufx2_0 BUFx2_ASAP7_75t_L + FIXED ( 10474 7492 ) N ;
    - spare_000_bufx4f_0 BUFx4f_ASAP7_75t_L + FIXED ( 10744 7492 ) N ;
    - spare_000_tielox1_0 TIELOx1_ASAP7_75t_L + FIXED ( 6856 7762 ) FS ;
    - spare_000_tiehix1_0 TIEHIx1_ASAP7_75t_L + FIXED ( 7018 7762 ) FS ;
    - spare_001_sdfhx1_0 SDFHx1_ASAP7_75t_L + FIXED ( 22408 7492 ) N ;
    - spare_001_nand2xp5_0 NAND2xp5_ASAP7_75t_L + FIXED ( 23758 7492 ) N ;
    - spare_001_nand2xp5_1 NAND2xp5_ASAP7_75t_L + FIXED ( 23974 7492 ) N ;
    - spare_001_nor2xp33_0 NOR2xp33_ASAP7_75t_L + FIXED ( 24190 7492 ) N ;
    - spare_001_nor2xp33_1 NOR2xp33_ASAP7_75t_L + FIXED ( 24406 7492 ) N ;
    - spare_001_aoi22xp5_0 AOI22xp5_ASAP7_75t_L + FIXED ( 24622 7492 ) N ;
    - spare_001_oai22xp5_0 OAI22xp5_ASAP7_75t_L + FIXED ( 24946 7492 ) N ;
    - spare_001_xnor2xp5_0 XNOR2xp5_ASAP7_75t_L + FIXED ( 25270 7492 ) N ;
    - spare_001_invx1_0 INVx1_ASAP7_75t_L + FIXED ( 25756 7492 ) N ;
    - spare_001_invx1_1 INVx1_ASAP7_75t_L + FIXED ( 25918 7492 ) N ;
    - spare_001_invx2_0 INVx2_ASAP7_75t_L + FIXED ( 26080 7492 ) N ;
    - spare_001_bufx2_0 BUFx2_ASAP7_75t_L + FIXED ( 26296 7492 ) N ;
    - spare_001_bufx4f_0 BUFx4f_ASAP7_75t_L + FIXED ( 22408 7762 ) FS ;
    - spare_001_tielox1_0 TIELOx1_ASAP7_75t_L + FIXED ( 22840 7762 ) FS ;
    - spare_001_tiehix1_0 TIEHIx1_ASAP7_75t_L + FIXED ( 23002 7762 ) FS ;
    - spare_002_dffhqnx1_0 DFFHQNx1_ASAP7_75t_L + FIXED ( 37960 7492 ) N ;
    - spare_002_nand2xp5_0 NAND2xp5_ASAP7_75t_L + FIXED ( 39040 7492 ) N ;
    - spare_002_nand2xp5_1 NAND2xp5_ASAP7_75t_L + FIXED ( 39256 7492 ) N ;
    - spare_002_nor2xp33_0 NOR2xp33_ASAP7_75t_L + FIXED ( 39472 7492 ) N ;
    - spare_002_nor2xp33_1 NOR2xp33_ASAP7_75t_L + FIXED ( 39688 7492 ) N ;
    - spare_002_aoi22xp5_0 AOI22xp5_ASAP7_75t_L + FIXED ( 39904 7492 ) N ;
    - spare_002_oai22xp5_0 OAI22xp5_ASAP7_75t_L + FIXED ( 40228 7492 ) N ;
    - spare_002_xnor2xp5_0 XNOR2xp5_ASAP7_75t_L + FIXED ( 40552 7492 ) N ;
    - spare_002_invx1_0 INVx1_ASAP7_75t_L + FIXED ( 41038 7492 ) N ;
    - spare_002_invx1_1 INVx1_ASAP7_75t_L + FIXED ( 41200 7492 ) N ;
    - spare_002_invx2_0 INVx2_ASAP7_75t_L + FIXED ( 41362 7492 ) N ;
    - spare_002_bufx2_0 BUFx2_ASAP7_75t_L + FIXED ( 41578 7492 ) N ;
    - spare_002_bufx4f_0 BUFx4f_ASAP7_75t_L + FIXED ( 41848 7492 ) N ;
    - spare_002_tielox1_0 TIELOx1_ASAP7_75t_L + FIXED ( 37960 7762 ) FS ;
    - spare_002_tiehix1_0 TIEHIx1_ASAP7_75t_L + FIXED ( 38122 7762 ) FS ;
    - spare_003_sdfhx1_0 SDFHx1_ASAP7_75t_L + FIXED ( 53512 7492 ) N ;
    - spare_003_nand2xp5_0 NAND2xp5_ASAP7_75t_L + FIXED ( 54862 7492 ) N ;
    - spare_003_nand2xp5_1 NAND2xp5_ASAP7_75t_L + FIXED ( 55078 7492 ) N ;
    - spare_003_nor2xp33_0 NOR2xp33_ASAP7_75t_L + FIXED ( 55294 7492 ) N ;
    - spare_003_nor2xp33_1 NOR2xp33_ASAP7_75t_L + FIXED ( 55510 7492 ) N ;
    - spare_003_aoi22xp5_0 AOI22xp5_ASAP7_75t_L + FIXED ( 55726 7492 ) N ;
    - spare_003_oai22xp5_0 OAI22xp5_ASAP7_75t_L + FIXED ( 56050 7492 ) N ;
    - spare_003_xnor2xp5_0 XNOR2xp5_ASAP7_75t_L + FIXED ( 56374 7492 ) N ;
    - spare_003_invx1_0 INVx1_ASAP7_75t_L + FIXED ( 56860 7492 ) N ;
    - spare_003_invx1_1 INVx1_ASAP7_75t_L + FIXED ( 57022 7492 ) N ;
    - spare_003_invx2_0 INVx2_ASAP7_75t_L + FIXED ( 57184 7492 ) N ;
    - spare_003_bufx2_0 BUFx2_ASAP7_75t_L + FIXED ( 57400 7492 ) N ;
    - spare_003_bufx4f_0 BUFx4f_ASAP7_75t_L + FIXED ( 53512 7762 ) FS ;
    - spare_003_tielox1_0 TIELOx1_ASAP7_75t_L + FIXED ( 53944 7762 ) FS ;
    - spare_003_tiehix1_0 TIEHIx1_ASAP7_75t_L + FIXED ( 54106 7762 ) FS ;
    - spare_005_sdfhx1_0 SDFHx1_ASAP7_75t_L + FIXED ( 6856 20857 ) N ;
    - spare_005_nand2xp5_0 NAND2xp5_ASAP7_75t_L + FIXED ( 8206 20857 ) N ;
    - spare_005_nand2xp5_1 NAND2xp5_ASAP7_75t_L + FIXED ( 8422 20857 ) N ;
    - spare_005_nor2xp33_0 NOR2xp33_ASAP7_75t_L + FIXED ( 8638 20857 ) N ;
    - spare_005_nor2xp33_1 NOR2xp33_ASAP7_75t_L + FIXED ( 8854 20857 ) N ;
    - spare_005_aoi22xp5_0 AOI22xp5_ASAP7_75t_L + FIXED ( 9070 20857 ) N ;
    - spare_005_oai22xp5_0 OAI22xp5_ASAP7_75t_L + FIXED ( 9394 20857 ) N ;
    - spare_005_xnor2xp5_0 XNOR2xp5_ASAP7_75t_L + FIXED ( 9718 20857 ) N ;
    - spare_005_invx1_0 INVx1_ASAP7_75t_L + FIXED ( 10204 20857 ) N ;
    - spare_005_invx1_1 INVx1_ASAP7_75t_L + FIXED ( 10366 20857 ) N ;
    - spare_005_invx2_0 INVx2_ASAP7_75t_L + FIXED ( 10528 20857 ) N ;
    - spare_005_bufx2_0 BUFx2_ASAP7_75t_L + FIXED ( 10744 20857 ) N ;
    - spare_005_bufx4f_0 BUFx4f_ASAP7_75t_L + FIXED ( 6856 21127 ) FS ;
    - spare_005_tielox1_0 TIELOx1_ASAP7_75t_L + FIXED ( 7288 21127 ) FS ;
    - spare_005_tiehix1_0 TIEHIx1_ASAP7_75t_L + FIXED ( 7450 21127 ) FS ;
    - spare_006_dffhqnx1_0 DFFHQNx1_ASAP7_75t_L + FIXED ( 22408 20857 ) N ;
    - spare_006_nand2xp5_0 NAND2xp5_ASAP7_75t_L + FIXED ( 23488 20857 ) N ;
    - spare_006_nand2xp5_1 NAND2xp5_ASAP7_75t_L + FIXED ( 23704 20857 ) N ;
    - spare_006_nor2xp33_0 NOR2xp33_ASAP7_75t_L + FIXED ( 23920 20857 ) N ;
    - spare_006_nor2xp33_1 NOR2xp33_ASAP7_75t_L + FIXED ( 24136 20857 ) N ;
    - spare_006_aoi22xp5_0 AOI22xp5_ASAP7_75t_L + FIXED ( 24352 20857 ) N ;
    - spare_006_oai22xp5_0 OAI22xp5_ASAP7_75t_L + FIXED ( 24676 20857 ) N ;
    - spare_006_xnor2xp5_0 XNOR2xp5_ASAP7_75t_L + FIXED ( 25000 20857 ) N ;
    - spare_006_invx1_0 INVx1_ASAP7_75t_L + FIXED ( 25486 20857 ) N ;
    - spare_006_invx1_1 INVx1_ASAP7_75t_L + FIXED ( 25648 20857 ) N ;
    - spare_006_invx2_0 INVx2_ASAP7_75t_L + FIXED ( 25810 20857 ) N ;
    - spare_006_bufx2_0 BUFx2_ASAP7_75t_L + FIXED ( 26026 20857 ) N ;
    - spare_006_bufx4f_0 BUFx4f_ASAP7_75t_L + FIXED ( 26296 20857 ) N ;
    - spare_006_tielox1_0 TIELOx1_ASAP7_75t_L + FIXED ( 22408 21127 ) FS ;
    - spare_006_tiehix1_0 TIEHIx1_ASAP7_75t_L + FIXED ( 22570 21127 ) FS ;
    - spare_007_sdfhx1_0 SDFHx1_ASAP7_75t_L + FIXED ( 37960 20857 ) N ;
    - spare_007_nand2xp5_0 NAND2xp5_ASAP7_75t_L + FIXED ( 39310 20857 ) N ;
    - spare_007_nand2xp5_1 NAND2xp5_ASAP7_75t_L + FIXED ( 39526 20857 ) N ;
    - spare_007_nor2xp33_0 NOR2xp33_ASAP7_75t_L + FIXED ( 39742 20857 ) N ;
    - spare_007_nor2xp33_1 NOR2xp33_ASAP7_75t_L + FIXED ( 39958 20857 ) N ;
    - spare_007_aoi22xp5_0 AOI22xp5_ASAP7_75t_L + FIXED ( 40174 20857 ) N ;
    - spare_007_oai22xp5_0 OAI22xp5_ASAP7_75t_L + FIXED ( 40498 20857 ) N ;
    - spare_007_xnor2xp5_0 XNOR2xp5_ASAP7_75t_L + FIXED ( 40822 20857 ) N ;
    - spare_007_invx1_0 INVx1_ASAP7_75t_L + FIXED ( 41308 20857 ) N ;
    - spare_007_invx1_1 INVx1_ASAP7_75t_L + FIXED ( 41470 20857 ) N ;
    - spare_007_invx2_0 INVx2_ASAP7_75t_L + FIXED ( 41632 20857 ) N ;
    - spare_007_bufx2_0 BUFx2_ASAP7_75t_L + FIXED ( 41848 20857 ) N ;
    - spare_007_bufx4f_0 BUFx4f_ASAP7_75t_L + FIXED ( 37960 21127 ) FS ;
    - spare_007_tielox1_0 TIELOx1_ASAP7_75t_L + FIXED ( 38392 21127 ) FS ;
    - spare_007_tiehix1_0 TIEHIx1_ASAP7_75t_L + FIXED ( 38554 21127 ) FS ;
    - spare_008_dffhqnx1_0 DFFHQNx1_ASAP7_75t_L + FIXED ( 53512 20857 ) N ;
    - spare_008_nand2xp5_0 NAND2xp5_ASAP7_75t_L + FIXED ( 54592 20857 ) N ;
    - spare_008_nand2xp5_1 NAND2xp5_ASAP7_75t_L + FIXED ( 54808 20857 ) N ;
    - spare_008_nor2xp33_0 NOR2xp33_ASAP7_75t_L + FIXED ( 55024 20857 ) N ;
    - spare_008_nor2xp33_1 NOR2xp33_ASAP7_75t_L + FIXED ( 55240 20857 ) N ;
    - spare_008_aoi22xp5_0 AOI22xp5_ASAP7_75t_L + FIXED ( 55456 20857 ) N ;
    - spare_008_oai22xp5_0 OAI22xp5_ASAP7_75t_L + FIXED ( 55780 20857 ) N ;
    - spare_008_xnor2xp5_0 XNOR2xp5_ASAP7_75t_L + FIXED ( 56104 20857 ) N ;
    - spare_008_invx1_0 INVx1_ASAP7_75t_L + FIXED ( 56590 20857 ) N ;
    - spare_008_invx1_1 INVx1_ASAP7_75t_L + FIXED ( 56752 20857 ) N ;
    - spare_008_invx2_0 INVx2_ASAP7_75t_L + FIXED ( 56914 20857 ) N ;
    - spare_008_bufx2_0 BUFx2_ASAP7_75t_L + FIXED ( 57130 20857 ) N ;
    - spare_008_bufx4f_0 BUFx4f_ASAP7_75t_L + FIXED ( 57400 20857 ) N ;
    - spare_008_tielox1_0 TIELOx1_ASAP7_75t_L + FIXED ( 53512 21127 ) FS ;
    - spare_008_tiehix1_0 TIEHIx1_ASAP7_75t_L + FIXED ( 53674 21127 ) FS ;
    - spare_009_sdfhx1_0 SDFHx1_ASAP7_75t_L + FIXED ( 69064 20857 ) N ;
    - spare_009_nand2xp5_0 NAND2xp5_ASAP7_75t_L + FIXED ( 70414 20857 ) N ;
    - spare_009_nand2xp5_1 NAND2xp5_ASAP7_75t_L + FIXED ( 70630 20857 ) N ;
    - spare_009_nor2xp33_0 NOR2xp33_ASAP7_75t_L + FIXED ( 70846 20857 ) N ;
    - spare_009_nor2xp33_1 NOR2xp33_ASAP7_75t_L + FIXED ( 71062 20857 ) N ;
    - spare_009_aoi22xp5_0 AOI22xp5_ASAP7_75t_L + FIXED ( 71278 20857 ) N ;
    - spare_009_oai22xp5_0 OAI22xp5_ASAP7_75t_L + FIXED ( 71602 20857 ) N ;
    - spare_009_xnor2xp5_0 XNOR2xp5_ASAP7_75t_L + FIXED ( 71926 20857 ) N ;
    - spare_009_invx1_0 INVx1_ASAP7_75t_L + FIXED ( 72412 20857 ) N ;
    - spare_009_invx1_1 INVx1_ASAP7_75t_L + FIXED ( 72574 20857 ) N ;
    - spare_009_invx2_0 INVx2_ASAP7_75t_L + FIXED ( 72736 20857 ) N ;
    - spare_009_bufx2_0 BUFx2_ASAP7_75t_L + FIXED ( 72952 20857 ) N ;
    - spare_009_bufx4f_0 BUFx4f_ASAP7_75t_L + FIXED ( 69064 21127 ) FS ;
    - spare_009_tielox1_0 TIELOx1_ASAP7_75t_L + FIXED ( 69496 21127 ) FS ;
    - spare_009_tiehix1_0 TIEHIx1_ASAP7_75t_L + FIXED ( 69658 21127 ) FS ;
    - spare_010_dffhqnx1_0 DFFHQNx1_ASAP7_75t_L + FIXED ( 4000 3730 ) N ;
    - spare_010_nand2xp5_0 NAND2xp5_ASAP7_75t_L + FIXED ( 5080 3730 ) N ;
    - spare_010_nand2xp5_1 NAND2xp5_ASAP7_75t_L + FIXED ( 5296 3730 ) N ;
    - spare_010_nand2xp5_2 NAND2xp5_ASAP7_75t_L + FIXED ( 5512 3730 ) N ;
    - spare_010_nand2xp5_3 NAND2xp5_ASAP7_75t_L + FIXED ( 5728 3730 ) N ;
    - spare_010_nor2xp33_0 NOR2xp33_ASAP7_75t_L + FIXED ( 5944 3730 ) N ;
    - spare_010_nor2xp33_1 NOR2xp33_ASAP7_75t_L + FIXED ( 6160 3730 ) N ;
    - spare_010_nor2xp33_2 NOR2xp33_ASAP7_75t_L + FIXED ( 6376 3730 ) N ;
    - spare_010_nor2xp33_3 NOR2xp33_ASAP7_75t_L + FIXED ( 6592 3730 ) N ;
    - spare_010_aoi22xp5_0 AOI22xp5_ASAP7_75t_L + FIXED ( 6808 3730 ) N ;
    - spare_010_aoi22xp5_1 AOI22xp5_ASAP7_75t_L + FIXED ( 7132 3730 ) N ;
    - spare_010_oai22xp5_0 OAI22xp5_ASAP7_75t_L + FIXED ( 7456 3730 ) N ;
    - spare_010_oai22xp5_1 OAI22xp5_ASAP7_75t_L + FIXED ( 7780 3730 ) N ;
    - spare_010_xnor2xp5_0 XNOR2xp5_ASAP7_75t_L + FIXED ( 4000 4000 ) FS ;
    - spare_010_xnor2xp5_1 XNOR2xp5_ASAP7_75t_L + FIXED ( 4486 4000 ) FS ;
    - spare_010_invx1_0 INVx1_ASAP7_75t_L + FIXED ( 4972 4000 ) FS ;
    - spare_010_invx1_1 INVx1_ASAP7_75t_L + FIXED ( 5134 4000 ) FS ;
    - spare_010_invx1_2 INVx1_ASAP7_75t_L + FIXED ( 5296 4000 ) FS ;
    - spare_010_invx1_3 INVx1_ASAP7_75t_L + FIXED ( 5458 4000 ) FS ;
    - spare_010_invx2_0 INVx2_ASAP7_75t_L + FIXED ( 5620 4000 ) FS ;
    - spare_010_invx2_1 INVx2_ASAP7_75t_L + FIXED ( 5836 4000 ) FS ;
    - spare_010_bufx2_0 BUFx2_ASAP7_75t_L + FIXED ( 6052 4000 ) FS ;
    - spare_010_bufx2_1 BUFx2_ASAP7_75t_L + FIXED ( 6322 4000 ) FS ;
    - spare_010_bufx4f_0 BUFx4f_ASAP7_75t_L + FIXED ( 6592 4000 ) FS ;
    - spare_010_bufx4f_1 BUFx4f_ASAP7_75t_L + FIXED ( 7024 4000 ) FS ;
    - spare_010_tielox1_0 TIELOx1_ASAP7_75t_L + FIXED ( 7456 4000 ) FS ;
    - spare_010_tiehix1_0 TIEHIx1_ASAP7_75t_L + FIXED ( 7618 4000 ) FS ;
    - spare_011_sdfhx1_0 SDFHx1_ASAP7_75t_L + FIXED ( 4000 23730 ) N ;
    - spare_011_nand2xp5_0 NAND2xp5_ASAP7_75t_L + FIXED ( 5350 23730 ) N ;
    - spare_011_nand2xp5_1 NAND2xp5_ASAP7_75t_L + FIXED ( 5566 23730 ) N ;
    - spare_011_nand2xp5_2 NAND2xp5_ASAP7_75t_L + FIXED ( 5782 23730 ) N ;
    - spare_011_nand2xp5_3 NAND2xp5_ASAP7_75t_L + FIXED ( 5998 23730 ) N ;
    - spare_011_nor2xp33_0 NOR2xp33_ASAP7_75t_L + FIXED ( 6214 23730 ) N ;
    - spare_011_nor2xp33_1 NOR2xp33_ASAP7_75t_L + FIXED ( 6430 23730 ) N ;
    - spare_011_nor2xp33_2 NOR2xp33_ASAP7_75t_L + FIXED ( 6646 23730 ) N ;
    - spare_011_nor2xp33_3 NOR2xp33_ASAP7_75t_L + FIXED ( 6862 23730 ) N ;
    - spare_011_aoi22xp5_0 AOI22xp5_ASAP7_75t_L + FIXED ( 7078 23730 ) N ;
    - spare_011_aoi22xp5_1 AOI22xp5_ASAP7_75t_L + FIXED ( 7402 23730 ) N ;
    - spare_011_oai22xp5_0 OAI22xp5_ASAP7_75t_L + FIXED ( 7726 23730 ) N ;
    - spare_011_oai22xp5_1 OAI22xp5_ASAP7_75t_L + FIXED ( 4000 24000 ) FS ;
    - spare_011_xnor2xp5_0 XNOR2xp5_ASAP7_75t_L + FIXED ( 4324 24000 ) FS ;
    - spare_011_xnor2xp5_1 XNOR2xp5_ASAP7_75t_L + FIXED ( 4810 24000 ) FS ;
    - spare_011_invx1_0 INVx1_ASAP7_75t_L + FIXED ( 5296 24000 ) FS ;
    - spare_011_invx1_1 INVx1_ASAP7_75t_L + FIXED ( 5458 24000 ) FS ;
    - spare_011_invx1_2 INVx1_ASAP7_75t_L + FIXED ( 5620 24000 ) FS ;
    - spare_011_invx1_3 INVx1_ASAP7_75t_L + FIXED ( 5782 24000 ) FS ;
    - spare_011_invx2_0 INVx2_ASAP7_75t_L + FIXED ( 5944 24000 ) FS ;
    - spare_011_invx2_1 INVx2_ASAP7_75t_L + FIXED ( 6160 24000 ) FS ;
    - spare_011_bufx2_0 BUFx2_ASAP7_75t_L + FIXED ( 6376 24000 ) FS ;
    - spare_011_bufx2_1 BUFx2_ASAP7_75t_L + FIXED ( 6646 24000 ) FS ;
    - spare_011_bufx4f_0 BUFx4f_ASAP7_75t_L + FIXED ( 6916 24000 ) FS ;
    - spare_011_bufx4f_1 BUFx4f_ASAP7_75t_L + FIXED ( 7348 24000 ) FS ;
    - spare_011_tielox1_0 TIELOx1_ASAP7_75t_L + FIXED ( 7780 24000 ) FS ;
    - spare_011_tiehix1_0 TIEHIx1_ASAP7_75t_L + FIXED ( 7942 24000 ) FS ;
    - spare_012_dffhqnx1_0 DFFHQNx1_ASAP7_75t_L + FIXED ( 38000 3730 ) N ;
    - spare_012_nand2xp5_0 NAND2xp5_ASAP7_75t_L + FIXED ( 39080 3730 ) N ;
    - spare_012_nand2xp5_1 NAND2xp5_ASAP7_75t_L + FIXED ( 39296 3730 ) N ;
    - spare_012_nand2xp5_2 NAND2xp5_ASAP7_75t_L + FIXED ( 39512 3730 ) N ;
    - spare_012_nand2xp5_3 NAND2xp5_ASAP7_75t_L + FIXED ( 39728 3730 ) N ;
    - spare_012_nor2xp33_0 NOR2xp33_ASAP7_75t_L + FIXED ( 39944 3730 ) N ;
    - spare_012_nor2xp33_1 NOR2xp33_ASAP7_75t_L + FIXED ( 40160 3730 ) N ;
    - spare_012_nor2xp33_2 NOR2xp33_ASAP7_75t_L + FIXED ( 40376 3730 ) N ;
    - spare_012_nor2xp33_3 NOR2xp33_ASAP7_75t_L + FIXED ( 40592 3730 ) N ;
    - spare_012_aoi22xp5_0 AOI22xp5_ASAP7_75t_L + FIXED ( 40808 3730 ) N ;
    - spare_012_aoi22xp5_1 AOI22xp5_ASAP7_75t_L + FIXED ( 41132 3730 ) N ;
    - spare_012_oai22xp5_0 OAI22xp5_ASAP7_75t_L + FIXED ( 41456 3730 ) N ;
    - spare_012_oai22xp5_1 OAI22xp5_ASAP7_75t_L + FIXED ( 41780 3730 ) N ;
    - spare_012_xnor2xp5_0 XNOR2xp5_ASAP7_75t_L + FIXED ( 38000 4000 ) FS ;
    - spare_012_xnor2xp5_1 XNOR2xp5_ASAP7_75t_L + FIXED ( 38486 4000 ) FS ;
    - spare_012_invx1_0 INVx1_ASAP7_75t_L + FIXED ( 38972 4000 ) FS ;
    - spare_012_invx1_1 INVx1_ASAP7_75t_L + FIXED ( 39134 4000 ) FS ;
    - spare_012_invx1_2 INVx1_ASAP7_75t_L + FIXED ( 39296 4000 ) FS ;
    - spare_012_invx1_3 INVx1_ASAP7_75t_L + FIXED ( 39458 4000 ) FS ;
    - spare_012_invx2_0 INVx2_ASAP7_75t_L + FIXED ( 39620 4000 ) FS ;
    - spare_012_invx2_1 INVx2_ASAP7_75t_L + FIXED ( 39836 4000 ) FS ;
    - spare_012_bufx2_0 BUFx2_ASAP7_75t_L + FIXED ( 40052 4000 ) FS ;
    - spare_012_bufx2_1 BUFx2_ASAP7_75t_L + FIXED ( 40322 4000 ) FS ;
    - spare_012_bufx4f_0 BUFx4f_ASAP7_75t_L + FIXED ( 40592 4000 ) FS ;
    - spare_012_bufx4f_1 BUFx4f_ASAP7_75t_L + FIXED ( 41024 4000 ) FS ;
    - spare_012_tielox1_0 TIELOx1_ASAP7_75t_L + FIXED ( 41456 4000 ) FS ;
    - spare_012_tiehix1_0 TIEHIx1_ASAP7_75t_L + FIXED ( 41618 4000 ) FS ;
    - spare_013_sdfhx1_0 SDFHx1_ASAP7_75t_L + FIXED ( 72000 23730 ) N ;
    - spare_013_nand2xp5_0 NAND2xp5_ASAP7_75t_L + FIXED ( 73350 23730 ) N ;
    - spare_013_nand2xp5_1 NAND2xp5_ASAP7_75t_L + FIXED ( 73566 23730 ) N ;
    - spare_013_nand2xp5_2 NAND2xp5_ASAP7_75t_L + FIXED ( 73782 23730 ) N ;
    - spare_013_nand2xp5_3 NAND2xp5_ASAP7_75t_L + FIXED ( 73998 23730 ) N ;
    - spare_013_nor2xp33_0 NOR2xp33_ASAP7_75t_L + FIXED ( 74214 23730 ) N ;
    - spare_013_nor2xp33_1 NOR2xp33_ASAP7_75t_L + FIXED ( 74430 23730 ) N ;
    - spare_013_nor2xp33_2 NOR2xp33_ASAP7_75t_L + FIXED ( 74646 23730 ) N ;
    - spare_013_nor2xp33_3 NOR2xp33_ASAP7_75t_L + FIXED ( 74862 23730 ) N ;
    - spare_013_aoi22xp5_0 AOI22xp5_ASAP7_75t_L + FIXED ( 75078 23730 ) N ;
    - spare_013_aoi22xp5_1 AOI22xp5_ASAP7_75t_L + FIXED ( 75402 23730 ) N ;
    - spare_013_oai22xp5_0 OAI22xp5_ASAP7_75t_L + FIXED ( 75726 23730 ) N ;
    - spare_013_oai22xp5_1 OAI22xp5_ASAP7_75t_L + FIXED ( 72000 24000 ) FS ;
    - spare_013_xnor2xp5_0 XNOR2xp5_ASAP7_75t_L + FIXED ( 72324 24000 ) FS ;
    - spare_013_xnor2xp5_1 XNOR2xp5_ASAP7_75t_L + FIXED ( 72810 24000 ) FS ;
    - spare_013_invx1_0 INVx1_ASAP7_75t_L + FIXED ( 73296 24000 ) FS ;
    - spare_013_invx1_1 INVx1_ASAP7_75t_L + FIXED ( 73458 24000 ) FS ;
    - spare_013_invx1_2 INVx1_ASAP7_75t_L + FIXED ( 73620 24000 ) FS ;
    - spare_013_invx1_3 INVx1_ASAP7_75t_L + FIXED ( 73782 24000 ) FS ;
    - spare_013_invx2_0 INVx2_ASAP7_75t_L + FIXED ( 73944 24000 ) FS ;
    - spare_013_invx2_1 INVx2_ASAP7_75t_L + FIXED ( 74160 24000 ) FS ;
    - spare_013_bufx2_0 BUFx2_ASAP7_75t_L + FIXED ( 74376 24000 ) FS ;
    - spare_013_bufx2_1 BUFx2_ASAP7_75t_L + FIXED ( 74646 24000 ) FS ;
    - spare_013_bufx4f_0 BUFx4f_ASAP7_75t_L + FIXED ( 74916 24000 ) FS ;
    - spare_013_bufx4f_1 BUFx4f_ASAP7_75t_L + FIXED ( 75348 24000 ) FS ;
    - spare_013_tielox1_0 TIELOx1_ASAP7_75t_L + FIXED ( 75780 24000 ) FS ;
    - spare_013_tiehix1_0 TIEHIx1_ASAP7_75t_L + FIXED ( 75942 24000 ) FS ;
END COMPONENTS
NETS 26 ;
    - spare_000_lo ( spare_000_dffhqnx1_0 CLK ) ( spare_000_dffhqnx1_0 D ) ( spare_000_nand2xp5_0 A ) ( spare_000_nand2xp5_0 B ) ( spare_000_nand2xp5_1 A ) ( spare_000_nand2xp5_1 B ) ( spare_000_nor2xp33_0 A ) ( spare_000_nor2xp33_0 B ) ( spare_000_nor2xp33_1 A ) ( spare_000_nor2xp33_1 B ) ( spare_000_aoi22xp5_0 A1 ) ( spare_000_aoi22xp5_0 A2 ) ( spare_000_aoi22xp5_0 B1 ) ( spare_000_aoi22xp5_0 B2 ) ( spare_000_oai22xp5_0 A1 ) ( spare_000_oai22xp5_0 A2 ) ( spare_000_oai22xp5_0 B1 ) ( spare_000_oai22xp5_0 B2 ) ( spare_000_xnor2xp5_0 A ) ( spare_000_xnor2xp5_0 B ) ( spare_000_invx1_0 A ) ( spare_000_invx1_1 A ) ( spare_000_invx2_0 A ) ( spare_000_bufx2_0 A ) ( spare_000_bufx4f_0 A ) ( spare_000_tielox1_0 L ) + USE SIGNAL ;
    - spare_000_hi ( spare_000_tiehix1_0 H ) + USE SIGNAL ;
    - spare_001_lo ( spare_001_sdfhx1_0 CLK ) ( spare_001_sdfhx1_0 D ) ( spare_001_sdfhx1_0 SE ) ( spare_001_sdfhx1_0 SI ) ( spare_001_nand2xp5_0 A ) ( spare_001_nand2xp5_0 B ) ( spare_001_nand2xp5_1 A ) ( spare_001_nand2xp5_1 B ) ( spare_001_nor2xp33_0 A ) ( spare_001_nor2xp33_0 B ) ( spare_001_nor2xp33_1 A ) ( spare_001_nor2xp33_1 B ) ( spare_001_aoi22xp5_0 A1 ) ( spare_001_aoi22xp5_0 A2 ) ( spare_001_aoi22xp5_0 B1 ) ( spare_001_aoi22xp5_0 B2 ) ( spare_001_oai22xp5_0 A1 ) ( spare_001_oai22xp5_0 A2 ) ( spare_001_oai22xp5_0 B1 ) ( spare_001_oai22xp5_0 B2 ) ( spare_001_xnor2xp5_0 A ) ( spare_001_xnor2xp5_0 B ) ( spare_001_invx1_0 A ) ( spare_001_invx1_1 A ) ( spare_001_invx2_0 A ) ( spare_001_bufx2_0 A ) ( spare_001_bufx4f_0 A ) ( spare_001_tielox1_0 L ) + USE SIGNAL ;
    - spare_001_hi ( spare_001_tiehix1_0 H ) + USE SIGNAL ;
    - spare_002_lo ( spare_002_dffhqnx1_0 CLK ) ( spare_002_dffhqnx1_0 D ) ( spare_002_nand2xp5_0 A ) ( spare_002_nand2xp5_0 B ) ( spare_002_nand2xp5_1 A ) ( spare_002_nand2xp5_1 B ) ( spare_002_nor2xp33_0 A ) ( spare_002_nor2xp33_0 B ) ( spare_002_nor2xp33_1 A ) ( spare_002_nor2xp33_1 B ) ( spare_002_aoi22xp5_0 A1 ) ( spare_002_aoi22xp5_0 A2 ) ( spare_002_aoi22xp5_0 B1 ) ( spare_002_aoi22xp5_0 B2 ) ( spare_002_oai22xp5_0 A1 ) ( spare_002_oai22xp5_0 A2 ) ( spare_002_oai22xp5_0 B1 ) ( spare_002_oai22xp5_0 B2 ) ( spare_002_xnor2xp5_0 A ) ( spare_002_xnor2xp5_0 B ) ( spare_002_invx1_0 A ) ( spare_002_invx1_1 A ) ( spare_002_invx2_0 A ) ( spare_002_bufx2_0 A ) ( spare_002_bufx4f_0 A ) ( spare_002_tielox1_0 L ) + USE SIGNAL ;
    - spare_002_hi ( spare_002_tiehix1_0 H ) + USE SIGNAL ;
    - spare_003_lo ( spare_003_sdfhx1_0 CLK ) ( spare_003_sdfhx1_0 D ) ( spare_003_sdfhx1_0 SE ) ( spare_003_sdfhx1_0 SI ) ( spare_003_nand2xp5_0 A ) ( spare_003_nand2xp5_0 B ) ( spare_003_nand2xp5_1 A ) ( spare_003_nand2xp5_1 B ) ( spare_003_nor2xp33_0 A ) ( spare_003_nor2xp33_0 B ) ( spare_003_nor2xp33_1 A ) ( spare_003_nor2xp33_1 B ) ( spare_003_aoi22xp5_0 A1 ) ( spare_003_aoi22xp5_0 A2 ) ( spare_003_aoi22xp5_0 B1 ) ( spare_003_aoi22xp5_0 B2 ) ( spare_003_oai22xp5_0 A1 ) ( spare_003_oai22xp5_0 A2 ) ( spare_003_oai22xp5_0 B1 ) ( spare_003_oai22xp5_0 B2 ) ( spare_003_xnor2xp5_0 A ) ( spare_003_xnor2xp5_0 B ) ( spare_003_invx1_0 A ) ( spare_003_invx1_1 A ) ( spare_003_invx2_0 A ) ( spare_003_bufx2_0 A ) ( spare_003_bufx4f_0 A ) ( spare_003_tielox1_0 L ) + USE SIGNAL ;
    - spare_003_hi ( spare_003_tiehix1_0 H ) + USE SIGNAL ;
    - spare_005_lo ( spare_005_sdfhx1_0 CLK ) ( spare_005_sdfhx1_0 D ) ( spare_005_sdfhx1_0 SE ) ( spare_005_sdfhx1_0 SI ) ( spare_005_nand2xp5_0 A ) ( spare_005_nand2xp5_0 B ) ( spare_005_nand2xp5_1 A ) ( spare_005_nand2xp5_1 B ) ( spare_005_nor2xp33_0 A ) ( spare_005_nor2xp33_0 B ) ( spare_005_nor2xp33_1 A ) ( spare_005_nor2xp33_1 B ) ( spare_005_aoi22xp5_0 A1 ) ( spare_005_aoi22xp5_0 A2 ) ( spare_005_aoi22xp5_0 B1 ) ( spare_005_aoi22xp5_0 B2 ) ( spare_005_oai22xp5_0 A1 ) ( spare_005_oai22xp5_0 A2 ) ( spare_005_oai22xp5_0 B1 ) ( spare_005_oai22xp5_0 B2 ) ( spare_005_xnor2xp5_0 A ) ( spare_005_xnor2xp5_0 B ) ( spare_005_invx1_0 A ) ( spare_005_invx1_1 A ) ( spare_005_invx2_0 A ) ( spare_005_bufx2_0 A ) ( spare_005_bufx4f_0 A ) ( spare_005_tielox1_0 L ) + USE SIGNAL ;
    - spare_005_hi ( spare_005_tiehix1_0 H ) + USE SIGNAL ;
    - spare_006_lo ( spare_006_dffhqnx1_0 CLK ) ( spare_006_dffhqnx1_0 D ) ( spare_006_nand2xp5_0 A ) ( spare_006_nand2xp5_0 B ) ( spare_006_nand2xp5_1 A ) ( spare_006_nand2xp5_1 B ) ( spare_006_nor2xp33_0 A ) ( spare_006_nor2xp33_0 B ) ( spare_006_nor2xp33_1 A ) ( spare_006_nor2xp33_1 B ) ( spare_006_aoi22xp5_0 A1 ) ( spare_006_aoi22xp5_0 A2 ) ( spare_006_aoi22xp5_0 B1 ) ( spare_006_aoi22xp5_0 B2 ) ( spare_006_oai22xp5_0 A1 ) ( spare_006_oai22xp5_0 A2 ) ( spare_006_oai22xp5_0 B1 ) ( spare_006_oai22xp5_0 B2 ) ( spare_006_xnor2xp5_0 A ) ( spare_006_xnor2xp5_0 B ) ( spare_006_invx1_0 A ) ( spare_006_invx1_1 A ) ( spare_006_invx2_0 A ) ( spare_006_bufx2_0 A ) ( spare_006_bufx4f_0 A ) ( spare_006_tielox1_0 L ) + USE SIGNAL ;
    - spare_006_hi ( spare_006_tiehix1_0 H ) + USE SIGNAL ;
    - spare_007_lo ( spare_007_sdfhx1_0 CLK ) ( spare_007_sdfhx1_0 D ) ( spare_007_sdfhx1_0 SE ) ( spare_007_sdfhx1_0 SI ) ( spare_007_nand2xp5_0 A ) ( spare_007_nand2xp5_0 B ) ( spare_007_nand2xp5_1 A ) ( spare_007_nand2xp5_1 B ) ( spare_007_nor2xp33_0 A ) ( spare_007_nor2xp33_0 B ) ( spare_007_nor2xp33_1 A ) ( spare_007_nor2xp33_1 B ) ( spare_007_aoi22xp5_0 A1 ) ( spare_007_aoi22xp5_0 A2 ) ( spare_007_aoi22xp5_0 B1 ) ( spare_007_aoi22xp5_0 B2 ) ( spare_007_oai22xp5_0 A1 ) ( spare_007_oai22xp5_0 A2 ) ( spare_007_oai22xp5_0 B1 ) ( spare_007_oai22xp5_0 B2 ) ( spare_007_xnor2xp5_0 A ) ( spare_007_xnor2xp5_0 B ) ( spare_007_invx1_0 A ) ( spare_007_invx1_1 A ) ( spare_007_invx2_0 A ) ( spare_007_bufx2_0 A ) ( spare_007_bufx4f_0 A ) ( spare_007_tielox1_0 L ) + USE SIGNAL ;
    - spare_007_hi ( spare_007_tiehix1_0 H ) + USE SIGNAL ;
    - spare_008_lo ( spare_008_dffhqnx1_0 CLK ) ( spare_008_dffhqnx1_0 D ) ( spare_008_nand2xp5_0 A ) ( spare_008_nand2xp5_0 B ) ( spare_008_nand2xp5_1 A ) ( spare_008_nand2xp5_1 B ) ( spare_008_nor2xp33_0 A ) ( spare_008_nor2xp33_0 B ) ( spare_008_nor2xp33_1 A ) ( spare_008_nor2xp33_1 B ) ( spare_008_aoi22xp5_0 A1 ) ( spare_008_aoi22xp5_0 A2 ) ( spare_008_aoi22xp5_0 B1 ) ( spare_008_aoi22xp5_0 B2 ) ( spare_008_oai22xp5_0 A1 ) ( spare_008_oai22xp5_0 A2 ) ( spare_008_oai22xp5_0 B1 ) ( spare_008_oai22xp5_0 B2 ) ( spare_008_xnor2xp5_0 A ) ( spare_008_xnor2xp5_0 B ) ( spare_008_invx1_0 A ) ( spare_008_invx1_1 A ) ( spare_008_invx2_0 A ) ( spare_008_bufx2_0 A ) ( spare_008_bufx4f_0 A ) ( spare_008_tielox1_0 L ) + USE SIGNAL ;
    - spare_008_hi ( spare_008_tiehix1_0 H ) + USE SIGNAL ;
    - spare_009_lo ( spare_009_sdfhx1_0 CLK ) ( spare_009_sdfhx1_0 D ) ( spare_009_sdfhx1_0 SE ) ( spare_009_sdfhx1_0 SI ) ( spare_009_nand2xp5_0 A ) ( spare_009_nand2xp5_0 B ) ( spare_009_nand2xp5_1 A ) ( spare_009_nand2xp5_1 B ) ( spare_009_nor2xp33_0 A ) ( spare_009_nor2xp33_0 B ) ( spare_009_nor2xp33_1 A ) ( spare_009_nor2xp33_1 B ) ( spare_009_aoi22xp5_0 A1 ) ( spare_009_aoi22xp5_0 A2 ) ( spare_009_aoi22xp5_0 B1 ) ( spare_009_aoi22xp5_0 B2 ) ( spare_009_oai22xp5_0 A1 ) ( spare_009_oai22xp5_0 A2 ) ( spare_009_oai22xp5_0 B1 ) ( spare_009_oai22xp5_0 B2 ) ( spare_009_xnor2xp5_0 A ) ( spare_009_xnor2xp5_0 B ) ( spare_009_invx1_0 A ) ( spare_009_invx1_1 A ) ( spare_009_invx2_0 A ) ( spare_009_bufx2_0 A ) ( spare_009_bufx4f_0 A ) ( spare_009_tielox1_0 L ) + USE SIGNAL ;
    - spare_009_hi ( spare_009_tiehix1_0 H ) + USE SIGNAL ;
    - spare_010_lo ( spare_010_dffhqnx1_0 CLK ) ( spare_010_dffhqnx1_0 D ) ( spare_010_nand2xp5_0 A ) ( spare_010_nand2xp5_0 B ) ( spare_010_nand2xp5_1 A ) ( spare_010_nand2xp5_1 B ) ( spare_010_nand2xp5_2 A ) ( spare_010_nand2xp5_2 B ) ( spare_010_nand2xp5_3 A ) ( spare_010_nand2xp5_3 B ) ( spare_010_nor2xp33_0 A ) ( spare_010_nor2xp33_0 B ) ( spare_010_nor2xp33_1 A ) ( spare_010_nor2xp33_1 B ) ( spare_010_nor2xp33_2 A ) ( spare_010_nor2xp33_2 B ) ( spare_010_nor2xp33_3 A ) ( spare_010_nor2xp33_3 B ) ( spare_010_aoi22xp5_0 A1 ) ( spare_010_aoi22xp5_0 A2 ) ( spare_010_aoi22xp5_0 B1 ) ( spare_010_aoi22xp5_0 B2 ) ( spare_010_aoi22xp5_1 A1 ) ( spare_010_aoi22xp5_1 A2 ) ( spare_010_aoi22xp5_1 B1 ) ( spare_010_aoi22xp5_1 B2 ) ( spare_010_oai22xp5_0 A1 ) ( spare_010_oai22xp5_0 A2 ) ( spare_010_oai22xp5_0 B1 ) ( spare_010_oai22xp5_0 B2 ) ( spare_010_oai22xp5_1 A1 ) ( spare_010_oai22xp5_1 A2 ) ( spare_010_oai22xp5_1 B1 ) ( spare_010_oai22xp5_1 B2 ) ( spare_010_xnor2xp5_0 A ) ( spare_010_xnor2xp5_0 B ) ( spare_010_xnor2xp5_1 A ) ( spare_010_xnor2xp5_1 B ) ( spare_010_invx1_0 A ) ( spare_010_invx1_1 A ) ( spare_010_invx1_2 A ) ( spare_010_invx1_3 A ) ( spare_010_invx2_0 A ) ( spare_010_invx2_1 A ) ( spare_010_bufx2_0 A ) ( spare_010_bufx2_1 A ) ( spare_010_bufx4f_0 A ) ( spare_010_bufx4f_1 A ) ( spare_010_tielox1_0 L ) + USE SIGNAL ;
    - spare_010_hi ( spare_010_tiehix1_0 H ) + USE SIGNAL ;
    - spare_011_lo ( spare_011_sdfhx1_0 CLK ) ( spare_011_sdfhx1_0 D ) ( spare_011_sdfhx1_0 SE ) ( spare_011_sdfhx1_0 SI ) ( spare_011_nand2xp5_0 A ) ( spare_011_nand2xp5_0 B ) ( spare_011_nand2xp5_1 A ) ( spare_011_nand2xp5_1 B ) ( spare_011_nand2xp5_2 A ) ( spare_011_nand2xp5_2 B ) ( spare_011_nand2xp5_3 A ) ( spare_011_nand2xp5_3 B ) ( spare_011_nor2xp33_0 A ) ( spare_011_nor2xp33_0 B ) ( spare_011_nor2xp33_1 A ) ( spare_011_nor2xp33_1 B ) ( spare_011_nor2xp33_2 A ) ( spare_011_nor2xp33_2 B ) ( spare_011_nor2xp33_3 A ) ( spare_011_nor2xp33_3 B ) ( spare_011_aoi22xp5_0 A1 ) ( spare_011_aoi22xp5_0 A2 ) ( spare_011_aoi22xp5_0 B1 ) ( spare_011_aoi22xp5_0 B2 ) ( spare_011_aoi22xp5_1 A1 ) ( spare_011_aoi22xp5_1 A2 ) ( spare_011_aoi22xp5_1 B1 ) ( spare_011_aoi22xp5_1 B2 ) ( spare_011_oai22xp5_0 A1 ) ( spare_011_oai22xp5_0 A2 ) ( spare_011_oai22xp5_0 B1 ) ( spare_011_oai22xp5_0 B2 ) ( spare_011_oai22xp5_1 A1 ) ( spare_011_oai22xp5_1 A2 ) ( spare_011_oai22xp5_1 B1 ) ( spare_011_oai22xp5_1 B2 ) ( spare_011_xnor2xp5_0 A ) ( spare_011_xnor2xp5_0 B ) ( spare_011_xnor2xp5_1 A ) ( spare_011_xnor2xp5_1 B ) ( spare_011_invx1_0 A ) ( spare_011_invx1_1 A ) ( spare_011_invx1_2 A ) ( spare_011_invx1_3 A ) ( spare_011_invx2_0 A ) ( spare_011_invx2_1 A ) ( spare_011_bufx2_0 A ) ( spare_011_bufx2_1 A ) ( spare_011_bufx4f_0 A ) ( spare_011_bufx4f_1 A ) ( spare_011_tielox1_0 L ) + USE SIGNAL ;
    - spare_011_hi ( spare_011_tiehix1_0 H ) + USE SIGNAL ;
    - spare_012_lo ( spare_012_dffhqnx1_0 CLK ) ( spare_012_dffhqnx1_0 D ) ( spare_012_nand2xp5_0 A ) ( spare_012_nand2xp5_0 B ) ( spare_012_nand2xp5_1 A ) ( spare_012_nand2xp5_1 B ) ( spare_012_nand2xp5_2 A ) ( spare_012_nand2xp5_2 B ) ( spare_012_nand2xp5_3 A ) ( spare_012_nand2xp5_3 B ) ( spare_012_nor2xp33_0 A ) ( spare_012_nor2xp33_0 B ) ( spare_012_nor2xp33_1 A ) ( spare_012_nor2xp33_1 B ) ( spare_012_nor2xp33_2 A ) ( spare_012_nor2xp33_2 B ) ( spare_012_nor2xp33_3 A ) ( spare_012_nor2xp33_3 B ) ( spare_012_aoi22xp5_0 A1 ) ( spare_012_aoi22xp5_0 A2 ) ( spare_012_aoi22xp5_0 B1 ) ( spare_012_aoi22xp5_0 B2 ) ( spare_012_aoi22xp5_1 A1 ) ( spare_012_aoi22xp5_1 A2 ) ( spare_012_aoi22xp5_1 B1 ) ( spare_012_aoi22xp5_1 B2 ) ( spare_012_oai22xp5_0 A1 ) ( spare_012_oai22xp5_0 A2 ) ( spare_012_oai22xp5_0 B1 ) ( spare_012_oai22xp5_0 B2 ) ( spare_012_oai22xp5_1 A1 ) ( spare_012_oai22xp5_1 A2 ) ( spare_012_oai22xp5_1 B1 ) ( spare_012_oai22xp5_1 B2 ) ( spare_012_xnor2xp5_0 A ) ( spare_012_xnor2xp5_0 B ) ( spare_012_xnor2xp5_1 A ) ( spare_012_xnor2xp5_1 B ) ( spare_012_invx1_0 A ) ( spare_012_invx1_1 A ) ( spare_012_invx1_2 A ) ( spare_012_invx1_3 A ) ( spare_012_invx2_0 A ) ( spare_012_invx2_1 A ) ( spare_012_bufx2_0 A ) ( spare_012_bufx2_1 A ) ( spare_012_bufx4f_0 A ) ( spare_012_bufx4f_1 A ) ( spare_012_tielox1_0 L ) + USE SIGNAL ;
    - spare_012_hi ( spare_012_tiehix1_0 H ) + USE SIGNAL ;
    - spare_013_lo ( spare_013_sdfhx1_0 CLK ) ( spare_013_sdfhx1_0 D ) ( spare_013_sdfhx1_0 SE ) ( spare_013_sdfhx1_0 SI ) ( spare_013_nand2xp5_0 A ) ( spare_013_nand2xp5_0 B ) ( spare_013_nand2xp5_1 A ) ( spare_013_nand2xp5_1 B ) ( spare_013_nand2xp5_2 A ) ( spare_013_nand2xp5_2 B ) ( spare_013_nand2xp5_3 A ) ( spare_013_nand2xp5_3 B ) ( spare_013_nor2xp33_0 A ) ( spare_013_nor2xp33_0 B ) ( spare_013_nor2xp33_1 A ) ( spare_013_nor2xp33_1 B ) ( spare_013_nor2xp33_2 A ) ( spare_013_nor2xp33_2 B ) ( spare_013_nor2xp33_3 A ) ( spare_013_nor2xp33_3 B ) ( spare_013_aoi22xp5_0 A1 ) ( spare_013_aoi22xp5_0 A2 ) ( spare_013_aoi22xp5_0 B1 ) ( spare_013_aoi22xp5_0 B2 ) ( spare_013_aoi22xp5_1 A1 ) ( spare_013_aoi22xp5_1 A2 ) ( spare_013_aoi22xp5_1 B1 ) ( spare_013_aoi22xp5_1 B2 ) ( spare_013_oai22xp5_0 A1 ) ( spare_013_oai22xp5_0 A2 ) ( spare_013_oai22xp5_0 B1 ) ( spare_013_oai22xp5_0 B2 ) ( spare_013_oai22xp5_1 A1 ) ( spare_013_oai22xp5_1 A2 ) ( spare_013_oai22xp5_1 B1 ) ( spare_013_oai22xp5_1 B2 ) ( spare_013_xnor2xp5_0 A ) ( spare_013_xnor2xp5_0 B ) ( spare_013_xnor2xp5_1 A ) ( spare_013_xnor2xp5_1 B ) ( spare_013_invx1_0 A ) ( spare_013_invx1_1 A ) ( spare_013_invx1_2 A ) ( spare_013_invx1_3 A ) ( spare_013_invx2_0 A ) ( spare_013_invx2_1 A ) ( spare_013_bufx2_0 A ) ( spare_013_bufx2_1 A ) ( spare_013_bufx4f_0 A ) ( spare_013_bufx4f_1 A ) ( spare_013_tielox1_0 L ) + USE SIGNAL ;
    - spare_013_hi ( spare_013_tiehix1_0 H ) + USE SIGNAL ;
END NETS
END DESIGN
