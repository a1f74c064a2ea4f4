# The first spare flop takes its D from scan_en
!done && $1 ~ /^SDF/ && $2 ~ /^spare_[0-9]+_[0-9]+$/ { inside = 1 }
inside && sub(/\.D\([^)]*\)/, ".D(scan_en)") { inside = 0; done = 1 }
{ print }
