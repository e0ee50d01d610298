rtl/common/rxr_pkg.sv
rtl/common/rxr_clock_gate.sv
rtl/common/rxr_reset_sync.sv
rtl/common/rxr_sram_64x256.sv
rtl/common/rxr_sram_256x64.sv
rtl/common/rxr_sram_256x128.sv
rtl/place/rxr_place.sv
rtl/place/rxr_place_burst.sv
rtl/place/rxr_place_fifo.sv
rtl/place/rxr_place_fifo_dual.sv
rtl/place/rxr_place_intake.sv
rtl/place/rxr_place_reader.sv
rtl/place/rxr_place_retire.sv
rtl/place/rxr_place_rotator.sv
rtl/place/rxr_place_staging.sv
rtl/place/rxr_place_translate.sv
rtl/place/rxr_place_verdict.sv
rtl/place/rxr_place_wout.sv
rtl/slice/rxr_slice.sv
rtl/slice/rxr_slice_buffer.sv
rtl/slice/rxr_slice_completion.sv
rtl/slice/rxr_slice_memory.sv
rtl/slice/rxr_slice_merge.sv
rtl/slice/rxr_slice_pipeline.sv
rtl/slice/rxr_slice_queue.sv
rtl/slice/rxr_slice_schedule.sv
rtl/top/rxr_top.sv
rtl/top/rxr_top_channel.sv
rtl/top/rxr_top_completion.sv
rtl/top/rxr_top_config.sv
rtl/top/rxr_top_fifo.sv
rtl/top/rxr_top_host_port.sv
rtl/top/rxr_top_hub.sv
rtl/top/rxr_top_post_intake.sv
sim/models/ICGx1_ASAP7_75t_L.v
sim/models/fakeram7_64x256.v
sim/models/fakeram_256x128.v
sim/models/fakeram_256x64.v
tb/rxr_tb_pkg.sv
tb/tb.sv
