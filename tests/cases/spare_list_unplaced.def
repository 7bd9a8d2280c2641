VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN uoq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;

COMPONENTS 30 ;
    - _0101_ NAND2xp33_ASAP7_75t_L + PLACED ( 10044 9720 ) N ;
    - _0102_ AO21x1_ASAP7_75t_L + PLACED ( 12204 9990 ) FS ;
    - _0103_ INVx1_ASAP7_75t_SL + PLACED ( 16524 11070 ) FS ;
    - u_apb.rdata_reg_3_ DFFHQNx1_ASAP7_75t_L + PLACED ( 24084 14040 ) N ;
    - hold201 HB1xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 4104 5400 ) N ;
    - output12 BUFx4f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 4104 2700 ) N ;
    - TAP_36_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 540 10260 ) N ;
    - TAP_36_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 64800 10260 ) N ;
    - FILLER_36_40 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 60000 10260 ) N ;
    - FILLER_37_41 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 70038 10530 ) FS ;
    - u_bank0.u_ram fakeregfile_64x64 + FIXED ( 50220 540 ) N ;
    - spare_00_INV_0 INVxp33_ASAP7_75t_L + SOURCE USER + PLACED ( 10044 10260 ) N ;
    - spare_00_INV_1 INVx2_ASAP7_75t_L + SOURCE USER + PLACED ( 10206 10260 ) N ;
    - spare_00_NAND2_0 NAND2xp5_ASAP7_75t_L + SOURCE USER + PLACED ( 10422 10260 ) N ;
    - spare_00_NAND2_1 NAND2xp5_ASAP7_75t_L + SOURCE USER + PLACED ( 10638 10260 ) N ;
    - spare_00_NOR2_0 NOR2xp33_ASAP7_75t_L + SOURCE USER + PLACED ( 10854 10260 ) N ;
    - spare_00_NOR2_1 NOR2xp33_ASAP7_75t_L + SOURCE USER + PLACED ( 11070 10260 ) N ;
    - spare_00_AND2_0 AND2x2_ASAP7_75t_L + SOURCE USER + UNPLACED ;
    - spare_00_OR2_0 OR2x2_ASAP7_75t_L + SOURCE USER + PLACED ( 11610 10260 ) N ;
    - spare_00_XNOR2_0 XNOR2xp5_ASAP7_75t_L + SOURCE USER + PLACED ( 11934 10260 ) N ;
    - spare_00_AO22_0 AO22x1_ASAP7_75t_L + SOURCE USER + PLACED ( 12420 10260 ) N ;
    - spare_00_AO32_0 AO32x1_ASAP7_75t_L + SOURCE USER + PLACED ( 10044 10530 ) FS ;
    - spare_00_OAI22_0 OAI22xp33_ASAP7_75t_L + SOURCE USER + PLACED ( 10476 10530 ) FS ;
    - spare_00_BUF_0 BUFx2_ASAP7_75t_L + SOURCE USER + PLACED ( 10800 10530 ) FS ;
    - spare_00_HB1_0 HB1xp67_ASAP7_75t_L + SOURCE USER + PLACED ( 11070 10530 ) FS ;
    - spare_00_HB1_1 HB1xp67_ASAP7_75t_L + SOURCE USER + PLACED ( 11286 10530 ) FS ;
    - spare_00_HB1_2 HB1xp67_ASAP7_75t_L + SOURCE USER + PLACED ( 11502 10530 ) FS ;
    - spare_00_SDFH_0 SDFHx1_ASAP7_75t_L + SOURCE USER + PLACED ( 11718 10530 ) FS ;
    - spare_00_TIELO_0 TIELOx1_ASAP7_75t_L + SOURCE USER + PLACED ( 13068 10530 ) FS ;
    - spare_00_TIELO_1 TIELOx1_ASAP7_75t_L + SOURCE USER + PLACED ( 13230 10530 ) FS ;
END COMPONENTS

END DESIGN
