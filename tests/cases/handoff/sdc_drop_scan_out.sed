/^set_output_delay.*scan_out/d
