# Bad input of scripts/eco_changes.py: a DEF that has components but no
# NETS section, which the listing must refuse.
VERSION 5.8 ;
DESIGN uoq ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
- u_bank0.u_write_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 15552 83970 ) FS ;
END COMPONENTS
END DESIGN
