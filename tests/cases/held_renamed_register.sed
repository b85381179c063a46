# expect: registers of the earlier revision are missing from the later one
s/u_csr\.counter\[100\]\$_DFF_PN0_/u_csr.counter_renamed[100]$_DFF_PN0_/
