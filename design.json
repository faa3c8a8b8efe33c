{
  "top": "indigirka_bwe",
  "files": [
    "rtl/bwe_pkg.sv",
    "rtl/bwe_bank_engine.sv",
    "rtl/bwe_bank_ram.sv",
    "rtl/bwe_bist_collar.sv",
    "rtl/bwe_bist_collar_regfile.sv",
    "rtl/bwe_bist_controller.sv",
    "rtl/bwe_classifier.sv",
    "rtl/bwe_clock_gate.sv",
    "rtl/bwe_command_channel.sv",
    "rtl/bwe_control.sv",
    "rtl/bwe_control_registers.sv",
    "rtl/bwe_core_reset.sv",
    "rtl/bwe_delay_line.sv",
    "rtl/bwe_dispatcher.sv",
    "rtl/bwe_drain_scheduler.sv",
    "rtl/bwe_edge_path.sv",
    "rtl/bwe_fifo_ram.sv",
    "rtl/bwe_fp32_add.sv",
    "rtl/bwe_hub_map.sv",
    "rtl/bwe_input_stage.sv",
    "rtl/bwe_issue_window.sv",
    "rtl/bwe_map_ram.sv",
    "rtl/bwe_march_engine.sv",
    "rtl/bwe_merge_tree.sv",
    "rtl/bwe_merge_walker.sv",
    "rtl/bwe_output_stage.sv",
    "rtl/bwe_reg_reset.sv",
    "rtl/bwe_register_port.sv",
    "rtl/bwe_slice.sv",
    "rtl/bwe_slice_readout.sv",
    "rtl/bwe_staging_fifo.sv",
    "rtl/bwe_sync.sv",
    "rtl/bwe_tap.sv",
    "rtl/bwe_tile_sequencer.sv",
    "rtl/indigirka_bwe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bwe_tb",
    "files": [
      "model/bwe_model_pkg.sv",
      "tb/bwe_fault_pkg.sv",
      "tb/bwe_report_pkg.sv",
      "tb/bwe_register_pkg.sv",
      "tb/bwe_stimulus_pkg.sv",
      "tb/bwe_number_pkg.sv",
      "tb/bwe_tap_pkg.sv",
      "tb/bwe_edge_source.sv",
      "tb/bwe_register_master.sv",
      "tb/bwe_tap_master.sv",
      "tb/bwe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tile",
      "+test=bist",
      "+test=hazards",
      "+test=numbers",
      "+test=registers",
      "+test=resets",
      "+test=transfer_resets",
      "+test=backpressure",
      "+test=tiles",
      "+test=held_last"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bwe_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "bwe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/indigirka_bwe.tcl",
    "sdc": [
      "constraints/indigirka_bwe/flow.sdc"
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
