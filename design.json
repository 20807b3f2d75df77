{
  "top": "llx_port",
  "files": [
    "rtl/llx_crc_pkg.sv",
    "rtl/llx_pkg.sv",
    "rtl/llx_rx_pkg.sv",
    "rtl/llx_tx_pkg.sv",
    "rtl/llx_txbuf_pkg.sv",
    "rtl/llx_ana_if.sv",
    "rtl/llx_capture.sv",
    "rtl/llx_capture_trigger.sv",
    "rtl/llx_clock_buffer.sv",
    "rtl/llx_clock_gate.sv",
    "rtl/llx_clock_mux.sv",
    "rtl/llx_clocks.sv",
    "rtl/llx_crc_engine.sv",
    "rtl/llx_desc_queue.sv",
    "rtl/llx_gen_if.sv",
    "rtl/llx_lpcrc.sv",
    "rtl/llx_port.sv",
    "rtl/llx_reg_file.sv",
    "rtl/llx_reg_port.sv",
    "rtl/llx_regfile_128x64.sv",
    "rtl/llx_regs.sv",
    "rtl/llx_reset_sync.sv",
    "rtl/llx_rx_check.sv",
    "rtl/llx_rx_classify.sv",
    "rtl/llx_rx_decode.sv",
    "rtl/llx_rx_delineate.sv",
    "rtl/llx_rx_link.sv",
    "rtl/llx_rx_path.sv",
    "rtl/llx_rx_split.sv",
    "rtl/llx_rxbuf.sv",
    "rtl/llx_rxbuf_end.sv",
    "rtl/llx_rxbuf_read.sv",
    "rtl/llx_rxbuf_rotate.sv",
    "rtl/llx_rxbuf_stage.sv",
    "rtl/llx_script.sv",
    "rtl/llx_script_apply.sv",
    "rtl/llx_sram_256x128.sv",
    "rtl/llx_sram_256x64.sv",
    "rtl/llx_stats.sv",
    "rtl/llx_sync.sv",
    "rtl/llx_tx_assemble.sv",
    "rtl/llx_tx_insert.sv",
    "rtl/llx_tx_path.sv",
    "rtl/llx_tx_plan.sv",
    "rtl/llx_tx_sched.sv",
    "rtl/llx_tx_take.sv",
    "rtl/llx_txbuf.sv",
    "rtl/llx_txbuf_desc.sv",
    "rtl/llx_txbuf_rotate.sv",
    "rtl/llx_txbuf_send.sv",
    "rtl/llx_txbuf_stage.sv",
    "rtl/llx_vcrc_finish.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_link",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_link_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "llx_port_tb",
    "files": [
      "tb/llx_tb_pkg.sv",
      "tb/llx_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=lanes,send_queue", "+test=stress", "+test=sync,sync_held", "+test=resets,reset_outputs", "+test=registers,region_move_rx,region_move_tx,disable_bound", "+test=inject", "+test=take", "+test=capture", "+test=receive,credit_flush,overflow,past_credit,lone", "+test=mtu,region_wrap,big_region", "+test=backpressure,credit_2048,mixed_receive,rx_rate_long"]
  },
  "spec": "doc/spec.rst",
  "model": "model/llx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/llx_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
