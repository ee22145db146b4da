# Bad case: the layer count of the DIAG_DIVIDE arm happens in every state on
# its own condition, which moves the bank address during DIAG_READ
s/^module group_correction$/module group_correction_fault/
/^    assign group_done_index = group;$/,/^        case (state)$/{
/^        case (state)$/i\        if ($signed(diagonal) <= 16'sd0 || divide_done) begin\n            layer <= layer + 3'd1;\n        end
}
