# Slice settings that let signal routing reach M6, for the floorplan check
#
# scripts/check_floorplan.tcl must fail on this file. Run it against the
# placed slice from the repository's root:
#
#   LEVEL=imem_slice ODB=build/imem_slice/imem_slice.placed.odb \
#     CONFIG=tests/cases/check_floorplan_m6.mk \
#     openroad -no_init -exit scripts/check_floorplan.tcl
#
# On the first placed slice it printed
#
#   FAIL  MAX_ROUTING_LAYER is M6 (wanted M5)
#   check_floorplan: FAIL, 1 checks failed
#
# and openroad exited with status 1. Every other check passed.

export DESIGN_NAME = imem_slice
export MAX_ROUTING_LAYER = M6
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
