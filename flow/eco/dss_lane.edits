# chain 2's scan input in scan mode misses hold at the fast corner without coupling;
# the group 0 spare buffer, 10 um from the hold cell, goes between the hold cell and
# the chain's scan gate
connect spare_0_buf_0 A net1737
connect spare_0_buf_0 Y scan_in_2_delayed
connect scan_gate_4 A scan_in_2_delayed
