# scan_in[7] left unconnected, so only seven chains start at a port.
s/(scan_in\[7\])/(1'b0)/
