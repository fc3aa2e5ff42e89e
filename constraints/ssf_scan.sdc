# ssf scan ports in functional mode, read after ssf_func.sdc

# Core chains
set core_outside [at_mean_arrival core_clk]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports scan_in\[$chain\]]
  lappend core_scan_out [get_ports scan_out\[$chain\]]
}

set_input_delay {*}$core_outside -max 410 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 410 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# Configuration chain
# Chain 15 holds only cfg_clk flops, so its ports are budgeted against
# cfg_clk. Against core_clk the later arrival of the divided clock left no
# delay that met hold at FF and setup at SS on the same scan_in path.
set cfg_outside [at_mean_arrival cfg_clk]

set_input_delay {*}$cfg_outside -max 410 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 410 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]
