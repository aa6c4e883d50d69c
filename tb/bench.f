-y rtl
-y models
+libext+.sv+.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/oit_pkg.sv
tb/oit_tb_pkg.sv
tb/oit_ref_model.sv
tb/oit_frag_source.sv
tb/oit_l2_sink.sv
tb/oit_axi_slave.sv
tb/oit_ahb_master.sv
tb/oit_tb.sv
