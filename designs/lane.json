{
  "top": "fde_lane",
  "files": [
    "rtl/fde_alarm_pkg.sv",
    "rtl/fde_pairs_pkg.sv",
    "rtl/fde_addr_gen.sv",
    "rtl/fde_bank_collar.sv",
    "rtl/fde_bank_ram.sv",
    "rtl/fde_compare.sv",
    "rtl/fde_cross_reset.sv",
    "rtl/fde_csa.sv",
    "rtl/fde_grad_product.sv",
    "rtl/fde_icg.sv",
    "rtl/fde_idle_code.sv",
    "rtl/fde_kernel_regs.sv",
    "rtl/fde_kernel_table_ram.sv",
    "rtl/fde_lane.sv",
    "rtl/fde_lane_alarm.sv",
    "rtl/fde_lane_core.sv",
    "rtl/fde_lane_ctrl.sv",
    "rtl/fde_lane_desc_out.sv",
    "rtl/fde_lane_seq.sv",
    "rtl/fde_mac.sv",
    "rtl/fde_orient.sv",
    "rtl/fde_parity_pair.sv",
    "rtl/fde_patch_writer.sv",
    "rtl/fde_ring_node.sv",
    "rtl/fde_sample_regs.sv",
    "rtl/fde_sample_table_ram.sv",
    "rtl/fde_start_queue.sv",
    "rtl/fde_sync.sv",
    "rtl/fde_table_collar.sv",
    "rtl/fde_table_xfer.sv",
    "rtl/fde_tworail_cell.sv",
    "rtl/fde_tworail_tree.sv",
    "rtl/fde_word_buffer.sv",
    "rtl/fde_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fde_tb",
    "files": [
      "rtl/fde_alarm_tree.sv",
      "rtl/fde_column_stage.sv",
      "rtl/fde_desc_output.sv",
      "rtl/fde_dispatcher.sv",
      "rtl/fde_engine.sv",
      "rtl/fde_kp_queue.sv",
      "rtl/fde_mbist_ctrl.sv",
      "rtl/fde_pyr_fetch.sv",
      "rtl/fde_reset_sync.sv",
      "rtl/fde_return_stage.sv",
      "rtl/fde_ring_master.sv",
      "rtl/fde_tap.sv",
      "rtl/fde_toggle_sync.sv",
      "tb/fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_lane[0].u_lane",
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=mix",
      "+test=backpressure",
      "+test=ring",
      "+test=parity",
      "+test=reset_clk",
      "+test=reset_xfer +verilator+rand+reset+2",
      "+test=mbist",
      "+test=strides",
      "+test=tap",
      "+test=pyramid"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fde_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/setup.tcl",
    "sdc": [
      "constraints/lane/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_kp_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}