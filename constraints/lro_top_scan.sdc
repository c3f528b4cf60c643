# scan ports on scan
# The scan ports keep their delays in every mode, so that shift paths are
# timed and hold-repaired in the functional flow as well.
set scan_inputs [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports scan_out*]
set outside [at_mean_arrival scan]
set_input_delay {*}$outside -max 4500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4500 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
