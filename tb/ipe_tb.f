+incdir+rtl
rtl/ipe_sync.v
rtl/ipe_reset_sync.v
rtl/ipe_clock_gate.v
rtl/ipe_sram_256x128.v
rtl/ipe_async_fifo.v
rtl/ipe_ingress.v
rtl/ipe_config.v
rtl/ipe_frontier.v
rtl/ipe_dedup.v
rtl/ipe_lane.v
rtl/ipe_ranking.v
rtl/ipe_egress.v
rtl/ipe.v
sim/fakeram_256x128.v
sim/ICGx1_ASAP7_75t_R.v
model/ipe_model.sv
tb/ipe_tb.sv
