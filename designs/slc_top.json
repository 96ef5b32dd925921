{
  "top": "slc_top",
  "files": [
    "rtl/slc_pkg.sv",
    "rtl/common/slc_clock_gate.sv",
    "rtl/common/slc_sram_tag.sv",
    "rtl/common/slc_sram_data.sv",
    "rtl/common/slc_sram_check.sv",
    "rtl/bank/slc_secded_encode.sv",
    "rtl/bank/slc_secded_decode.sv",
    "rtl/bank/slc_bank_tag.sv",
    "rtl/bank/slc_bank_plru.sv",
    "rtl/bank/slc_bank_data.sv",
    "rtl/bank/slc_bank_buffers.sv",
    "rtl/bank/slc_bank_control.sv",
    "rtl/bank/slc_bank.sv",
    "rtl/top/slc_arbiter.sv",
    "rtl/top/slc_reset_sync.sv",
    "rtl/top/slc_reset_control.sv",
    "rtl/top/slc_partition_table.sv",
    "rtl/top/slc_walker.sv",
    "rtl/top/slc_upstream.sv",
    "rtl/top/slc_accept.sv",
    "rtl/top/slc_downstream.sv",
    "rtl/top/slc_spine.sv",
    "rtl/top/slc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb",
    "files": [
      "sim/sram/sram_fault_pkg.sv",
      "tb/tb_pkg.sv",
      "tb/tb_memory.sv",
      "tb/tb_noc.sv",
      "tb/tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=misses",
      "+test=ordering",
      "+test=walks",
      "+test=errors",
      "+test=reset",
      "+test=forms",
      "+test=config",
      "+test=random",
      "+test=protocol",
      "+test=writes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/slc_model.py",
  "macros": [
    "slc_bank",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slc_top/config.tcl",
    "sdc": [
      "constraints/slc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
