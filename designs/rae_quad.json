{
  "top": "rae_quad",
  "files": [
    "rtl/common/rae_clock_gate.sv",
    "rtl/common/rae_reset_sync.sv",
    "rtl/common/rae_rf_128x64_2clk.sv",
    "rtl/common/rae_rf_64x64.sv",
    "rtl/common/rae_sram_256x64.sv",
    "rtl/common/rae_sync_2ff.sv",
    "rtl/slice/rae_slice.sv",
    "rtl/slice/rae_slice_array_port.sv",
    "rtl/slice/rae_slice_clear.sv",
    "rtl/slice/rae_slice_find_first.sv",
    "rtl/slice/rae_slice_notice_queue.sv",
    "rtl/slice/rae_slice_release_table.sv",
    "rtl/slice/rae_slice_token_port.sv",
    "rtl/slice/rae_slice_walker.sv",
    "rtl/slice/rae_slice_wb_buffer.sv",
    "rtl/slice/rae_slice_wb_tracker.sv",
    "rtl/quad/rae_dl_crc16.sv",
    "rtl/quad/rae_dl_gray_sync.sv",
    "rtl/quad/rae_dl_link.sv",
    "rtl/quad/rae_dl_rx.sv",
    "rtl/quad/rae_dl_rx_fifo.sv",
    "rtl/quad/rae_dl_tx.sv",
    "rtl/quad/rae_quad.sv",
    "rtl/quad/rae_quad_acquire_queue.sv",
    "rtl/quad/rae_quad_axi_slave.sv",
    "rtl/quad/rae_quad_crossbar.sv",
    "rtl/quad/rae_quad_join.sv",
    "rtl/quad/rae_quad_regs.sv",
    "rtl/quad/rae_quad_resets.sv",
    "rtl/quad/rae_quad_token_vector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_axi",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "clk_dl",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rae_quad_tb",
    "files": [
      "tb/rae_quad_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=dl_errors",
      "+test=dl_nak_next_new",
      "+test=dl_reset",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=axi",
      "+test=r7",
      "+test=resets",
      "+test=ro_writes",
      "+test=timeout_saturation"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/rae_quad_tb_model.svh",
  "macros": [
    "rae_slice",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/levels/rae_quad.tcl",
    "sdc": [
      "constraints/rae_quad.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}