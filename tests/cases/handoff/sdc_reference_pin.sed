s/-reference_pin \[get_pins {\([^}]*\)}\]/-reference_pin [get_pins {\1_moved}]/
