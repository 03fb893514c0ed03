# Functional port budgets

set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Arc requests and arc streams
set arc_in [get_ports -filter "direction == input" arc*]
set arc_out [get_ports -filter "direction == output" arc*]
set_input_delay {*}$core -max 470 $arc_in
set_input_delay {*}$core -min 0 $arc_in
set_output_delay {*}$core -max 470 $arc_out
set_output_delay {*}$core -min 0 $arc_out

# Score stream
set score_in [get_ports -filter "direction == input" score_*]
set score_out [get_ports -filter "direction == output" score_*]
set_input_delay {*}$core -max 590 $score_in
set_input_delay {*}$core -min 0 $score_in
set_output_delay {*}$core -max 590 $score_out
set_output_delay {*}$core -min 0 $score_out

# Committed words
set word_in [get_ports -filter "direction == input" word_*]
set word_out [get_ports -filter "direction == output" word_*]
set_input_delay {*}$core -max 530 $word_in
set_input_delay {*}$core -min 0 $word_in
set_output_delay {*}$core -max 530 $word_out
set_output_delay {*}$core -min 0 $word_out

# AHB-Lite
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 1250 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1250 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Scan ports keep the shift mode's share of their clock's period (40%), so
# that check_setup sees every chain end timed in this mode too
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 470 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 470 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]
