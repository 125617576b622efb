# Drops the reset of the local ingress ready register (rtl/sre_loc_stage.sv)
/if (!rst_n_q) begin/,/end else begin/{
/ready_q <= 1'b0;/d
}
