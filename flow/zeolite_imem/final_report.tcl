# Before the final report

# Give M8 and M9 the extraction rules' sheet resistance (ohm/um at their
# width). The platform leaves them without, which stops the drop analysis
# with PSM-0021.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
