{
  "top": "ipred",
  "files": [
    "rtl/ipred_pkg.sv",
    "rtl/ipred_tables_pkg.sv",
    "rtl/ipred.sv",
    "rtl/ipred_clock_gate.sv",
    "rtl/ipred_datapath.sv",
    "rtl/ipred_dp_classifier.sv",
    "rtl/ipred_dp_coefficients.sv",
    "rtl/ipred_dp_dc_sum.sv",
    "rtl/ipred_dp_lane.sv",
    "rtl/ipred_dp_sequencer.sv",
    "rtl/ipred_dp_shifter.sv",
    "rtl/ipred_edge_store.sv",
    "rtl/ipred_fe_command_queue.sv",
    "rtl/ipred_front_end.sv",
    "rtl/ipred_mode_fifo.sv",
    "rtl/ipred_output_skid.sv",
    "rtl/ipred_recon_buffer.sv",
    "rtl/ipred_reset_sync.sv",
    "rtl/ipred_sram.sv",
    "rtl/ipred_store_address.sv",
    "rtl/ipred_store_arbiter.sv",
    "rtl/ipred_store_fill.sv",
    "rtl/ipred_store_gather.sv",
    "rtl/ipred_store_inverse.sv",
    "rtl/ipred_store_inverse_pair.sv",
    "rtl/ipred_store_recon_writer.sv",
    "rtl/ipred_store_save.sv",
    "rtl/ipred_store_setup.sv",
    "rtl/ipred_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ed_clk",
      "period_ns": 1.667,
      "target_ns": 1.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ed_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipred_tb",
    "files": [
      "model/ipred_model_pkg.sv",
      "tb/ipred_tb_pkg.sv",
      "tb/ipred_tb.sv"
    ],
    "inc": [],
    "data": null,
    "seconds": 38,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=angles",
      "+test=partitions",
      "+test=partitions +seed=9",
      "+test=large",
      "+test=dc_smooth",
      "+test=stalls",
      "+test=stalls +seed=10",
      "+test=config",
      "+test=resets",
      "+test=store_only +seed=18",
      "+test=directed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ipred_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": null
}
