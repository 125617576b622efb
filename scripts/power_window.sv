// Ends the run at the end of the bench's power window, so that activity covers the window alone
module power_window;

  real end_ns;

  initial begin
    if ($value$plusargs("window_end_ns=%f", end_ns)) begin
      #(end_ns * 1ns);
      $display("power_window: run ended at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule

bind larvikite_sre_tb power_window u_power_window ();
