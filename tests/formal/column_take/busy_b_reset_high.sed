# Bad case: context B comes out of reset busy, so it is still running its
# vector at the first column take
s/^            busy <= '0;$/            busy <= 2'b10;/
