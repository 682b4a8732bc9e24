{
  "top": "nac_top",
  "files": [
    "rtl/common/nac_pkg.sv",
    "rtl/common/nac_sram_256x64.sv",
    "rtl/common/nac_sram_256x32.sv",
    "rtl/common/nac_sram_256x128.sv",
    "rtl/common/nac_clock_gate.sv",
    "rtl/common/nac_reset_sync.sv",
    "rtl/common/nac_sync.sv",
    "rtl/slice/nac_slice.sv",
    "rtl/slice/nac_slice_command.sv",
    "rtl/slice/nac_slice_event.sv",
    "rtl/slice/nac_slice_hash.sv",
    "rtl/slice/nac_slice_lookup.sv",
    "rtl/slice/nac_slice_policy.sv",
    "rtl/slice/nac_slice_ports.sv",
    "rtl/slice/nac_slice_scheduler.sv",
    "rtl/slice/nac_slice_sweep.sv",
    "rtl/slice/nac_slice_way.sv",
    "rtl/spine/nac_ahb_slave.sv",
    "rtl/spine/nac_coalesce_window.sv",
    "rtl/spine/nac_command_sequencer.sv",
    "rtl/spine/nac_credit_return.sv",
    "rtl/spine/nac_event_arbiter.sv",
    "rtl/spine/nac_event_fifo.sv",
    "rtl/spine/nac_event_path.sv",
    "rtl/spine/nac_event_queue.sv",
    "rtl/spine/nac_profile_access.sv",
    "rtl/spine/nac_register_block.sv",
    "rtl/spine/nac_request_port.sv",
    "rtl/spine/nac_spine.sv",
    "rtl/spine/nac_station.sv",
    "rtl/spine/nac_tick_prescaler.sv",
    "rtl/spine/nac_verdict_path.sv",
    "rtl/nac_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nac_tb",
    "files": [
      "tb/nac_model.sv",
      "tb/nac_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=profile",
      "+test=storm",
      "+test=expiry",
      "+test=forward",
      "+test=policy",
      "+test=window",
      "+test=load",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_cross",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/nac_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "nac_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nac_top/settings.tcl",
    "sdc": [
      "constraints/nac_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_desc_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
