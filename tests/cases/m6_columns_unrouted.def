# A die with M6 tracks and a gcell grid but no global route, so the grid
# holds no capacity and scripts/m6_columns.tcl must fail on it. Run it from
# the repository's root:
#
#   ODB=tests/cases/m6_columns_unrouted.def FLOW_HOME=/opt/orfs/flow \
#     openroad -no_init -exit scripts/m6_columns.tcl
#
# It printed
#
#   M6_COLUMNS FAIL: the gcell grid of m6_columns_unrouted holds no M6
#   capacity, so no global route has filled it
#
# and openroad exited with status 1.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN m6_columns_unrouted ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 11400 5700 ) ;
TRACKS Y 16 DO 89 STEP 64 LAYER M6 ;
TRACKS X 16 DO 178 STEP 64 LAYER M7 ;
GCELLGRID X 0 DO 21 STEP 570 ;
GCELLGRID Y 0 DO 11 STEP 570 ;
END DESIGN
