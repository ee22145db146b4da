# Bad case: the inv_mu division asks for 12 quotient bits
s/^\( *divide_width = \)5'd16;$/\15'd12;/
