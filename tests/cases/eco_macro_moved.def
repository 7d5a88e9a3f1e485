# expect: macro place
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 231606 166320 ) ;
COMPONENTS 10 ;
    - u_allocator.bitmap.sram fakeram7_256x32 + FIXED ( 70146 103200 ) N ;
    - u_lookup.g_way\[0\].u_way.sram fakeram7_256x34 + FIXED ( 82836 89376 ) FN ;
    - u_lookup.g_way\[1\].u_way.sram fakeram7_256x34 + FIXED ( 121770 89376 ) N ;
    - u_node_store.g_bank\[0\].u_bank.sram fakeram_256x128 + FIXED ( 43362 1104 ) FN ;
    - u_node_store.g_bank\[1\].u_bank.sram fakeram_256x128 + FIXED ( 80082 1104 ) N ;
    - u_node_store.g_bank\[2\].u_bank.sram fakeram_256x128 + FIXED ( 116802 1104 ) FN ;
    - u_node_store.g_bank\[3\].u_bank.sram fakeram_256x128 + FIXED ( 153522 1104 ) N ;
    - u_ownership.own_bank\[0\].memory.sram fakeram_256x128 + FIXED ( 22302 81216 ) FN ;
    - u_ownership.own_bank\[1\].memory.sram fakeram_256x128 + FIXED ( 192510 81216 ) N ;
    - u_ownership.tags.sram fakeram7_64x256 + FIXED ( 136080 98400 ) FN ;
END COMPONENTS
END DESIGN
