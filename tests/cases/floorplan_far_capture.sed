# expect: drives u_blob_table.blob_read_data[10]
/^ *- u_blob_table\.blob_read_data\\\[10\\\]/s/( [0-9]* [0-9]* )/( 1000080 1001700 )/
