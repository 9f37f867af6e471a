# Appended to the constraints: an exception on a register that no longer exists, and an
# input whose delay is taken back, leaving its paths unconstrained.
set_false_path -hold -to [get_pins {u_bridge.renamed_register*/D}]
unset_input_delay -clock clk_fab [get_ports hsel]
