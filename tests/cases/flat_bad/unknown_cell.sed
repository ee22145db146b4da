# Names a module that no netlist defines for u_part3 in a top netlist, so that it cannot link
s/\<mdet_part u_part3\>/mdet_parts u_part3/
