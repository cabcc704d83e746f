source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform's clock wire value is about 51 ohm/um, while trunks are routed on M5 at 19.
set_wire_rc -clock -layer M5

# M8 and M9 carry only supply at the top and have no resistance in the platform,
# which stops the drop analysis; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
