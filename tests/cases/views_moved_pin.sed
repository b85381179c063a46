# expect: ABSTRACT FAIL
0,/^ *RECT /s/^\( *RECT  *\)\([0-9]\)/\11\2/
