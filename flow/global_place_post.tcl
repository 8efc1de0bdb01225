# After global placement

# Pull the SRAM read flops and the reset synchronizers to their pins, then stitch the scan chains by the new locations
source $::env(FLOW_DIR)/read_flops.tcl
source $::env(FLOW_DIR)/reset_flops.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

# Add the spare cell clusters once the logic has its places
source $::env(FLOW_DIR)/spares.tcl
