/^    LAYER M3 ;$/{N;d}
