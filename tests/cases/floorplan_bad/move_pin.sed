# Moves the result pin det_valid from the east edge to the west edge of a placed DEF
/^ *- det_valid + NET det_valid /,/;/ s/+ \(FIXED\|PLACED\) ( [0-9]* \([0-9]*\) ) N/+ \1 ( 100 \2 ) N/
