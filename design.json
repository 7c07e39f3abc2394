{
  "top": "atc",
  "files": [
    "rtl/atc_pkg.sv",
    "rtl/atc_clock_gate.sv",
    "rtl/atc_sram_tag.sv",
    "rtl/atc_sram_desc.sv",
    "rtl/atc_sram_root.sv",
    "rtl/atc_reset_pipe.sv",
    "rtl/atc_req_port.sv",
    "rtl/atc_req_xbar.sv",
    "rtl/atc_bank.sv",
    "rtl/atc_dist_pool.sv",
    "rtl/atc_dist_pipe.sv",
    "rtl/atc_rsp_xbar.sv",
    "rtl/atc_rsp_port.sv",
    "rtl/atc_walker.sv",
    "rtl/atc_csr_axi.sv",
    "rtl/atc_csr_regs.sv",
    "rtl/atc_passthrough.sv",
    "rtl/atc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_csr",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_csr_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "atc_tb",
    "files": [
      "rtl/atc_pkg.sv",
      "tb/atc_ref_pkg.sv",
      "tb/atc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=faults",
      "+test=coldstart",
      "+test=fillrace",
      "+test=shootdown",
      "+test=reset",
      "+test=csr",
      "+test=backpressure",
      "+test=passthrough",
      "+test=replacement"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/atc_ref_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/atc_func.sdc"
    ]
  },
  "goal": {
    "figure": "sustained_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Flexible Virtual Segmentation for Large Memory Systems"
    ]
  }
}
