# u_match1's scan input 0 tied low: the segment ahead of it ends in no scan input, and the
# partition chain shifts in zeros
/^ hrc_match u_match1 /,/;/ {
  /\.scan_in({/ {
    N
    N
    N
    s/\n\( *\)[^,}]*})/\n\11'b0})/
  }
}
