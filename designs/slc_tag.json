{
  "top": "slc_tag",
  "files": [
    "rtl/slc_pkg.sv",
    "rtl/slc_tag.sv",
    "rtl/slc_tag_decide.sv",
    "rtl/slc_tag_init.sv",
    "rtl/slc_tag_lookup.sv",
    "rtl/slc_tag_match.sv",
    "rtl/slc_tag_plru.sv",
    "rtl/slc_tag_snoop.sv",
    "rtl/slc_tag_queue.sv",
    "rtl/slc_tag_tracker.sv",
    "rtl/slc_sram_256x128.sv",
    "rtl/slc_clock_gate.sv",
    "rtl/slc_reset_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "slc_tb",
    "files": [
      "rtl/slc.sv",
      "rtl/slc_bank.sv",
      "rtl/slc_bank_queue.sv",
      "rtl/slc_bank_return.sv",
      "rtl/slc_front.sv",
      "rtl/slc_front_rsp.sv",
      "rtl/slc_front_skid.sv",
      "rtl/slc_front_wbuf.sv",
      "rtl/slc_hub.sv",
      "rtl/slc_hub_queue.sv",
      "rtl/slc_hub_wq.sv",
      "rtl/slc_link.sv",
      "rtl/slc_regfile_64x64.sv",
      "tb/slc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tag",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=reset",
      "+test=stride",
      "+test=cases",
      "+test=cases +list=tests/cases/murphi.lst"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/slc_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/slc_tag_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Horiba, Asai, Eto, Tsumura and Matsuo, Speeding up transactional memory by finer-grained conflict detection, IPSJ ARC-201, 2012"
    ]
  }
}
