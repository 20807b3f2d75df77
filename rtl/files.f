rtl/llx_crc_pkg.sv
rtl/llx_pkg.sv
rtl/llx_rx_pkg.sv
rtl/llx_tx_pkg.sv
rtl/llx_txbuf_pkg.sv
rtl/llx_ana_if.sv
rtl/llx_capture.sv
rtl/llx_capture_trigger.sv
rtl/llx_clock_buffer.sv
rtl/llx_clock_gate.sv
rtl/llx_clock_mux.sv
rtl/llx_clocks.sv
rtl/llx_crc_engine.sv
rtl/llx_desc_queue.sv
rtl/llx_gen_if.sv
rtl/llx_lpcrc.sv
rtl/llx_port.sv
rtl/llx_reg_file.sv
rtl/llx_reg_port.sv
rtl/llx_regfile_128x64.sv
rtl/llx_regs.sv
rtl/llx_reset_sync.sv
rtl/llx_rx_check.sv
rtl/llx_rx_classify.sv
rtl/llx_rx_decode.sv
rtl/llx_rx_delineate.sv
rtl/llx_rx_link.sv
rtl/llx_rx_path.sv
rtl/llx_rx_split.sv
rtl/llx_rxbuf.sv
rtl/llx_rxbuf_end.sv
rtl/llx_rxbuf_read.sv
rtl/llx_rxbuf_rotate.sv
rtl/llx_rxbuf_stage.sv
rtl/llx_script.sv
rtl/llx_script_apply.sv
rtl/llx_sram_256x128.sv
rtl/llx_sram_256x64.sv
rtl/llx_stats.sv
rtl/llx_sync.sv
rtl/llx_tx_assemble.sv
rtl/llx_tx_insert.sv
rtl/llx_tx_path.sv
rtl/llx_tx_plan.sv
rtl/llx_tx_sched.sv
rtl/llx_tx_take.sv
rtl/llx_txbuf.sv
rtl/llx_txbuf_desc.sv
rtl/llx_txbuf_rotate.sv
rtl/llx_txbuf_send.sv
rtl/llx_txbuf_stage.sv
rtl/llx_vcrc_finish.sv
