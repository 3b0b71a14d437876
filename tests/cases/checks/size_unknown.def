# Bad input of flow/size_table.py with the synthesized netlist: eco_spare_0 is
# of no kind that the layout stages add, so the table must not be written
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wfp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3048960 771120 ) ;
COMPONENTS 4 ;
    - _041328_ sg13g2_a22oi_1 + PLACED ( 48000 37800 ) N ;
    - hold19081 sg13g2_buf_1 + PLACED ( 52800 37800 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 4800 3780 ) N ;
    - eco_spare_0 sg13g2_buf_2 + PLACED ( 57600 37800 ) N ;
END COMPONENTS
END DESIGN
