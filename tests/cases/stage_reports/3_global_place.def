VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unakite_lsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 80000 ) ;
COMPONENTS 3 ;
    - u_completion.g_ram\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 10800 8640 ) MY ;
    - u_completion.g_ram\[1\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 12960 30240 ) R0 ;
    - u_queue.pick_valid_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 40000 ) N ;
END COMPONENTS
END DESIGN
