# expect: pin s_pix_tvalid is on the east edge, not west
/^ *- s_pix_tvalid /,/;/s/FIXED ( -*[0-9]* /FIXED ( 99999999 /
