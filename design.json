{
  "top": "alp_port",
  "files": [
    "rtl/alp_pkg.sv",
    "rtl/alp_sram_256x128.sv",
    "rtl/alp_sram_64x256.sv",
    "rtl/alp_clock_gate.sv",
    "rtl/alp_sync.sv",
    "rtl/alp_ingress.sv",
    "rtl/alp_xlate.sv",
    "rtl/alp_tracker.sv",
    "rtl/alp_walk.sv",
    "rtl/alp_inval.sv",
    "rtl/alp_buffer.sv",
    "rtl/alp_egress_req.sv",
    "rtl/alp_egress_rsp.sv",
    "rtl/alp_regs.sv",
    "rtl/alp_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "alp_port_tb",
    "files": [
      "tb/alp_ref_pkg.sv",
      "tb/alp_link_model.sv",
      "tb/alp_fabric_model.sv",
      "tb/alp_inval_model.sv",
      "tb/alp_apb_master.sv",
      "tb/alp_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=same_page",
      "+test=inval +unrelated_inval +high_entry_walks +walk_inval_offsets +last_check_offsets",
      "+test=fault +fault_boundary",
      "+test=credits +bank_conflict +egress_gaps +short_read_run +packed_status +read_wait",
      "+test=backpressure",
      "+test=tracker_full +lost_flit",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=regs +stray_response +stray_walk +queued_walk_stray +walk_reply_repeat",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/alp_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/alp_port_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_commands_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
