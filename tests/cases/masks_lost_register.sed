# expect: registers of 1.0 are missing from 1.1
s/u_csr\.enable\$_DFFE_PN0P_/u_csr.enable_renamed$_DFFE_PN0P_/
