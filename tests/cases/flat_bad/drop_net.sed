# Drops the first net (_000001_, a flop's output to four loads) from a partition SPEF
/^\*D_NET \*1 /,/^\*END/d
