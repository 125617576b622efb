rtl/sre_pkg.sv
rtl/sre_clock_gate.sv
rtl/sre_sync.sv
rtl/sre_reset_sync.sv
rtl/sre_sram_64x256.sv
rtl/sre_bist.sv
rtl/sre_reorder.sv
rtl/sre_staging.sv
rtl/sre_fp32_add.sv
rtl/sre_merge.sv
rtl/sre_merge_add.sv
rtl/sre_out_pack.sv
rtl/sre_ingress.sv
rtl/sre_window.sv
rtl/sre_credit.sv
rtl/sre_lane_csr.sv
rtl/sre_lane.sv
rtl/sre_nbr_stage.sv
rtl/sre_loc_stage.sv
rtl/sre_egress.sv
rtl/sre_regport.sv
rtl/sre_csr.sv
rtl/sre_power_ctrl.sv
rtl/larvikite_sre.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/models/fakeram7_64x256.sv
tb/sre_ref_pkg.sv
tb/sre_tb_pkg.sv
tb/larvikite_sre_tb.sv
