# det_valid keeps no reset value
/if (reset) begin/,/end else begin/{
    /^[[:space:]]*det_valid <= 1'b0;/d
}
