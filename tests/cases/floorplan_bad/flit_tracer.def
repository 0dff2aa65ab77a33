# ------------------------------------------------------------------------------
# flit_tracer.def    Hand-made placed layout that breaks the floorplan rules
# ------------------------------------------------------------------------------
# Run: python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/flit_tracer.def
#        --settings tests/cases/floorplan_bad/settings.tcl --sdc tests/cases/floorplan_bad/flow.sdc
# It must end in FAIL. Faults: utilization above the case's 30% limit, one
# macro out of the south row and turned E, the other without a blockage on its
# pin channel, a pin on the wrong edge, one on the south edge, one on the wrong layer, a
# chain that ends on a flop fed from pclk, scan flops without scan_en or in
# no chain, and signal routing up to M8 in the settings.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flit_tracer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 48600 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 48870 FS DO 660 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_rx_mirror.gen_bank\[0\].u_macro fakeregfile_128x64 + FIXED ( 8160 2160 ) N ;
    - u_tx_mirror.gen_bank\[0\].u_macro fakeregfile_128x64 + FIXED ( 2160 38000 ) E ;
    - chain_first SDFHx1_ASAP7_75t_L + PLACED ( 20000 48600 ) N ;
    - chain_last SDFHx1_ASAP7_75t_L + PLACED ( 24000 48870 ) FS ;
    - apb_source SDFHx1_ASAP7_75t_L + PLACED ( 28000 48600 ) N ;
    - sync_gate NOR2xp33_ASAP7_75t_L + PLACED ( 27000 48870 ) FS ;
END COMPONENTS
PINS 7 ;
    - clk_adp + NET clk_adp + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 16 30000 ) N ;
    - rx_in_data[0] + NET rx_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 39988 30048 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 59988 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 22000 59988 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 24000 12 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 26000 59988 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 8000 59988 ) N ;
END PINS
NETS 8 ;
    - clk_adp ( PIN clk_adp ) ( chain_first CLK ) ( chain_last CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain_first SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SI ) + USE SIGNAL ;
    - chain_link ( chain_first QN ) ( chain_last SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_last QN ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( apb_source CLK ) + USE SIGNAL ;
    - apb_level ( apb_source QN ) ( sync_gate A ) + USE SIGNAL ;
    - sync_data ( sync_gate Y ) ( chain_last D ) + USE SIGNAL ;
END NETS
END DESIGN
