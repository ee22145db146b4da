# Fault of the draw: the FINAL_SINR_WAIT arm's sinr load happens in every
# state on divide_done
s/^module group_correction$/module group_correction_fault/
/^ *sinr\[layer\] <= sinr_field(divide_quotient);$/d
/^    assign group_done_index = group;$/,/^        case (state)$/{
/^        case (state)$/i\        if (divide_done) begin\n            sinr[layer] <= sinr_field(divide_quotient);\n        end
}
