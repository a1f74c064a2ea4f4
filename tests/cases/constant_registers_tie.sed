/\\u_band\.u_merge\.result_data\[31\]/{N;N;N;s/\.D([^)]*)/.D(1'b0)/}
