# Test enable of clip FIFO entry 0's clock gate tied low: the entry's flops shift only in
# cycles where the gate's functional enable is high
/u_clip_fifo\.g_entry\[0\]\.u_gate\.u_cell /,/;/ s/\.SE([^)]*)/.SE(1'b0)/
