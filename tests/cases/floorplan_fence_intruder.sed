# expect: fence ring_channel: 1 cells of other logic inside it
0,/^ *- u_csr\.[^ ]* sg13g2_sdf/{/^ *- u_csr\.[^ ]* sg13g2_sdf/s/( [0-9]* [0-9]* )/( 500160 1270080 )/}
