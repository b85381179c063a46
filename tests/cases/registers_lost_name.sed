# expect: LOST u_csr.enable$
s/u_csr\.enable\$_[A-Z]*_[A-Z0-9]*_ /u_csr.enable_renamed$_DFF_PN0_ /
