# Moves u_part5 4 nm north in a placed top DEF, off the 2.16 um grid and its M4 pins off the tracks
/^ *- u_part5 /s/( \([0-9]*\) \([0-9]*\)0 )/( \1 \24 )/
