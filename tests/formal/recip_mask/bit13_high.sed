# Fault of the draw: bit 13 of the quotient mask stuck at 1
s/^module diag_recip (/module diag_recip_fault (/
/quotient <= 25'({bits\[23:0\], fits} &/s/((26'd1 << width_q) - 26'd1)/(((26'd1 << width_q) - 26'd1) | 26'h2000)/
