# scan_in[3] tied low at its input buffer
s/\.A(scan_in\[3\])/.A(1'b0)/
