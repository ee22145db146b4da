# A 100 kohm resistor ahead of every partition's clock pin in a top SPEF, which makes each instance's clock a few hundred ps late (the open extractor ends each line with a space)
/^\*RES/,/^\*END/{
  /:clk /s/ [^ ]* *$/ 100000/
}
