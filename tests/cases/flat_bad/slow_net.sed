# A 100 kohm resistor at the det_valid pin of u_part0 in a top SPEF, at whatever index the name map gives the instance, which makes that result valid arrive at the top's capture register about a nanosecond late
/^\*[0-9][0-9]* u_part0$/{
  h
  s/^\*\([0-9]*\) .*$/\1/
  x
  b
}
/^\*RES/,/^\*END/{
  /:det_valid /{
    G
    s/^\([0-9][0-9]* \*\([0-9][0-9]*\):det_valid \*[^ \n]*\) [0-9.eE+-]* *\n\2$/\1 100000 /
    s/^\([0-9][0-9]* \*[^ \n]* \*\([0-9][0-9]*\):det_valid\) [0-9.eE+-]* *\n\2$/\1 100000 /
    s/\n.*$//
  }
}
