# Scan chain 17 loses the SI pin of u_band.u_writer.delay_sof from the QN net ahead of it
/^ *- _08475_ (/s/ ( u_band\.u_writer\.delay_sof\$_DFF_P_ SI )//
