# Chain 23's scan pins back among the ports timed on clk in shift
s/for {set chain 0} {$chain < 23}/for {set chain 0} {$chain < 24}/
s/ scan_in\[23\]}/}/
s/ scan_out\[23\]}/}/
