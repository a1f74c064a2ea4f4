# The setup arc of pix_data[5] at the smallest slews, with a 9 put before its first value
/pin("pix_data\[5\]")/,/^ *pin("/{
  /timing_type : setup_rising;/,/values(/{
    s/values("\(-\{0,1\}\)/values("\19/
  }
}
