# The partition's scan enable port is renamed in the netlist, not in its SPEF or SDC
s/\bscan_en\b/scan_enable/g
