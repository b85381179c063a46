# expect: CHANGED u_csr.enable:
s/u_csr\.enable\$_DFFE\{0,1\}_PN0P\{0,1\}_ /u_csr.enable$_DFF_PN1_ /
