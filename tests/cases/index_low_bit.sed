# deliberate test bug: the partition index's low bit flipped in the merge
s/merged\[44:43\] = 2'(p);/merged[44:43] = 2'(p) ^ 2'b01;/
