# Upper mesh resistance for the final report

# Give M8 and M9 the extraction rules' values
# The platform leaves them without a resistance, and the drop analysis of the
# final report stops on the mesh (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
