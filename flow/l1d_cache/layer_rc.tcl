source $::env(PLATFORM_DIR)/setRC.tcl

# the platform leaves the supply-only layers without resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
