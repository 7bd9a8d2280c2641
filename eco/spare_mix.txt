# kind     function  cell                 count
full       INV       INVxp33_ASAP7_75t_L  1
full       INV       INVx2_ASAP7_75t_L    1
full       NAND2     NAND2xp5_ASAP7_75t_L 2
full       NOR2      NOR2xp33_ASAP7_75t_L 2
full       AND2      AND2x2_ASAP7_75t_L   1
full       OR2       OR2x2_ASAP7_75t_L    1
full       XNOR2     XNOR2xp5_ASAP7_75t_L 1
full       AO22      AO22x1_ASAP7_75t_L   1
full       AO32      AO32x1_ASAP7_75t_L   1
full       OAI22     OAI22xp33_ASAP7_75t_L 1
full       BUF       BUFx2_ASAP7_75t_L    1
full       HB1       HB1xp67_ASAP7_75t_L  3
full       SDFH      SDFHx1_ASAP7_75t_L   1
full       TIELO     TIELOx1_ASAP7_75t_L  2
channel    INV       INVxp33_ASAP7_75t_L  1
channel    INV       INVx2_ASAP7_75t_L    1
channel    NAND2     NAND2xp5_ASAP7_75t_L 1
channel    NOR2      NOR2xp33_ASAP7_75t_L 1
channel    BUF       BUFx2_ASAP7_75t_L    1
channel    HB1       HB1xp67_ASAP7_75t_L  3
channel    TIELO     TIELOx1_ASAP7_75t_L  1
