rtl/dce_reset_sync.sv
rtl/dce_reset_tree.sv
rtl/dce_clock_gate.sv
rtl/dce_sram.sv
rtl/dce_stream_loader.sv
rtl/dce_stream_packer.sv
rtl/dce_tile_buffers.sv
rtl/dce_window_gather.sv
rtl/dce_normalizer.sv
rtl/dce_pixel_lane.sv
rtl/dce_sequencer.sv
rtl/softshell_dce.sv
sim/fakeram_256x128.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/softshell_dce_tb.sv
