# Scan enable of the second partition tied low: its chains do not shift, and its template
# macro enables are no longer held off
/^ hrc_match u_match1 /,/;/ s/\.scan_en([^)]*)/.scan_en(1'b0)/
