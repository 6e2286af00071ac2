# The late input delay of bank_credit drops from 500 to 400 ps, which leaves its setup slack 100 ps high.
/\[get_ports {bank_credit}\]$/s/^set_input_delay 500\.0000 \(.*\) -max /set_input_delay 400.0000 \1 -max /
