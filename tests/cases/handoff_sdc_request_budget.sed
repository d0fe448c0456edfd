# the shard's request budget on req_valid raised from 400 to 1000 ps in func
/\[get_ports {req_valid}\]$/s/^set_input_delay 400\.0000 \(.*-max \)/set_input_delay 1000.0000 \1/
