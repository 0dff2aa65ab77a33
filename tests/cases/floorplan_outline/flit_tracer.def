# ------------------------------------------------------------------------------
# flit_tracer.def    Hand-made layout on the outline sized before freeze
# ------------------------------------------------------------------------------
# Run: python3 scripts/check_floorplan.py --def tests/cases/floorplan_outline/flit_tracer.def
#        --settings tests/cases/floorplan_outline/settings.tcl --sdc tests/cases/floorplan_outline/flow.sdc
# It must end in FAIL, and only on the outline. The die (160.866 um by
# 160.920 um) and the rows are those that sizing from the cell area gave for the
# first layout. The macro pair, its blockage, the chain and the pin layers keep
# to the rules. Faults: the die, rows that run past the frozen core to the east
# and north, a flop in the top row outside the frozen core, and pins on the
# larger die's north and east edges.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flit_tracer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160866 160920 ) ;
ROW ROW_127 asap7sc7p5t 2160 36450 FS DO 2899 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 2160 36720 N DO 2899 BY 1 STEP 54 0 ;
ROW ROW_578 asap7sc7p5t 2160 158220 N DO 2899 BY 1 STEP 54 0 ;
ROW ROW_579 asap7sc7p5t 2160 158490 FS DO 2899 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_rx_mirror.gen_bank\[0\].memory.regfile fakeregfile_128x64 + FIXED ( 2160 2160 ) FN ;
    - u_rx_mirror.gen_bank\[1\].memory.regfile fakeregfile_128x64 + FIXED ( 18520 2160 ) N ;
    - chain_first SDFHx1_ASAP7_75t_L + PLACED ( 60000 36720 ) N ;
    - chain_last SDFHx1_ASAP7_75t_L + PLACED ( 80000 158490 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk_adp + NET clk_adp + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 16 80000 ) N ;
    - rx_out_data[0] + NET rx_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 160854 80048 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 160908 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 62000 160908 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 64000 160908 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 2160 2160 ) ( 158706 36450 ) ;
END BLOCKAGES
NETS 5 ;
    - clk_adp ( PIN clk_adp ) ( chain_first CLK ) ( chain_last CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain_first SE ) ( chain_last SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SI ) + USE SIGNAL ;
    - chain_link ( chain_first QN ) ( chain_last SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_last QN ) + USE SIGNAL ;
END NETS
END DESIGN
