# The segments ahead of u_match1's chains 0 and 1 exchange partition pins, and so do the two
# chains' outputs: each chain still ends at its own port, but runs through the other
# partition chain, which is one flop longer or shorter than stitched
/^ hrc_match u_match1 /,/;/ {
  /\.scan_in({/ {
    N
    N
    N
    s/\(\.scan_in({[^,]*,\n[^,]*,\n *\)\([^,]*\),\n\( *\)\([^}]*\)})/\1\4,\n\3\2})/
  }
  /\.scan_out({/ {
    N
    N
    N
    s/\(\.scan_out({[^,]*,\n[^,]*,\n *\)\([^,]*\),\n\( *\)\([^}]*\)})/\1\4,\n\3\2})/
  }
}
