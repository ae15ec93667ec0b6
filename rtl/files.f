rtl/dsb_sync.sv
rtl/dsb_reset_sync.sv
rtl/dsb_clock_gate.sv
rtl/dsb_clock_mux.sv
rtl/dsb_sram_256x256.sv
rtl/dsb_sram_64x28.sv
rtl/dsb_sram_256x34.sv
rtl/dsb_sram_256x32.sv
rtl/dsb_crg.sv
rtl/dsb_cmd_in.sv
rtl/dsb_split_decode.sv
rtl/dsb_split.sv
rtl/dsb_bal_load.sv
rtl/dsb_bal_choice.sv
rtl/dsb_bal.sv
rtl/dsb_wstage.sv
rtl/dsb_link.sv
rtl/dsb_wr_in.sv
rtl/dsb_xbar.sv
rtl/dsb_rob_arbiter.sv
rtl/dsb_rob_picker.sv
rtl/dsb_rob.sv
rtl/dsb_rd_out.sv
rtl/dsb_ring.sv
rtl/dsb.sv
