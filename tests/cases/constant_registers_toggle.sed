/\\u_result_port\.res_data\[40\]/{N;N;N;s/\.QN(\([^)]*\))\(.*\)\.D([^)]*)/.QN(\1)\2.D(\1)/}
