# ============================================================================
# raised_copy.def  North copy one row (0.27 um) above the abutment
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsse_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 328320 406080 ) ;

COMPONENTS 2 ;
    - u_copy0 rsse + FIXED ( 8640 8640 ) N ;
    - u_copy1 rsse + FIXED ( 8640 203310 ) N ;
END COMPONENTS

NETS 3 ;
    - mid_core_clk ( u_copy1 core_clk ) ( u_copy0 core_clk_out ) + USE CLOCK ;
    - mid_ring_out[0] ( u_copy1 ring_in[0] ) ( u_copy0 ring_out[0] ) + USE SIGNAL ;
    - mid_sync ( u_copy1 sync_in ) ( u_copy0 sync_out ) + USE SIGNAL ;
END NETS

END DESIGN
