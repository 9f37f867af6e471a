/get_ports {haddr\[3\]}/d
