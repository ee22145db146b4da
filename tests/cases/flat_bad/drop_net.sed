# Drops the net _000001_ (a flop's output) from a partition SPEF, at whatever index the SPEF's name map gives it
/^\*[0-9][0-9]* _000001_$/{
  h
  s/^\*\([0-9]*\) .*$/\1/
  x
  b
}
/^\*D_NET /{
  G
  /^\*D_NET \*\([0-9][0-9]*\) [^\n]*\n\1$/{
    :drop
    N
    /\n\*END$/!bdrop
    d
  }
  s/\n.*$//
}
