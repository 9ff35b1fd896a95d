# A top with its ALU 0 and ALU 1 controls swapped on the south edge:
# alu_ctl[0] stands where alu_ctl[32] belongs and the other way round, so
# scripts/pin_order.tcl must fail on it. Run it from the repository's root:
#
#   ODB=tests/cases/pin_order_swapped.def OUT=/tmp/pin_order.txt \
#     FLOW_HOME=/opt/orfs/flow openroad -no_init -exit scripts/pin_order.tcl
#
# and expect the line
#
#   alu_ctl of ALU 1 starts at x 1.000 um, not east of ALU 0, which ends at x 3.000 um
#
# then PIN_ORDER FAIL and exit status 1.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_order_swapped ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 9 ;
- alu_ctl[0] + NET alu_ctl[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 3000 120 ) N ;
- alu_ctl[31] + NET alu_ctl[31] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 2000 120 ) N ;
- alu_ctl[32] + NET alu_ctl[32] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 1000 120 ) N ;
- alu_ctl[63] + NET alu_ctl[63] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 4000 120 ) N ;
- reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 8000 9880 ) N ;
- tr_valid[0] + NET tr_valid[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 10000 9880 ) N ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 12000 9880 ) N ;
- byp_in[0] + NET byp_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 5000 ) N ;
- byp_out[0] + NET byp_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 19880 5000 ) N ;
END PINS
END DESIGN
