# scan_en loses its minimum input delay against fab_clk
/-min 0 -add_delay \[get_ports scan_en\]/d
