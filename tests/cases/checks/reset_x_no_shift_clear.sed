s/if (!reset_n || scan_en) begin/if (!reset_n) begin/
