# Test enables of the clip FIFO's entry clock gates tied low: an entry's flops shift only in
# cycles where its gate's functional enable is high, and that is one entry at a time at most
/u_clip_fifo\.g_entry\[[0-9]*\]\.u_gate\.u_cell /,/;/ s/\.SE([^)]*)/.SE(1'b0)/
