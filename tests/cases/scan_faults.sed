# Ties the scan enable of one lane flop low, so that it takes its functional input in shift
/\\u_bist\.address\[0\]\$_SDFFE_PP0P_ /,/;/s/\.SE([^)]*)/.SE(1'b0)/
