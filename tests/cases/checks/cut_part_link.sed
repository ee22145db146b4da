# scan_in[5] of u_part4 tied low, which cuts chain 5 after u_part3
/^ *mdet_part u_part4 (/,/\.scan_mode(/{
  /\.scan_in({/{
    n
    n
    n
    s/^\( *\).*,$/\11'b0,/
  }
}
