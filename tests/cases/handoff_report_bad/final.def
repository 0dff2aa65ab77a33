# ------------------------------------------------------------------------------
# final.def    Stand-in layout of the bad report case
# ------------------------------------------------------------------------------

VERSION 5.8 ;
DESIGN flit_tracer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 158166 158220 ) ;
END DESIGN
