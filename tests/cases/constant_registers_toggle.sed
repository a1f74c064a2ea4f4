/\\u_result_port\.res_word\[31\]/{N;N;N;s/\.QN(\([^)]*\))\(.*\)\.D([^)]*)/.QN(\1)\2.D(\1)/}
