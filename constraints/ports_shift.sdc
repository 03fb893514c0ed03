# Scan shift port budgets

set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Chains 0 to 6 and every core port
set core_in [get_ports -filter "direction == input" {arc* score_* word_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports -filter "direction == output" {arc* score_* word_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Chain 7 and the AHB-Lite ports
set fabric_in [get_ports -filter "direction == input" {ahb_* scan_in[7]}]
set fabric_out [get_ports -filter "direction == output" {ahb_* scan_out[7]}]
set_input_delay {*}$fabric -max 4000 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max 4000 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out
