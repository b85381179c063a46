# expect: input s_pix_tvalid has no ANTENNAGATEAREA
/^  PIN s_pix_tvalid$/,/^  END s_pix_tvalid$/{/ANTENNAGATEAREA/d}
